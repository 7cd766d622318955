# intra_lane scan chain order after the clock trees
# Each chain keeps its flops and ports. Inside a chain the flops are taken leaf net by leaf net,
# latest clock arrival first, so that every link between two leaves runs from a later clock to an
# earlier one and cannot miss hold by skew. The tree stage plans the order, where the clock arrivals
# are timed, and flow/restitch_apply.py links the chains.

# late arrival of the rising clock edge at a flop, slow corner
proc clock_arrival {inst} {
  set vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "restitch: no clock arrives at [$inst getName]"
  }
  return [$path arrival]
}

# walk a chain from its scan input: flops in order, and the hold buffers with their link nets
proc walk_chain {chain} {
  set block [ord::get_db_block]
  set net [step_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  set links {}
  while {1} {
    set next {}
    foreach iterm [buffered_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend next [list flop $inst]
      } elseif {[string match "scan_hold_*" [$inst getName]] && $pin eq "A"} {
        lappend next [list hold $inst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      error "restitch: chain $chain forks at net [$net getName]"
    }
    lassign [lindex $next 0] kind inst
    if {$kind eq "hold"} {
      lappend links $inst
      set net [[$inst findITerm Y] getNet]
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  lassign [output_attach $chain] attach out_net
  if {$out_net ne $net} {
    error "restitch: chain $chain does not end on scan_out\[$chain\]"
  }
  return [list $flops $links $attach]
}

# the loads of a net and of the repair buffers behind it
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match "scan_hold_*" [$inst getName]]} {
      lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# step from a port's net through the buffers that port repair put behind it
proc step_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# the pin that takes a chain's last flop output towards scan_out, through any output buffers
proc output_attach {chain} {
  set block [ord::get_db_block]
  set attach [$block findBTerm "scan_out\[$chain\]"]
  set net [$attach getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $attach $net]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $attach $net]
    }
    set attach [$inst findITerm A]
    set net [$attach getNet]
  }
}

# group by leaf net, leaves by falling arrival, flops in a leaf by nearest neighbour
proc order_by_clock {flops} {
  set leaves {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }
  set keyed {}
  dict for {leaf members} $leaves {
    lappend keyed [list [clock_arrival [lindex $members 0 0]] $members]
  }
  set ordered {}
  set here_x 0
  set here_y 0
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    set left [lindex $entry 1]
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach member $left {
        lassign $member inst x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst here_x here_y
      set left [lreplace $left $best $best]
      lappend ordered $inst
    }
  }
  return $ordered
}

# write each chain's new order, latest clock first
proc restitch_plan {plan_path} {
  set block [ord::get_db_block]
  set sync_first {[./]u_\w+_sync[./]stage1}
  sta::worst_slack_cmd max
  puts "restitch: clock arrivals timed"
  set plan [open $plan_path w]
  set chain 0
  while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    lassign [walk_chain $chain] flops links attach
    set ordered [order_by_clock $flops]
    if {[regexp $sync_first [[lindex $ordered end] getName]]} {
      set ordered [concat [list [lindex $ordered end]] [lrange $ordered 0 end-1]]
    }
    foreach inst $ordered {
      puts $plan "$chain [$inst getName]"
    }
    incr chain
    if {$chain % 16 == 0} {
      puts "restitch: $chain chains ordered"
    }
  }
  close $plan
}
