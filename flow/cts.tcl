# intra_lane clock trees and timing repair
source flow/setup.tcl
open_stage $build/4_0_gates.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# buffer the enable nets that the gate copies lengthened
estimate_parasitics -placement
repair_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split a long branch of a test control's tree with repeaters. ASAP7's wires are resistive: the
# 169 and 438 um top branches of so-7 gave their loads 0.57 and 1.0 ns of slew at SS, against 320 ps.
proc add_repeaters {driver load master span name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  lassign [$driver getLocation] from_x from_y
  lassign [$load getAvgXY] found to_x to_y
  if {!$found} {
    lassign [[$load getInst] getLocation] to_x to_y
  }
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int($distance / ($span * $dbu))}]
  if {$count == 0} {
    return 0
  }

  # place the repeaters evenly on the straight line to the load
  set net [$load getNet]
  $load disconnect
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set inst [odb::dbInst_create $block $cell "${name}_repeater_${step}"]
    $inst setLocation [expr {int($from_x + ($to_x - $from_x) * $fraction)}] [expr {int($from_y + ($to_y - $from_y) * $fraction)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_repeater_${step}_net"]
    [$inst findITerm Y] connect $net
  }
  $load connect $net
  return $count
}

# Buffer a test control from its port as a tree of square bins, leaves first. Case analysis holds
# these ports in func.sdc, so repair_design leaves them as single nets of up to 60,000 loads.
proc buffer_control_tree {port master bins span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set net [$block findNet $port]
  set loads [$net getITerms]
  set level 0
  foreach bin $bins {
    set repeaters 0
    set groups [dict create]
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      if {!$found} {
        lassign [[$load getInst] getLocation] x y
      }
      set key [list [expr {int($x / ($bin * $dbu))}] [expr {int($y / ($bin * $dbu))}]]
      dict lappend groups $key $load
    }
    set drivers {}
    dict for {key members} $groups {
      set name "${port}_tree_${level}_[join $key _]"
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign [$member getAvgXY] found x y
        if {!$found} {
          lassign [[$member getInst] getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $members]
      set inst [odb::dbInst_create $block $cell $name]
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block "${name}_net"]
      foreach member $members {
        $member disconnect
        $member connect $leaf
      }
      [$inst findITerm Y] connect $leaf
      [$inst findITerm A] connect $net
      lappend drivers [$inst findITerm A]
      set index 0
      foreach member $members {
        incr repeaters [add_repeaters $inst $member $master $span "${name}_${index}"]
        incr index
      }
    }
    puts "cts: $port level $level, [dict size $groups] buffers for [llength $loads] loads, $repeaters repeaters"
    set loads $drivers
    incr level
  }

  # Drive the top level from one buffer at the port. Hung on the port's own wire, the top buffers
  # saw over 1 ns of slew at SS (so-5), because the port's driver is a small buffer.
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set root [odb::dbInst_create $block $cell "${port}_tree_root"]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$cell getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$cell getHeight])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block "${port}_tree_root_net"]
  foreach load $loads {
    $load disconnect
    $load connect $trunk
  }
  [$root findITerm Y] connect $trunk
  [$root findITerm A] connect $net
  set repeaters 0
  set index 0
  foreach load $loads {
    incr repeaters [add_repeaters $root $load $master $span "${port}_tree_root_${index}"]
    incr index
  }
  puts "cts: $port root buffer at the port for [llength $loads] loads, $repeaters repeaters"
}

# buffer the scan enable
buffer_control_tree scan_en BUFx12f_ASAP7_75t_L $::env(SCAN_EN_BINS) $::env(SCAN_EN_SPAN_UM)
global_connect
detailed_placement

# Take the SRAM clock pins off their nets, so the tree builder does not give them a macro tree of
# their own; each is hung on a leaf of the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  # Registers only: a clock gate's CLK pin sits on the tree that feeds the gates, which the tree
  # builder times apart from the registers' (cts-5 hung u_seq.u_above's clock there).
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [$iterm getInst]
    }
  }
  dict set sram_clocks [$inst getName] [list $net $registers]
  $pin disconnect
}

# Build both trees, wires estimated on M5. The tree gets no wider spacing rules:
# with one on the root of every gated subtree, global routing gave them up one net per overflow pass.
# CTS_ARGS adds options to the tree builder. cts-6 tried -balance_levels (levels kept alike above and
# below the clock gates) and got a tree with the same buffer counts as cts-5; cts-5's tree spreads the
# registers from 476 to 713 ps at SS after routing and extraction (fin-2).
# CTS_ROOT_BUFFER and CTS_BUFFERS name the tree's buffers.
set cts_args $::env(CTS_ARGS)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$cts_args

# hang each SRAM on the leaf net of its nearest register of the same clock net
dict for {name entry} $sram_clocks {
  lassign $entry net registers
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best $net
  set best_distance inf
  foreach register $registers {
    set leaf [[$register findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: %s clk on %s (%.1f um from its driver)" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# port budgets from the built trees
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_min_period

# record the leaf nets' clock arrivals, by which flow/restitch_apply.py orders the chains
source flow/restitch.tcl
restitch_arrivals $build/clock_arrivals.txt
write_db $build/4_1_cts.odb
