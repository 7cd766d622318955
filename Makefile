# intra_lane implementation flow

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include flow/config.mk

OPENROAD := openroad -no_init -exit -threads $(THREADS)
SDC_FILES := constraints/func.sdc constraints/shift.sdc

.PHONY: synth scan floorplan global-place place cts global-route detail-route finish final-timing views eco restitch-fault gds check-floorplan check-floorplan-fault ci-flow ci clean-flow
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/synth.v
scan: $(BUILD_DIR)/2_1_scan.odb
floorplan: $(BUILD_DIR)/2_2_floorplan.odb
global-place: $(BUILD_DIR)/3_1_global_place.odb
place: $(BUILD_DIR)/3_2_place.odb

# uncompressed Liberty
$(BUILD_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(BUILD_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# synthesis
$(BUILD_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl flow/config.mk $(SLOW_LIBS)
	@mkdir -p $(@D)
	/usr/bin/time -f '%e' -o $(BUILD_DIR)/synth.time yosys -c flow/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/synth.log; exit 1)
	@awk '/^=== /{ unit = $$2 } / cells$$/ && unit !~ /hierarchy/ { printf "synth: %-32s %8d cells %10.1f um2\n", unit, $$1, $$2 }' $(BUILD_DIR)/synth_units.txt
	@echo "synth: $$(cat $(BUILD_DIR)/synth.time) s"

# scan flops, then the outline from their area
$(BUILD_DIR)/2_1_scan.odb: $(BUILD_DIR)/synth.v flow/scan.tcl flow/setup.tcl
	$(call run_stage,scan)

# outline: height = sqrt((cell area + macro area) / (utilization x aspect)), width = aspect x height,
# both rounded up, to a row pair and to ten sites
CELL_AREA = $(shell sed -n 's/^cell_area //p' $(BUILD_DIR)/2_1_scan.area)
MACRO_AREA = $(shell sed -n 's/^macro_area //p' $(BUILD_DIR)/2_1_scan.area)
ifneq ($(FROZEN_OUTLINE),)
OUTLINE_WIDTH = $(word 1,$(FROZEN_OUTLINE))
OUTLINE_HEIGHT = $(word 2,$(FROZEN_OUTLINE))
else
OUTLINE_HEIGHT = $(shell awk 'BEGIN { h = sqrt(($(CELL_AREA) + $(MACRO_AREA)) / ($(START_UTILIZATION) * $(ASPECT))); r = 2 * $(ROW_HEIGHT); printf "%.3f", int(h / r + 0.999999) * r }')
OUTLINE_WIDTH = $(shell awk 'BEGIN { w = $(ASPECT) * $(OUTLINE_HEIGHT); s = 10 * $(SITE_WIDTH); printf "%.3f", int(w / s + 0.999999) * s }')
endif

$(BUILD_DIR)/2_2_floorplan.odb: $(BUILD_DIR)/2_1_scan.odb flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/setup.tcl $(SDC_FILES)
	$(call run_stage,floorplan,OUTLINE_WIDTH=$(OUTLINE_WIDTH) OUTLINE_HEIGHT=$(OUTLINE_HEIGHT))

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/2_2_floorplan.odb flow/global_place.tcl flow/pins.tcl flow/setup.tcl
	$(call run_stage,global_place)

$(BUILD_DIR)/3_2_place.odb: $(BUILD_DIR)/3_1_global_place.odb flow/place.tcl flow/pins.tcl flow/report.tcl flow/setup.tcl
	$(call run_stage,place)

# clock trees, routing and fill, both corners loaded
cts: $(BUILD_DIR)/4_cts.odb
global-route: $(BUILD_DIR)/5_1_global_route.odb
detail-route: $(BUILD_DIR)/5_2_route.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/4_0_gates.odb: $(BUILD_DIR)/3_2_place.odb flow/split_gates.py
	@echo "split_gates: started"
	/usr/bin/time -f '%e' -o $(BUILD_DIR)/split_gates.time openroad -python -exit flow/split_gates.py > $(BUILD_DIR)/split_gates.log 2>&1 \
	  || (tail -30 $(BUILD_DIR)/split_gates.log; exit 1)
	@tail -1 $(BUILD_DIR)/split_gates.log

$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/4_0_gates.odb flow/cts.tcl flow/restitch.tcl flow/setup.tcl $(FAST_LIBS)
	$(call run_stage,cts,FAST_CORNER=1)

$(BUILD_DIR)/4_2_relink.odb: $(BUILD_DIR)/4_1_cts.odb flow/restitch_apply.py
	@echo "restitch: started"
	/usr/bin/time -f '%e' -o $(BUILD_DIR)/restitch.time openroad -python -exit flow/restitch_apply.py > $(BUILD_DIR)/restitch.log 2>&1 \
	  || (tail -30 $(BUILD_DIR)/restitch.log; exit 1)
	@echo "restitch: $$(cat $(BUILD_DIR)/restitch.time) s"

# The relink checks that no connection outside the chains moved and that no net keeps the name of
# a port it left. With the old walk to scan_out, which stepped through repair buffers that also
# drive logic, the first must fail; with a moved port's name left on its old net, the second.
RESTITCH_FAULT_DIR := $(BUILD_DIR)/restitch_fault
restitch-fault: $(BUILD_DIR)/4_1_cts.odb
	@mkdir -p $(RESTITCH_FAULT_DIR)
	ln -f $(BUILD_DIR)/4_1_cts.odb $(BUILD_DIR)/clock_arrivals.txt $(RESTITCH_FAULT_DIR)/
	! BUILD_DIR=$(RESTITCH_FAULT_DIR) RESTITCH_FAULT=shared_buffer openroad -python -exit flow/restitch_apply.py \
	  > $(RESTITCH_FAULT_DIR)/shared_buffer.log 2>&1
	grep "^restitch: FAIL .* connections outside the chains changed" $(RESTITCH_FAULT_DIR)/shared_buffer.log
	! BUILD_DIR=$(RESTITCH_FAULT_DIR) RESTITCH_FAULT=port_name openroad -python -exit flow/restitch_apply.py \
	  > $(RESTITCH_FAULT_DIR)/port_name.log 2>&1
	grep "^restitch: FAIL .* nets carry the name of a port they are not on" $(RESTITCH_FAULT_DIR)/port_name.log
	rm -f $(RESTITCH_FAULT_DIR)/4_2_relink.odb

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_2_relink.odb flow/cts_repair.tcl flow/setup.tcl
	$(call run_stage,cts_repair,FAST_CORNER=1)

$(BUILD_DIR)/5_1_global_route.odb: $(BUILD_DIR)/4_cts.odb flow/global_route.tcl flow/setup.tcl
	$(call run_stage,global_route,FAST_CORNER=1)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_global_route.odb flow/detail_route.tcl flow/setup.tcl
	$(call run_stage,detail_route,FAST_CORNER=1)

# more detailed routing passes on the routed database, written back in place; the previous run's
# log and marker report are kept as detail_route.N.log and 5_2_route_drc.N.rpt
.PHONY: detail-route-resume
detail-route-resume:
	test -f $(BUILD_DIR)/5_2_route.odb
	n=1; while test -f $(BUILD_DIR)/detail_route.$$n.log; do n=$$((n+1)); done; \
	  cp $(BUILD_DIR)/detail_route.log $(BUILD_DIR)/detail_route.$$n.log; \
	  cp $(BUILD_DIR)/5_2_route_drc.rpt $(BUILD_DIR)/5_2_route_drc.$$n.rpt
	$(call run_stage,detail_route,FAST_CORNER=1 ROUTE_RESUME=1)

# post-route ECO: hold buffers moved off failing setup paths on the routed database's extraction, the
# touched nets routed again
eco: $(BUILD_DIR)/5_3_eco.odb
$(BUILD_DIR)/5_3_eco_repair.odb: $(BUILD_DIR)/5_2_route.odb flow/eco.tcl flow/setup.tcl
	$(call run_stage,eco,FAST_CORNER=1)
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco_repair.odb flow/eco_route.tcl flow/setup.tcl
	$(call run_stage,eco_route,FAST_CORNER=1)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(ROUTED_STAGE).odb flow/finish.tcl flow/setup.tcl
	$(call run_stage,finish,FAST_CORNER=1)

# parasitics of the final database, extracted once and read by every later report
$(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb flow/extract.tcl flow/setup.tcl
	$(call run_stage,extract)

# Slack of the final database on final.spef, one corner a session (slow, then fast). A corner that
# fails setup or hold, or does not finish, fails the target only after both corners have reported.
final-timing: $(BUILD_DIR)/final.spef flow/final_timing.tcl flow/setup.tcl
	@failed=0; \
	for corner in slow fast; do \
	  echo "final_timing: $$corner started"; \
	  FINAL_CORNER=$$corner ONE_CORNER=$$corner /usr/bin/time -f '%e' -o $(BUILD_DIR)/final_timing_$$corner.time \
	    $(OPENROAD) flow/final_timing.tcl > $(BUILD_DIR)/final_timing_$$corner.log 2>&1; \
	  status=$$?; \
	  grep "^worst slack\|^tns\|^final_timing:" $(BUILD_DIR)/final_timing_$$corner.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q "^final_timing: FAIL" $(BUILD_DIR)/final_timing_$$corner.log || tail -30 $(BUILD_DIR)/final_timing_$$corner.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "final_timing: FAIL at $$failed of 2 corners"; exit 1; fi

# hand-off views: Liberty at SS and FF, one corner a session, and the abstract LEF
views: $(BUILD_DIR)/intra_lane_slow.lib $(BUILD_DIR)/intra_lane_fast.lib

$(BUILD_DIR)/views_func.sdc: constraints/func.sdc
	grep -v '^set_driving_cell' $< > $@
	! grep -q driving_cell $@

$(BUILD_DIR)/intra_lane_slow.lib: $(BUILD_DIR)/final.spef $(BUILD_DIR)/views_func.sdc flow/views.tcl flow/setup.tcl
	$(call run_stage,views_slow,VIEW_CORNER=slow ONE_CORNER=slow,views)

$(BUILD_DIR)/intra_lane_fast.lib: $(BUILD_DIR)/final.spef $(BUILD_DIR)/views_func.sdc flow/views.tcl flow/setup.tcl
	$(call run_stage,views_fast,VIEW_CORNER=fast ONE_CORNER=fast,views)

# GDS: the routed DEF streamed with the cells' layouts; the SRAM models have no layout
$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(BUILD_DIR))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/gds.log; exit 1)

# run one OpenROAD stage with its log and wall time
define run_stage
	@mkdir -p $(BUILD_DIR)
	@echo "$(1): started"
	$(2) /usr/bin/time -f '%e' -o $(BUILD_DIR)/$(1).time $(OPENROAD) flow/$(if $(3),$(3),$(1)).tcl > $(BUILD_DIR)/$(1).log 2>&1 \
	  || (tail -30 $(BUILD_DIR)/$(1).log; exit 1)
	@echo "$(1): $$(cat $(BUILD_DIR)/$(1).time) s"
endef

# floorplan check, and the same check on a copy with one macro turned, which must fail
check-floorplan: $(BUILD_DIR)/2_2_floorplan.odb
	FLOORPLAN_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# A crash is no catch: the turned macro must fail its own orientation item, and a wire on M8 the
# signal layers item.
check-floorplan-fault: $(BUILD_DIR)/2_2_floorplan.odb
	! FLOORPLAN_ODB=$< FLOORPLAN_FAULT=r180 $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_fault.log 2>&1
	grep "check_floorplan: FAIL  orientation .*tf1.*: R180" $(BUILD_DIR)/check_fault.log
	! FLOORPLAN_ODB=$< FLOORPLAN_FAULT=m8 $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_fault_m8.log 2>&1
	grep "check_floorplan: FAIL  signal layers: .* has a segment on M8" $(BUILD_DIR)/check_fault_m8.log

ci-flow: $(BUILD_DIR)/3_1_global_place.odb check-floorplan
	@grep -h "^ci:" $(BUILD_DIR)/floorplan.log $(BUILD_DIR)/global_place.log

ci:
	scripts/ci.sh

clean-flow:
	rm -f $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.v $(BUILD_DIR)/*.log

-include mk/*.mk
