# intra_lane timing repair on the routed database (first half of the post-route ECO stage)
#
# The routed database is extracted and read back (the timer does not use parasitics left in its
# session). The tree stage's hold repair runs with -allow_setup_violations, so it puts its buffers at
# the first driver of each hold path that has a failing load, and where a long and a short path share
# the last gates before a pin (an SRAM's write data, whose model asks 50 ps of hold at every corner)
# the long path pays for the short one. This stage therefore
#   1. removes the hold buffers whose output has less setup slack than ECO_UNBUFFER_SLACK_PS,
#   2. repairs hold without -allow_setup_violations, so that the delay goes where the setup slack
#      of the failing loads can take it, on the short paths ahead of the shared gates,
#   3. repairs setup by sizing (ECO_SETUP_REPAIR, off: see below), then hold once more in the same
#      way, and last (ECO_HOLD_ALLOW_SETUP) the hold misses left, at the cost of setup,
# legalizes the new and resized cells with every other cell locked, removes the wires of each net
# whose pins changed or moved, and writes 5_3_eco_repair.odb for eco_route.tcl. Nets that the
# repair changes are timed on placement estimates, every other net on the extraction.
# Repair inside an incremental global route stopped on route-5's database in the first setup pass
# with RSZ-0074 (the global router's tree of one net reached 1 of its 5 pins), also with the
# repair's buffering off (eco-1); the repair therefore runs outside it.
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build/5_2_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef $build/5_2_route.spef

proc slack_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
slack_report "before repair, on the routed database's extraction"

set block [ord::get_db_block]

# Each instance's master, place and orientation, and each net's pins, before the repair.
proc snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}
lassign [snapshot $block] insts_before nets_before

# 1. hold buffers on paths that miss setup or come within ECO_UNBUFFER_SLACK_PS of it
set limit $::env(ECO_UNBUFFER_SLACK_PS)
set hold_buffers 0
set unbuffer {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || ![[$inst getMaster] isCore]} {
    continue
  }
  incr hold_buffers
  set out [get_pins -quiet $name/Y]
  if {[llength $out] != 1} {
    error "eco: hold buffer $name has no output pin Y"
  }
  set slack [get_property $out slack_max]
  if {$slack < $limit} {
    lappend unbuffer $name
  }
}
puts "eco: $hold_buffers hold buffers, [llength $unbuffer] with less than $limit ps of setup slack at their output"
if {!$::env(ECO_HOLD_REPAIR)} {
  # without the hold repair below nothing would put the removed delay back
  puts "eco: ECO_HOLD_REPAIR is 0, so no hold buffer is removed"
  set unbuffer {}
}
if {[llength $unbuffer] > 0} {
  # remove_buffers with no argument would remove every buffer of the design
  remove_buffers {*}$unbuffer
}
slack_report "after the hold buffers on failing setup paths were removed"

# 2. and 3. hold where the setup slack allows it, setup, and hold again
if {$::env(ECO_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
  slack_report "after hold repair"
}
# Setup repair on the read-back extraction stops at once with RSZ-0074 (the resizer builds a net's
# tree from global routes, which this session has not made), with buffering (eco-2) and without it
# (eco-3), so it is off by default (ECO_SETUP_REPAIR).
if {$::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -repair_tns $::env(ECO_REPAIR_TNS) -max_passes $::env(ECO_REPAIR_PASSES) -skip_last_gasp \
    -skip_buffering
  slack_report "after setup repair"
}
if {$::env(ECO_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
  slack_report "after the second hold repair"
  # what the setup slack could not take: hold before setup, since a hold miss fails at any clock
  if {$::env(ECO_HOLD_ALLOW_SETUP)} {
    repair_timing -hold -hold_margin 0 -allow_setup_violations
    slack_report "after the last hold repair, setup violations allowed"
  }
}

# Legalize the new and resized cells; every cell that the repair left as it was stays locked.
lassign [snapshot $block] insts_mid nets_mid
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [dict get $insts_mid $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, or that reach a cell that was added, resized, moved or turned
lassign [snapshot $block] insts_after nets_after
set changed_insts 0
set touched [dict create]
dict for {name entry} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $entry} {
    incr changed_insts
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set removed 0
dict for {name entry} $insts_before {
  if {![dict exists $insts_after $name]} {
    incr removed
  }
}
puts "eco: $changed_insts cells added, resized or moved, $removed removed; [dict size $touched] nets touched, $destroyed wires removed"

write_db $build/5_3_eco_repair.odb
