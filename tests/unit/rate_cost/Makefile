# rate_cost unit bench

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_cost/rate_cost
TABLES ?= $(ROOT)/rtl/vp9_tables_pkg.sv
RTL := $(TABLES) $(ROOT)/rtl/intra_pkg.sv $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv $(ROOT)/rtl/clock_gate.sv \
       $(wildcard $(ROOT)/rtl/cost_*.sv) $(ROOT)/rtl/rate_cost.sv
VERILATOR_FLAGS := --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -O2
SEED ?= 1

.PHONY: all synth clean

all: $(BUILD)/Vtb_rate_cost $(BUILD)/vectors_$(SEED).txt
	$(BUILD)/Vtb_rate_cost +vectors=$(BUILD)/vectors_$(SEED).txt

$(BUILD)/Vtb_rate_cost: $(RTL) tb_rate_cost.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD) --top-module tb_rate_cost $(RTL) tb_rate_cost.sv

$(BUILD)/vectors_$(SEED).txt: gen_cost_vectors.py $(ROOT)/rtl/intra_pkg.sv $(wildcard $(ROOT)/model/*.py)
	mkdir -p $(BUILD)
	python3 gen_cost_vectors.py --seed $(SEED) --out $@

clean:
	rm -rf $(BUILD)

# quick cell count on ASAP7
LIBDIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
LIBS := SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 SEQ_LVT_SS_nldm_220123
SYNTH := $(ROOT)/build/unit_cost/synth
SYNTH_RTL := $(filter-out %/ICGx2_ASAP7_75t_L.sv,$(RTL))

$(SYNTH)/lib/%.lib:
	mkdir -p $(SYNTH)/lib
	if [ -f $(LIBDIR)/asap7sc7p5t_$*.lib.gz ]; then gunzip -c $(LIBDIR)/asap7sc7p5t_$*.lib.gz > $@; else cp $(LIBDIR)/asap7sc7p5t_$*.lib $@; fi

synth: $(foreach lib,$(LIBS),$(SYNTH)/lib/$(lib).lib)
	yosys -q -l $(SYNTH)/rate_cost.log -p "$(foreach lib,$(LIBS),read_liberty -lib $(SYNTH)/lib/$(lib).lib;) \
	  read_slang --top rate_cost $(SYNTH_RTL); synth -top rate_cost -flatten; chformal -remove; \
	  dfflibmap -liberty $(SYNTH)/lib/SEQ_LVT_SS_nldm_220123.lib; \
	  abc $(foreach lib,$(LIBS),-liberty $(SYNTH)/lib/$(lib).lib); opt_clean; \
	  tee -o $(SYNTH)/rate_cost.stat stat $(foreach lib,$(LIBS),-liberty $(SYNTH)/lib/$(lib).lib)"
	grep -E "cells$$|Chip area|DFF|ICG" $(SYNTH)/rate_cost.stat | head -20
