# Return loop slack at SS
source flow/setup.tcl
source scripts/parasitics.tcl
set odb $::env(RETURN_PATH_ODB)
# After the clock trees the clocks are propagated, and a routed database is extracted.
set ::clock_tree_built [expr {$::env(RETURN_PATH_STAGE) ne "placement"}]
open_stage $odb
set_routing_layers -signal M2-M7 -clock M4-M7
if {$::env(RETURN_PATH_STAGE) eq "routed"} {
  load_parasitics extract $::env(RETURN_PATH_SPEF)
  set wires "extracted wires from [file tail $::env(RETURN_PATH_SPEF)], propagated clocks"
} elseif {$::env(RETURN_PATH_STAGE) eq "cts"} {
  load_parasitics placement {}
  set wires "estimated wires, propagated clocks"
} else {
  load_parasitics placement {}
  set wires "estimated wires, ideal clocks"
}

# The loop ends on the neighbour lines of the ten mode chains.
set chain [get_cells -quiet {u_pred.*u_chain.*}]
if {[llength $chain] == 0} {
  error "return_path: no chain registers in $odb"
}
report_checks -path_delay max -to $chain -format full -fields {fanout}
set ends [find_timing_paths -path_delay max -to $chain -group_path_count 1]
if {[llength $ends] == 0} {
  error "return_path: no timed path ends on the chain registers"
}
set worst [lindex $ends 0]
set slack [$worst slack]
puts "return_path: [llength $chain] chain registers, worst slack [sta::format_time $slack 1] ps at [get_full_name [$worst pin]] ($wires)"

# fail on a negative setup slack
if {$slack < 0} {
  puts "return_path: FAIL the return loop misses one cycle, worst slack [sta::format_time $slack 1] ps"
  exit 1
}
puts "return_path: pass, the return loop closes in one cycle"
