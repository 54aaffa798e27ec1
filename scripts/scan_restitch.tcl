# Scan chains ordered by clock leaf after the tree
#
# The chains are stitched by location before the tree, so a hop often runs
# from a flop on an early leaf to one on a later leaf, and each such hop
# needs hold delay. Here each chain keeps its flops, but visits them leaf by
# leaf: the leaves in their order along the old chain, except that among the
# next few the first one whose arrival is no later than the current leaf's
# (within ::restitch_rise ps) is taken. Inside a leaf the flops follow the
# nearest neighbour. The caller sets ::restitch_plan, a list of {chain clock},
# and has read the constraints with the tree built (clock_balance.tcl gives
# the latency helper).

if {![info exists ::restitch_rise]} {
  set ::restitch_rise 4.0
}
if {![info exists ::restitch_window]} {
  set ::restitch_window 4
}

proc restitch_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [regexp {^(BUF|HB)} [$master getName]]}]
}

# Scan flop whose SI the net reaches, through buffers only
proc restitch_next {net} {
  set pending [list $net]
  for {set depth 0} {$depth < 32 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
          return $inst
        }
        if {[restitch_is_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  return NULL
}

# First load on the net on the way to a port, through buffers only
proc restitch_exit {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return [list bterm [[ord::get_db_block] findBTerm $port]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![restitch_is_buffer [$iterm getInst]]} continue
    set pending [list [[[$iterm getInst] findITerm Y] getNet]]
    for {set depth 0} {$depth < 32 && [llength $pending]} {incr depth} {
      set next {}
      foreach load_net $pending {
        if {[lsearch -exact [lmap bterm [$load_net getBTerms] {$bterm getName}] $port] >= 0} {
          return [list iterm $iterm]
        }
        foreach load [$load_net getITerms] {
          if {[$load isInputSignal] && [restitch_is_buffer [$load getInst]]} {
            lappend next [[[$load getInst] findITerm Y] getNet]
          }
        }
      }
      set pending $next
    }
  }
  return {}
}

proc restitch_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc restitch_chain {index clock} {
  set block [ord::get_db_block]

  # Present order
  set entry_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set flop [restitch_next $entry_net]
  if {$flop eq "NULL"} {
    utl::error FLW 940 "Scan chain $index: no flop behind scan_in\[$index\]."
  }
  set entry_net [[$flop findITerm SI] getNet]
  while {$flop ne "NULL"} {
    lappend flops $flop
    set flop [restitch_next [[$flop findITerm QN] getNet]]
    if {[llength $flops] > 5000} {
      utl::error FLW 941 "Scan chain $index does not end."
    }
  }
  set exit [restitch_exit [[[lindex $flops end] findITerm QN] getNet] "scan_out\[$index\]"]
  if {$exit eq {}} {
    utl::error FLW 942 "Scan chain $index: no path from its last flop to scan_out\[$index\]."
  }

  set port_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

  # Leaves in the order of the old chain
  sta::find_timing
  set members [dict create]
  set position [dict create]
  set count 0
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend members $leaf $flop
    dict incr position $leaf $count
    incr count
  }
  set leaves {}
  dict for {leaf group} $members {
    set first [lindex $group 0]
    set pin [get_pins [$first getName]/CLK]
    set arrival [latency $pin $clock]
    if {$arrival eq ""} {
      utl::error FLW 943 "Scan chain $index: no arrival of $clock at [$first getName]."
    }
    lappend leaves [list $leaf [expr {[dict get $position $leaf] / double([llength $group])}] $arrival]
  }
  set leaves [lsort -real -index 1 $leaves]

  # Leaf order, then flop order
  set order {}
  set current [lindex $leaves 0]
  set leaves [lrange $leaves 1 end]
  set rises 0
  set passed 0
  while {1} {
    set group [dict get $members [lindex $current 0]]
    set start [expr {[llength $order] ? [lindex $order end] : [lindex $group 0]}]
    # In the last leaf, the flop nearest scan_out is kept for the end, so
    # that the chain leaves the partition over the shortest wire: the last
    # hop of chain 5 ran from a flop across its leaf and missed output
    # setup by 14.5 ps in S (run chan_r11).
    set last {}
    if {![llength $leaves]} {
      set best 0
      set nearest 1e18
      for {set i 0} {$i < [llength $group]} {incr i} {
        lassign [[lindex $group $i] getLocation] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $i
        }
      }
      set last [lindex $group $best]
      set group [lreplace $group $best $best]
    }
    while {[llength $group]} {
      set best 0
      set nearest 1e18
      for {set i 0} {$i < [llength $group]} {incr i} {
        set distance [restitch_distance $start [lindex $group $i]]
        if {$distance < $nearest} {
          set nearest $distance
          set best $i
        }
      }
      set start [lindex $group $best]
      lappend order $start
      set group [lreplace $group $best $best]
    }
    if {$last ne {}} {
      lappend order $last
    }
    if {![llength $leaves]} break

    # A leaf passed over as often as the window is long is taken next, so
    # that no leaf drifts far from its place and the chain still ends at
    # its port.
    set window [lrange $leaves 0 [expr {$::restitch_window - 1}]]
    set pick -1
    if {$passed >= $::restitch_window} {
      set pick 0
      if {[lindex $window 0 2] > [lindex $current 2] + $::restitch_rise} {
        incr rises
      }
    }
    for {set i 0} {$pick < 0 && $i < [llength $window]} {incr i} {
      if {[lindex $window $i 2] <= [lindex $current 2] + $::restitch_rise} {
        set pick $i
      }
    }
    if {$pick < 0} {
      set pick 0
      for {set i 1} {$i < [llength $window]} {incr i} {
        if {[lindex $window $i 2] < [lindex $window $pick 2]} {
          set pick $i
        }
      }
      incr rises
    }
    set passed [expr {$pick == 0 ? 0 : $passed + 1}]
    set current [lindex $leaves $pick]
    set leaves [lreplace $leaves $pick $pick]
  }

  # Stitch again
  foreach flop $flops {
    set iterm [$flop findITerm SI]
    lappend ::restitch_old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  set previous $entry_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lassign $exit kind object
  if {$kind eq "bterm"} {
    $object connect $previous
  } else {
    $object disconnect
    $object connect $previous
  }
  puts [format "Scan chain %d (%s): %d flops on %d leaves, %d rises over %.1f ps left" \
    $index $clock [llength $order] [dict size $members] $rises $::restitch_rise]
  return [format "%-6d %-22s %6d  %s ... %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Old scan buffers left without loads
# The chain report is written again with the new ends.
set ::restitch_old_nets {}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-22s %6s  %s" chain domain flops "first ... last"]
foreach entry $::restitch_plan {
  puts $report [restitch_chain {*}$entry]
}
close $report
set removed 0
set pending $::restitch_old_nets
while {[llength $pending]} {
  set next {}
  foreach name [lsort -unique $pending] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![restitch_is_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend next [$input getName]
    incr removed
  }
  set pending $next
}
puts "Scan buffers left without loads and removed: $removed"
