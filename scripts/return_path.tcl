# Return loop slack at SS
source flow/setup.tcl
set odb $::env(RETURN_PATH_ODB)
open_stage $odb
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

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
puts "return_path: [llength $chain] chain registers, worst slack [sta::format_time [$worst slack] 1] ps at [get_full_name [$worst pin]] (estimated wires, ideal clocks)"
