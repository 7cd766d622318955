# intra_lane floorplan check
source flow/setup.tcl
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {passed item detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: pass  $item: $detail"
  } else {
    puts "check_floorplan: FAIL  $item: $detail"
    incr failures
  }
}

# inject a fault on request, to show that the check catches it
if {[info exists ::env(FLOORPLAN_FAULT)] && $::env(FLOORPLAN_FAULT) eq "r180"} {
  foreach inst [$block getInsts] {
    if {[string match *u_tf1?u_macro [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      $inst setPlacementStatus FIRM
      puts "check_floorplan: fault injected, [$inst getName] turned to R180"
    }
  }
}
if {[info exists ::env(FLOORPLAN_FAULT)] && $::env(FLOORPLAN_FAULT) eq "m8"} {
  # add a 2 um wire on M8 from the src_valid pin on the west edge into the die
  set bterm [$block findBTerm src_valid]
  set net [$bterm getNet]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
  $encoder end
  puts "check_floorplan: fault injected, a wire on M8 added to [$net getName]"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
verdict [expr {abs($width / $height - $::env(ASPECT)) < 0.01}] outline [format "%.2f x %.2f um" $width $height]
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([$core dx] / $dbu * [$core dy] / $dbu)}]
set target $::env(START_UTILIZATION)
verdict [expr {abs($utilization - $target) <= 0.04}] utilization \
  [format "%.1f%% of the core, target %.0f%% within 4 points" [expr {100 * $utilization}] [expr {100 * $target}]]

# macros: count, orientation, grid, inside the core, no overlap
verdict [expr {[llength $macros] == 7}] "macro count" "[llength $macros] SRAMs"
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY}}] "orientation $name" $orient
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "fixed $name" [$inst getPlacementStatus]
  verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "grid $name" \
    [format "%.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "inside core $name" "bbox within the core"
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set overlaps 0
foreach {name box} $boxes {
  lassign $box x0 y0 x1 y1
  foreach {other other_box} $boxes {
    lassign $other_box u0 v0 u1 v1
    if {$name < $other && $u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
      incr overlaps
      puts "check_floorplan: $name overlaps $other"
    }
  }
}
verdict [expr {$overlaps == 0}] "macro overlap" "$overlaps overlapping pairs"

# pin faces: the side that holds the signal pins, and the free channel in front of it
set channel_min [expr {$::env(PIN_CHANNEL_MIN) * $dbu}]
set faces {}
foreach inst $macros {
  set name [$inst getName]
  lassign [dict get $boxes $name] x0 y0 x1 y1
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - $x0 < $x1 - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  set face [expr {$east == 0 ? "west" : ($west == 0 ? "east" : "mixed")}]
  dict set faces $name $face
  if {$face eq "west"} {
    set front [list [expr {$x0 - $channel_min}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $channel_min}] $y1]
  }
  lassign $front f0 g0 f1 g1
  set clear [expr {$face ne "mixed" && $f0 >= [$core xMin] && $f1 <= [$core xMax]}]
  foreach {other other_box} $boxes {
    lassign $other_box u0 v0 u1 v1
    if {$other ne $name && $u0 < $f1 && $f0 < $u1 && $v0 < $g1 && $g0 < $v1} {
      set clear 0
    }
  }
  verdict $clear "channel $name" "pins face $face with $::env(PIN_CHANNEL_MIN) um free in front"
}

# pairs face each other, ABOVE faces the core
set pairs {src0 src1 tf0 tf1 ti1 ti0}
set roles {}
foreach inst $macros {
  foreach role {src0 src1 tf0 tf1 ti0 ti1 above} {
    if {[string match *u_${role}?u_macro [$inst getName]]} {
      dict set roles $role [$inst getName]
    }
  }
}
foreach {first second} $pairs {
  if {![dict exists $roles $first] || ![dict exists $roles $second]} {
    verdict 0 "pair $first $second" "not found"
    continue
  }
  set first_face [dict get $faces [dict get $roles $first]]
  set second_face [dict get $faces [dict get $roles $second]]
  verdict [expr {$first_face eq "east" && $second_face eq "west"}] "pair $first $second" "$first faces $first_face, $second faces $second_face"
}
if {[dict exists $roles above]} {
  verdict [expr {[dict get $faces [dict get $roles above]] eq "west"}] "above" "faces [dict get $faces [dict get $roles above]]"
}

