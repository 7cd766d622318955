# intra_lane hand-off views of the final database: a Liberty timing model at one corner
# (VIEW_CORNER: slow or fast, each in a session of its own, since with both corners loaded the fast
# model would take the slow corner's clock latency), and, with the slow corner, the abstract LEF.
# The timing model is written from views_func.sdc, func.sdc without its set_driving_cell: the
# model would otherwise count the clock port's driving cell into every arc.
source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/final.odb
read_constraints $build/views_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $build/final.spef
set corner $::env(VIEW_CORNER)
set lib $build/intra_lane_$corner.lib
write_timing_model -library_name intra_lane_$corner -cell_name intra_lane $lib
puts "views: $corner timing model written to $lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/intra_lane.lef
  puts "views: abstract written to $build/intra_lane.lef"
}
