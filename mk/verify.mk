# verification targets

VERIFY_DIR := build/verify
SIGNOFF_CONFIG := signoff/intra_lane.toml

.PHONY: model-test bench xcheck signoff-function signoff-early unit-benches return-path

model-test:
	python3 -m unittest discover -s model/tests

bench:
	tb/run_bench.sh

# four-state reset check in Icarus on a generic netlist of the RTL
$(VERIFY_DIR)/xcheck/generic.v: $(RTL_FILES) tests/xcheck/xcheck.ys tests/xcheck/blackboxes.sv
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang tests/xcheck/blackboxes.sv $(RTL_FILES) --top intra_lane --ignore-assertions; script tests/xcheck/xcheck.ys; write_verilog -noattr $@" > /dev/null

xcheck: $(VERIFY_DIR)/xcheck/generic.v tests/xcheck/xcheck_tb.sv
	iverilog -g2012 -o $(VERIFY_DIR)/xcheck/xcheck.vvp -s xcheck_tb rtl/intra_pkg.sv tests/xcheck/xcheck_tb.sv $< sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/ICGx2_ASAP7_75t_L.sv
	vvp -n $(VERIFY_DIR)/xcheck/xcheck.vvp | tee $(VERIFY_DIR)/xcheck/xcheck.log
	@grep -q "^xcheck: 1 passed, 0 failed" $(VERIFY_DIR)/xcheck/xcheck.log

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

signoff-early: $(BUILD_DIR)/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

# every unit bench in turn, one line each
unit-benches:
	tests/unit/run_benches.sh

# Report the return loop on an existing database, the placed one unless RETURN_PATH_ODB names
# another; it does not rebuild the flow.
RETURN_PATH_ODB ?= $(BUILD_DIR)/3_2_place.odb
return-path:
	test -f $(RETURN_PATH_ODB)
	RETURN_PATH_ODB=$(RETURN_PATH_ODB) $(OPENROAD) scripts/return_path.tcl > $(BUILD_DIR)/return_path.log 2>&1; \
	  status=$$?; grep "^return_path:\|slack" $(BUILD_DIR)/return_path.log; exit $$status