# keep-outs: no row within the halo of a macro, no row too short for a tap
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set row_min [expr {$::env(ROW_MIN_WIDTH) * $dbu}]
set close_rows 0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $row_min} {
    incr short_rows
  }
  foreach {name macro_box} $boxes {
    lassign $macro_box x0 y0 x1 y1
    if {[$box xMin] < $x1 + $halo && $x0 - $halo < [$box xMax] && [$box yMin] < $y1 + $halo && $y0 - $halo < [$box yMax]} {
      incr close_rows
    }
  }
}
verdict [expr {$close_rows == 0}] "halo" "$close_rows rows inside a $::env(MACRO_HALO) um macro halo"
verdict [expr {$short_rows == 0}] "short rows" "$short_rows rows under $::env(ROW_MIN_WIDTH) um"

# pin sides
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  dict incr layers $layer
  set side [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : ([$box yMax] == [$die yMax] ? "north" : "south"))}]
  set expected [expr {[string match src_* $name] ? "west" : ([string match dec_* $name] ? "east" : "north")}]
  if {$side ne $expected} {
    lappend misplaced "$name on $side"
  }
  if {$name eq "clk"} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    verdict [expr {$offset <= 0.05 * $width}] "clk pin" [format "%.1f um from the middle of the north edge" $offset]
  }
}
verdict [expr {![llength $misplaced]}] "pin sides" [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "src_* west, dec_* east, the rest north"}]

# routing layers: signal pins and wires on M2 to M7, supply pins on M9
set tech [ord::get_db_tech]
set bottom_signal [[$tech findLayer M2] getRoutingLevel]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set outside 0
set examples {}
dict for {layer count} $layers {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $bottom_signal || $level > $top_signal} {
    incr outside $count
    lappend examples "$count pins on $layer"
  }
}

# walk every segment and via of the signal nets
set routed_nets 0
set segments 0
set vias 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        # Let a via reach down to M1, where the router meets the cells' pins.
        set low [$via getBottomLayer]
        set high [$via getTopLayer]
        set wrong [expr {[$low getRoutingLevel] < $bottom_signal - 1 || [$high getRoutingLevel] > $top_signal}]
        set where "a via from [$low getName] to [$high getName]"
      } else {
        incr segments
        set layer [$shape getTechLayer]
        set wrong [expr {[$layer getRoutingLevel] < $bottom_signal || [$layer getRoutingLevel] > $top_signal}]
        set where "a segment on [$layer getName]"
      }
      if {$wrong} {
        incr outside
        if {[llength $examples] < 5} {
          lappend examples "[$net getName] has $where"
        }
      }
    }
  }
}
set shapes "pins on [dict keys $layers], $segments wire segments and $vias vias over $routed_nets routed signal nets"
if {$outside} {
  verdict 0 "signal layers" "$outside outside M2 to M7 ([join $examples {, }]) among $shapes"
} else {
  verdict 1 "signal layers" "$shapes, none outside M2 to M7"
}

