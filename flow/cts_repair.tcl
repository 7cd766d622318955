# intra_lane timing repair after the clock trees
source flow/setup.tcl
set ::clock_tree_built 1

# the tree with the chains linked in their new order
open_stage $build/4_2_relink.odb
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_worst_slack -min

# repair slew and capacitance with the trees in place
repair_design -slew_margin $::env(CTS_SLEW_MARGIN)

# Repair setup, then hold with a margin for the sign-off extraction. Hold is repaired within the
# setup slack first: allowed to break setup from the start, the repair put its buffers on gates that
# long paths share with short ones, and setup fell from -52.5 to -163.5 ps (cts-13, eco_1.rst).
repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS) -max_passes $::env(CTS_REPAIR_PASSES) -skip_last_gasp
if {$::env(CTS_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/4_cts.odb
report_worst_slack -max
report_worst_slack -min
report_tns
