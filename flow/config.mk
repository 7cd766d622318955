# intra_lane flow settings

export DESIGN_NAME := intra_lane
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR := build/flow
export THREADS := 4

# sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# libraries at the slow corner, LVT first
VT_TAGS := L SL
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
LIB_GROUPS := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
SLOW_LIBS_L := $(foreach group,$(LIB_GROUPS),$(BUILD_DIR)/lib/asap7sc7p5t_$(subst %,LVT,$(group)).lib)
SLOW_LIBS_SL := $(foreach group,$(LIB_GROUPS),$(BUILD_DIR)/lib/asap7sc7p5t_$(subst %,SLVT,$(group)).lib)
export SYNTH_LIBS := $(SLOW_LIBS_L)
export SLOW_LIBS := $(SLOW_LIBS_L) $(SLOW_LIBS_SL)
FAST_GROUPS := $(subst _SS_,_FF_,$(LIB_GROUPS))
export FAST_LIBS := $(foreach vt,LVT SLVT,$(foreach group,$(FAST_GROUPS),$(BUILD_DIR)/lib/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))

# cells kept out of mapping and repair
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# synthesis
export CLOCK_PERIOD_PS := 1000
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.898
export UNITS := u_seq u_pred u_fwd u_quant u_inv u_cost u_ahb

# scan plan
export SCAN_CHAINS := $(shell sed -n 's/.*SCAN_CHAINS *= *\([0-9]*\).*/\1/p' rtl/intra_pkg.sv)
export SCAN_CHAIN_MAX := 600
export SCAN_EXCLUDE := u_core_reset u_ahb_reset
export SCAN_HOLD_CELL := HB1xp67_ASAP7_75t_L

# floorplan: a 2:1 outline sized for the starting utilization
export START_UTILIZATION := 0.52
export ASPECT := 2
export SITE_WIDTH := 0.054
export ROW_HEIGHT := 0.270
export MACRO_HALO := 2.0
export PIN_CHANNEL_MIN := 15
export ROW_MIN_WIDTH := 14
# Above 0, I/O pins stand at least this many tracks (0.048 um) apart (flow/pins.tcl); at 0 the pin
# placer keeps its own minimum of two. Either way only clk enters the channel between the two north
# transpose SRAMs: placed before any cell with that channel open, 211 north pins were packed there
# at one pin every 0.096 um, and route-5 left 1,681 of its 1,685 markers there. pin-1 ran 10 with
# the pins placed before the cells (route_5.rst).
export PIN_SPREAD_TRACKS ?= 0
export TAP_DISTANCE := 25

# The outline was derived as above from the netlist of the RTL freeze (b37294e) and is held from
# then on; leave FROZEN_OUTLINE empty to derive it again.
FROZEN_OUTLINE ?= 516.240 258.120

# placement
export PLACE_DENSITY := 0.65
export PLACE_REPAIR_TNS ?= 100
export PLACE_REPAIR_PASSES ?= 3

# Partial placement blockage for global placement only: x1 y1 x2 y2 (um) and the highest share of
# the sites inside left to cells (percent); empty for none.
export PLACE_PARTIAL_BLOCKAGE ?=

# Timing-driven global placement printed nothing for 35 minutes after its first repair at 440,000 cells.
# Set GLOBAL_PLACE_TIMING = -timing_driven to turn it on.
export GLOBAL_PLACE_TIMING ?=