# The routers take their layers from set_routing_layers, so read it in every flow script that sets
# it and insist on it in the stages that route.
set flow_dir [expr {[info exists ::env(FLOORPLAN_FLOW_DIR)] ? $::env(FLOORPLAN_FLOW_DIR) : "flow"}]
set routing_stages {global_route.tcl detail_route.tcl eco.tcl eco_route.tcl}
set setting_faults {}
set ranges {}
set setting_scripts {}
foreach script [lsort [glob -nocomplain -directory $flow_dir *.tcl]] {
  set stream [open $script]
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {![regexp {^\s*set_routing_layers(\s.*)?$} $line -> arguments]} {
      continue
    }
    set place "[file tail $script] line $line_number"
    lappend setting_scripts [file tail $script]
    if {[catch {dict create {*}$arguments} options] || ![dict exists $options -signal]} {
      lappend setting_faults "$place unparsed"
      continue
    }
    dict for {option range} $options {
      if {$option ni {-signal -clock} || ![regexp {^(M\d+)-(M\d+)$} $range -> low high]
          || [$tech findLayer $low] eq "NULL" || [$tech findLayer $high] eq "NULL"} {
        lappend setting_faults "$place unparsed"
        continue
      }
      dict set ranges "[string range $option 1 end] $range" 1
      if {[[$tech findLayer $low] getRoutingLevel] < $bottom_signal || [[$tech findLayer $high] getRoutingLevel] > $top_signal} {
        lappend setting_faults "$place [string range $option 1 end] $range"
      }
    }
  }
  close $stream
}
foreach stage $routing_stages {
  if {$stage ni $setting_scripts} {
    lappend setting_faults "no set_routing_layers in $flow_dir/$stage"
  }
}
set setting_scripts [lsort -unique $setting_scripts]
if {[llength $setting_faults]} {
  set detail [join $setting_faults {, }]
} else {
  set detail "[join [dict keys $ranges] {, }] in [llength $setting_scripts] scripts of $flow_dir, none outside M2 to M7"
}
verdict [expr {![llength $setting_faults]}] "layer setting" $detail
foreach net {VDD VSS} {
  set pin_layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  verdict [expr {$pin_layers eq "M9"}] "supply pins $net" "on [join $pin_layers { }]"
}

# supplies: every pin on its net, every grid whole
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
verdict [expr {$floating == 0}] "supply pins" "$floating unconnected"
# Skip the grid trace, about five minutes a net, when only the planted fault is wanted.
if {[info exists ::env(FLOORPLAN_FAULT)]} {
  puts "check_floorplan: grid trace skipped for the planted fault"
} else {
  foreach net {VDD VSS} {
    puts "check_floorplan: tracing the $net grid"
    set failed [catch {check_power_grid -net $net} message]
    verdict [expr {!$failed}] "grid $net" [expr {$failed ? $message : "whole"}]
  }
}

# scan: every flop but the reset synchronizers swapped, on scan_en
set scan_enable [$block findNet scan_en]
set plain {}
set off_enable 0
set domain_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      incr off_enable
    }
    dict incr domain_count [clock_root [$inst findITerm CLK]]
  } elseif {[string match DFF* $master] && ![string match u_core_reset* [$inst getName]] && ![string match u_ahb_reset* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain]}] "scan swap" "[llength $plain] plain flops outside the reset synchronizers"
verdict [expr {$off_enable == 0}] "scan enable" "$off_enable scan flops off scan_en"

# scan: the chain plan against the flops, the ports and the SDC's split
set plan [open $::env(BUILD_DIR)/scan_plan.txt]
gets $plan
set planned {}
set chains 0
set longest 0
set fabric_chains {}
while {[gets $plan line] >= 0} {
  lassign $line chain clock count
  incr chains
  set longest [expr {max($longest, $count)}]
  dict incr planned $clock $count
  if {$clock eq "hclk"} {
    lappend fabric_chains $chain
  }
}
close $plan
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
verdict [expr {$chains == $::env(SCAN_CHAINS) && $scan_ports == $chains}] "chain count" "$chains chains, $scan_ports scan_in ports, SCAN_CHAINS $::env(SCAN_CHAINS)"
verdict [expr {$longest <= $::env(SCAN_CHAIN_MAX)}] "chain length" "longest $longest, limit $::env(SCAN_CHAIN_MAX)"
set planned [lsort [lmap {clock count} $planned { string cat $clock: $count }]]
set found [lsort [lmap {clock count} $domain_count { string cat $clock: $count }]]
verdict [expr {$planned eq $found}] "chain domains" "planned $planned, found $found"
verdict [expr {$fabric_chains eq [list [expr {$::env(SCAN_CHAINS) - 1}]]}] "fabric chain" "hclk chains $fabric_chains, the SDCs time the last chain on hclk"

# shift constraints name only what exists
set failed [catch {read_constraints constraints/shift.sdc} message]
verdict [expr {!$failed}] "shift sdc" [expr {$failed ? $message : "every name matched"}]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
