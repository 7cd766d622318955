# intra_lane routing of the post-route ECO (second half of the stage)
# eco.tcl left the nets that its repair changed without wires. Global routing gives every net its
# guides again, and detailed routing keeps the wires that stand and routes the nets without them.
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build/5_3_eco_repair.odb
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_route: $unrouted signal nets without wires"

global_route -congestion_report_file $build/5_3_congestion.rpt -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -allow_congestion
detailed_route -output_drc $build/5_3_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

write_db $build/5_3_eco.odb