# clock trees: gates split to this many sinks, hold repair at both corners with a margin for extraction
export GATE_SPLIT_SINKS := 64
export HOLD_MARGIN_PS := 20
# Slew margin (percent) of the repair after the tree. The tree stage's repair met the 320 ps limit on
# estimated wires, and 1,295 pins outside the scan enable tree were over it at SS after routing,
# 883 of them by at most 10% and 1,118 by at most 15% (so-7).
export CTS_SLEW_MARGIN ?= 15
export CTS_REPAIR_TNS := 10
export CTS_REPAIR_PASSES := 5
export CTS_HOLD_REPAIR ?= 1
export CTS_ARGS ?=
# Bin sizes (um) of the scan enable's buffer tree, leaves first. With 16 um leaves a BUFx12f drove
# up to 353 scan enable pins, and sign-off's STA read 1.264 ns of slew there at SS against the
# SDC's 320 ps (so-4). With 5 um leaves (cts-10) 4,220 leaf buffers drive 16 pins on average, and the
# worst scan enable slew after the tree stage is 118.7 ps on estimated wires, against 464.5 ps with
# 16 um leaves (make scan-enable-slew and a probe, route_5.rst).
# Above 80 um the bins double, so that no buffer drives more than four, and a branch longer than
# SCAN_EN_SPAN_UM gets repeaters: with 320 um bins and the root at the port, the top branches were
# up to 438 um long and their loads read up to 1.0 ns of slew at SS (so-7).
export SCAN_EN_BINS ?= 5 20 80 160 320 640
export SCAN_EN_SPAN_UM ?= 90
# the tree's buffers: SLVT by default, since cts-9b's SLVT tree spread the registers 31 ps less than
# cts-9a's LVT tree (CTS_VT=L) on the same placement
CTS_VT ?= SL
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_$(CTS_VT)
export CTS_BUFFERS := $(foreach size,4 8 12,BUFx$(size)_ASAP7_75t_$(CTS_VT))

# routing
# Capacity kept back for detailed routing, by layer. A flat 0.25 left 2,231 overflowing edges after
# three passes, all in the rate tables' register array, while M5 to M7 were 6 to 26% used; with
# less held back above M3 the same passes left 95.
export ROUTE_ADJUSTMENTS := M2 0.25 M3 0.2 M4-M7 0.1
# Repair after global routing is off, so that detailed routing can reuse the stage's access points.
# No run has completed it at this size (grt-2 stopped after 25 minutes); setup and hold are repaired
# after the tree (cts_repair.tcl).
export ROUTE_REPAIR ?= 0
# The router's extra passes after the third cut the overflow little and the seventh had not ended
# after 35 minutes, so it stops after three and leaves the last overflow to detailed routing; the
# overflow left is in the stage's log and 5_1_congestion.rpt.
export ROUTE_CONGESTION_ITERATIONS ?= 3
export ROUTE_ALLOW_CONGESTION ?= 1
# Last detailed routing pass, counted from 0 (route-2 ran with ROUTE_ITERATIONS=1 on make's command line)
export ROUTE_ITERATIONS ?= 64
# 1 continues detailed routing on 5_2_route.odb (make detail-route-resume); a first run leaves it 0
export ROUTE_RESUME ?= 0
# Post-route ECO (make eco; ECO = 1 makes the finish stage read its database): the hold buffers on
# paths short of ECO_UNBUFFER_SLACK_PS of setup slack taken out, hold repaired where the setup slack
# allows it with a margin, setup repair by sizing to ECO_REPAIR_TNS percent of the failing endpoints in
# ECO_REPAIR_PASSES passes (ECO_SETUP_REPAIR, off, see flow/eco.tcl), the hold misses left repaired
# against setup (ECO_HOLD_ALLOW_SETUP), and detailed routing of the touched nets up to pass
# ECO_ROUTE_ITERATIONS (flow/eco_route.tcl).
ECO ?= 0
export ROUTED_STAGE := $(if $(filter 1,$(ECO)),5_3_eco,5_2_route)
# hold buffers whose output has less setup slack than this (ps) are taken out before the ECO's hold repair
export ECO_UNBUFFER_SLACK_PS ?= 0
export ECO_SETUP_REPAIR ?= 0
export ECO_REPAIR_TNS ?= 10
export ECO_REPAIR_PASSES ?= 3
export ECO_HOLD_REPAIR ?= 1
export ECO_HOLD_MARGIN_PS ?= 10
export ECO_HOLD_ALLOW_SETUP ?= 1
export ECO_ROUTE_ITERATIONS ?= 64
export PYTHON_EXE ?= python3
export FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
