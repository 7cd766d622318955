# intra_pred unit testbench
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_pred
VECTORS := $(BUILD)/vectors
SEED ?= 1
GEN_ARGS ?=
CASES := staging final partial superblocks

RTL := $(ROOT)/rtl/intra_pkg.sv \
       $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv \
       $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/register_copies.sv \
       $(wildcard $(ROOT)/rtl/pred_*.sv) \
       $(ROOT)/rtl/intra_pred.sv

.PHONY: all test vectors sim synth timing clean

all: test

$(BUILD)/obj/Vtb_intra_pred: $(RTL) tb_intra_pred.sv
	@mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-TICKCOUNT \
	  --top-module tb_intra_pred -Mdir $(BUILD)/obj $(RTL) tb_intra_pred.sv > $(BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(BUILD)/verilator.log; exit 1)

sim: $(BUILD)/obj/Vtb_intra_pred

vectors:
	python3 gen_vectors.py --out $(VECTORS) --seed $(SEED) $(GEN_ARGS)

test: sim vectors
	@passed=0; failed=0; \
	for c in $(CASES); do \
	  if (cd $(VECTORS) && $(BUILD)/obj/Vtb_intra_pred +case=$$c); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "intra_pred: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

synth:
	@mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/intra_pred.log -p "read_slang --ignore-assertions --top intra_pred \
	  $(ROOT)/rtl/intra_pkg.sv $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/register_copies.sv \
	  $(wildcard $(ROOT)/rtl/pred_*.sv) $(ROOT)/rtl/intra_pred.sv; \
	  synth -flatten -top intra_pred; tee -o $(BUILD)/synth/intra_pred.stat stat"
	@grep -E "cells$$|DFF|DLATCH" $(BUILD)/synth/intra_pred.stat

# Slow-corner LVT Liberty files, uncompressed
NLDM := /opt/orfs/flow/platforms/asap7/lib/NLDM
LIB_DIR ?= $(ROOT)/build/lib
LIB_NAMES := AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
             SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123
LIBS := $(foreach name,$(LIB_NAMES),$(LIB_DIR)/asap7sc7p5t_$(name).lib)

$(LIB_DIR)/%.lib: $(NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ASAP7 mapping and timing at 1 ns
UNIT_FILES := $(ROOT)/rtl/intra_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/register_copies.sv $(wildcard $(ROOT)/rtl/pred_*.sv) $(ROOT)/rtl/intra_pred.sv

timing: $(LIBS)
	@mkdir -p $(BUILD)/timing
	@echo "timing: mapping intra_pred"
	LIB_DIR=$(LIB_DIR) OUT_DIR=$(BUILD)/timing UNIT_TOP=intra_pred UNIT_FILES="$(UNIT_FILES)" \
	  yosys -q -l $(BUILD)/timing/map.log -c ../map_unit.tcl > /dev/null
	@grep -E "cells$$|DFF|Chip area" $(BUILD)/timing/cells.txt
	@echo "timing: buffering and STA at 1 ns"
	LIB_DIR=$(LIB_DIR) OUT_DIR=$(BUILD)/timing UNIT_TOP=intra_pred \
	  openroad -no_init -exit -threads 2 ../sta_unit.tcl > $(BUILD)/timing/sta.log 2>&1
	@grep "worst slack" $(BUILD)/timing/sta.log
	@awk '/worst slack/ { found = 1; if ($$4 < 0) bad = 1 } END { exit !(found && !bad) }' $(BUILD)/timing/sta.log

clean:
	rm -rf $(BUILD)
