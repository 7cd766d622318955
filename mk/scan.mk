# scan shift simulation of the lane's netlist

# SCAN_CHAINS is the flow's chain count, so the chain list has its own name.
SCAN_DIR := build/scan
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_CHAIN_LIST ?= $(BUILD_DIR)/scan_chains.txt
SCAN_RUN_DIR ?= $(SCAN_DIR)/shift
SCAN_FAULT_CHAIN ?= 57
SCAN_CELLS := $(SCAN_DIR)/cells.v

.PHONY: scan-netlist scan-cells scan-shift scan-shift-fault

# Model the cells from the slow Liberty. The clock gates have no function there and are skipped, so
# their model comes from sim/. ABC only shortens each model, so the netlist compiles and runs faster.
# Keep MUX out of its gate list. With a mux in every scan flop, Icarus walks all loads of scan_en once
# per flop, and the compile had not ended after six minutes.
$(SCAN_CELLS): $(SLOW_LIBS) mk/scan.mk
	@mkdir -p $(@D)
	yosys -q -l $(SCAN_DIR)/cells.log -p "read_liberty -ignore_miss_func $(SLOW_LIBS); opt_clean; \
	  abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,AOI3,OAI3,AOI4,OAI4; opt_clean; write_verilog -noattr $@"
	@echo "scan_cells: $$(grep -c '^module' $@) cell models, $$(grep -c '^Ignoring cell' $(SCAN_DIR)/cells.log) cells without a function skipped"

# check the scan flop and clock gate models before the long run
scan-cells: $(SCAN_CELLS) tests/scan/cell_check_tb.sv
	iverilog -g2012 -o $(SCAN_DIR)/cell_check.vvp -s cell_check_tb tests/scan/cell_check_tb.sv $(SCAN_CELLS) sim/ICGx2_ASAP7_75t_L.sv
	vvp -n $(SCAN_DIR)/cell_check.vvp > $(SCAN_DIR)/cell_check.log
	@grep "^cell_check:" $(SCAN_DIR)/cell_check.log
	@grep -q "^cell_check: [0-9]* checks passed" $(SCAN_DIR)/cell_check.log

scan-shift: scan-cells
	tests/scan/run_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_RUN_DIR) $(SCAN_CELLS)

# A crash is no catch: the cut chain must be the only chain that fails.
scan-shift-fault: scan-cells
	@mkdir -p $(SCAN_DIR)/fault
	python3 tests/scan/scan_fault.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_FAULT_CHAIN) $(SCAN_DIR)/fault/netlist.v
	! tests/scan/run_shift.sh $(SCAN_DIR)/fault/netlist.v $(SCAN_CHAIN_LIST) $(SCAN_DIR)/fault $(SCAN_CELLS) > $(SCAN_DIR)/fault.log 2>&1
	grep "^scan_shift: FAIL chain $(SCAN_FAULT_CHAIN) " $(SCAN_DIR)/fault.log
	@test "$$(grep -c '^scan_shift: FAIL chain ' $(SCAN_DIR)/fault.log)" -eq 1
	@grep "^scan_shift: .* passed, 1 failed" $(SCAN_DIR)/fault.log

# Write the netlist of another database, such as the placed one before the routed netlist exists.
SCAN_ODB ?= $(BUILD_DIR)/3_2_place.odb
SCAN_NETLIST_OUT ?= $(SCAN_DIR)/netlist.v
scan-netlist:
	test -f $(SCAN_ODB)
	@mkdir -p $(dir $(SCAN_NETLIST_OUT)) $(SCAN_DIR)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST_OUT=$(SCAN_NETLIST_OUT) $(OPENROAD) tests/scan/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(SCAN_DIR)/netlist.log; exit 1)
	@grep "^scan_netlist:" $(SCAN_DIR)/netlist.log

# The bench's workload run on a gate-level netlist (GATE_NETLIST, the final one by default), as a
# diagnosis of the project's; GATE_RUNS names other bench runs.
GATE_NETLIST ?= $(BUILD_DIR)/final.v
GATE_RUN_DIR ?= build/gate/$(basename $(notdir $(GATE_NETLIST)))
GATE_RUNS ?= workload
.PHONY: gate-workload
gate-workload: $(SCAN_CELLS)
	tests/gate/run_workload.sh $(GATE_NETLIST) $(GATE_RUN_DIR) $(SCAN_CELLS) $(GATE_RUNS)
