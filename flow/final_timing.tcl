# intra_lane timing of the final database at one corner (FINAL_CORNER: slow or fast), on the
# parasitics in final.spef. One corner a session: with both loaded, a clock's latency can mix them.
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build/final.odb
read_spef $build/final.spef
set corner $::env(FINAL_CORNER)
puts "final_timing: $corner corner, parasitics from $build/final.spef"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -format full -group_path_count 3
report_checks -path_delay min -format full -group_path_count 3

# judge setup and hold at this corner
set failed 0
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  set tns [format "%.1f" [expr {[sta::total_negative_slack_cmd $min_max] * 1e9}]]
  # An unconstrained design reports an infinite slack, which must not pass.
  if {$worst > 1e-6} {
    puts "final_timing: FAIL $corner $check, no timed path"
    incr failed
  } elseif {$worst < 0} {
    puts "final_timing: FAIL $corner $check, worst slack [sta::format_time $worst 1] ps, TNS $tns ns"
    incr failed
  } else {
    puts "final_timing: pass $corner $check, worst slack +[sta::format_time $worst 1] ps"
  }
}
if {$failed} {
  puts "final_timing: $failed of 2 checks failed at the $corner corner"
  exit 1
}
