# Clock branch balance at the top, after the tree and before repair
#
# Arrivals are read at the slow corner, midway between early and late, as
# the partition's views give their latency.

set ::balance_buffer BUFx4f_ASAP7_75t_SL
if {![info exists ::balance_count]} {
  set ::balance_count 0
}
# After global routing the arrivals are read on the routes; on a routed
# database the extracted parasitics stay and new nets are taken as short.
if {![info exists ::balance_stage]} {
  set ::balance_stage ""
}
if {![info exists ::balance_parasitics]} {
  set ::balance_parasitics -placement
}

# Mean of the shortest and longest clock tree paths of a partition clock
# pin, rising, in the partition's view of a corner (slow unless named)
proc view_latency {pin {corner slow}} {
  set file [open $::env(CHAN_VIEWS)/bod_chan_$corner.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in the partition's $corner view"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0} {
      error "no $kind for $pin in the partition's $corner view"
    }
    regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Latency of a clock at a register or partition clock pin at the slow
# corner, or the one named, midway between early and late, as the SDC's
# arrival helper counts it
proc latency {pin clock {corner slow}} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set clocks [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $clocks $clock $corner]} {
    return ""
  }
  return [expr {[dict get $clocks $clock $corner] * 1e12}]
}

proc mean_arrival {pins clock {corner slow}} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [latency $pin $clock $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no arrival of $clock on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

proc max_arrival {pins clock {corner slow}} {
  sta::find_timing
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [latency $pin $clock $corner])}]
  }
  return $latest
}

# Clock pins of the top's own registers and SRAMs on the core tree
proc core_registers {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock core_clk_f] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "bod_chan"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slice_registers {n} {
  return [all_registers -clock_pins -clock lane${n}_clk_io]
}

# Delay of a partition's clock output arc at the slow corner, as the
# delay calculator gives it
proc view_arc {inst from to} {
  set file [file join $::env(OBJECTS_DIR) view_arc_[string map {/ _} $inst].txt]
  report_dcalc -from [get_pins $inst/$from] -to [get_pins $inst/$to] -corner slow -max > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set at [string first "$from ^ -> $to ^" $text]
  if {$at < 0 || ![regexp -start $at {Delay = (-?[0-9.]+)} $text -> delay]} {
    error "no rising arc from $inst/$from to $inst/$to in the delay calculator's report"
  }
  return $delay
}

# Mean arrival at a DFI slice's registers at the slow corner
# With both corners loaded, the latency of laneN_clk_io up to the partition
# pin takes the fast corner's arc delay (56 ps short at SS, run top_cts_r9),
# while the tree below the pin is timed right. The slice is measured from
# the pin down, and the pin's arrival is rebuilt from the partition's
# lane_clk_f pin and the view's arc.
proc slice_mean_arrival {n pins clock} {
  set io_pin [get_pins u_chan$n/lane_clk_io]
  set below [expr {[mean_arrival $pins $clock] - [latency $io_pin $clock]}]
  set above [expr {[latency [get_pins u_chan$n/lane_clk_f] lane${n}_clk_f] + [view_arc u_chan$n lane_clk_f lane_clk_io]}]
  return [expr {$above + $below}]
}

# Mean arrival of the later core branch: the top's registers or the
# partitions' registers behind their core pins
proc later_branch {measured clock} {
  lassign $measured registers latency
  set chan [expr {[mean_arrival [get_pins u_chan*/core_clk] $clock] + $latency}]
  return [expr {max([mean_arrival $registers $clock], $chan)}]
}

# Buffers ahead of the loads until the measured pins reach the target mean.
# After the first buffer the step is known, so half of the rest go in at
# once, since the first buffer, which also sharpens the load's slew, reads
# short (a full batch overshot by 64 ps in run top_cts_r11). A buffer that
# would overshoot by more than half a step is left out, the first one
# against a step of 10 ps.
#
# With ::balance_stage_wire set (um), the delay is built of stages of
# ::balance_stage_buffer, each driving that much clock wire to the next, so
# that it scales across corners as the PHYs' model tree does. Single
# buffers at the loads take the last part of a stage.
if {![info exists ::balance_stage_wire]} {
  set ::balance_stage_wire 0
}
if {![info exists ::balance_stage_buffer]} {
  set ::balance_stage_buffer BUFx12f_ASAP7_75t_SL
}

proc inside_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge [ord::microns_to_dbu 1.0]
    if {$x > [$box xMin] + $edge && $x < [$box xMax] - $edge && $y > [$box yMin] + $edge && $y < [$box yMax] - $edge} {
      return 1
    }
  }
  return 0
}

# Stage sites alternate between the loads' side and a point the stage's
# wire away, on the first of east, west, north and south that stays in the
# core and off the macros. Each pair of stages moves two rows on.
proc stage_sites {x y count} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set wire [ord::microns_to_dbu $::balance_stage_wire]
  set row [ord::microns_to_dbu 0.54]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set way ""
  foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
    set fx [expr {$x + $dx * $wire}]
    set fy [expr {$y + $dy * $wire}]
    if {$fx < [$core xMin] || $fx > [$core xMax] || $fy < [$core yMin] || $fy > [$core yMax]} continue
    if {[inside_block $fx $fy]} continue
    set way [list $dx $dy]
    break
  }
  if {$way eq ""} {
    utl::error FLW 961 "No room for a balancing stage of $::balance_stage_wire um at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])."
  }
  lassign $way dx dy
  set step_x [expr {$dx == 0 ? 1 : 0}]
  set step_y [expr {$dy == 0 ? 1 : 0}]
  if {$y + $count * $row > [$core yMax]} {
    set step_y [expr {-$step_y}]
  }
  if {$x + $count * $row > [$core xMax]} {
    set step_x [expr {-$step_x}]
  }
  set sites {}
  for {set k 0} {$k < $count} {incr k} {
    set far [expr {$k % 2}]
    set shift [expr {($k / 2) * $row}]
    lappend sites [list [ord::dbu_to_microns [expr {$x + $far * $dx * $wire + $shift * $step_x}]] \
                        [ord::dbu_to_microns [expr {$y + $far * $dy * $wire + $shift * $step_y}]]]
  }
  return $sites
}

proc delay_to {loads measured clock target {measure mean_arrival}} {
  set loads [get_pins $loads]
  set arrival [{*}$measure $measured $clock]
  set first [lindex $loads 0]
  set xy [[sta::sta_to_db_pin $first] getAvgXY]
  set location [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]]
  set added 0
  set stages 0
  set sites {}

  # Stages while a whole one fits. The first one's reading also holds the
  # sharper slew at the loads, so a stage counts at least as its delay at
  # SS in a chain of its own, about 0.4 ps per um of M5 (40.1 ps at 100 um).
  if {$::balance_stage_wire > 0} {
    set sites [stage_sites {*}$location 80]
    set step [expr {0.4 * $::balance_stage_wire}]
    while {$target - $arrival > $step && $stages < 80} {
      insert_buffer -buffer_cell $::balance_stage_buffer -load_pins $loads -location [lindex $sites $stages] \
        -buffer_name clkbalance_${::balance_stage}$::balance_count -net_name clkbalance_net_${::balance_stage}$::balance_count
      incr ::balance_count
      incr stages
      if {$::balance_parasitics ne ""} {
        estimate_parasitics $::balance_parasitics
      }
      set previous $arrival
      set arrival [{*}$measure $measured $clock]
      set step [expr {max($step, $arrival - $previous)}]
    }
  }

  set batch 1
  set step 10.0
  while {$target - $arrival > max($step, 0.0) / 2 && $added < 60} {
    for {set i 0} {$i < $batch} {incr i} {
      insert_buffer -buffer_cell $::balance_buffer -load_pins $loads -location $location \
        -buffer_name clkbalance_${::balance_stage}$::balance_count -net_name clkbalance_net_${::balance_stage}$::balance_count
      incr ::balance_count
      incr added
    }
    if {$::balance_parasitics ne ""} {
      estimate_parasitics $::balance_parasitics
    }
    set previous $arrival
    set arrival [{*}$measure $measured $clock]
    set step [expr {($arrival - $previous) / $batch}]
    set batch [expr {$step > 0 ? max(1, int(($target - $arrival) / $step / 2)) : 1}]
  }
  if {$stages} {
    puts [format "Balance: %d stages of %s with %.0f um and %d buffers ahead of %s, mean arrival %.1f ps against %.1f ps" \
      $stages $::balance_stage_buffer $::balance_stage_wire $added [get_full_name $first] $arrival $target]
  } else {
    puts [format "Balance: %d buffers ahead of %s, mean arrival %.1f ps against %.1f ps" \
      $added [get_full_name $first] $arrival $target]
  }
}

# Latest mean arrival at a partition's core registers: its pin plus the
# view's latency
proc chan_core_latest {pins latency} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [latency $pin core_clk_f] + $latency)}]
  }
  return $latest
}

# Balancing chains below the core root, root side first: the shared one
# ahead of the split, then the one ahead of the top's register tree and the
# one ahead of the partitions' trunk
proc follow_chain {inst} {
  set chain {}
  while {[string match clkbalance_* [$inst getName]]} {
    lappend chain [$inst getName]
    set net [[$inst findITerm Y] getNet]
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} {
      return [list $chain net $net]
    }
    set inst [[lindex $loads 0] getInst]
  }
  return [list $chain inst $inst]
}

proc core_chains {} {
  set block [ord::get_db_block]
  set root [[[$block findInst u_clk_mux.u_mux.u_test_mux] findITerm Y] getNet]
  set chains [dict create shared {} top {} trunk {} top_loads {}]
  set split $root
  set loads [lmap load [$root getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] == 1} {
    lassign [follow_chain [[lindex $loads 0] getInst]] chain kind end
    if {$kind eq "net"} {
      dict set chains shared $chain
      set split $end
    }
  }
  foreach iterm [$split getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [follow_chain [$iterm getInst]] chain kind end
    set trunk [expr {$kind eq "inst" && [$end getName] eq "core_trunk_root"}]
    if {!$trunk} {
      dict lappend chains top_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[llength $chain]} {
      dict set chains [expr {$trunk ? "trunk" : "top"}] $chain
    }
  }
  return $chains
}

# Core branches balanced again once the tree has routes. While both
# branches are more than 8 ps late, the shared chain loses buffers. Then
# each branch's own chain loses buffers while its registers are more than
# 8 ps late, and gains them while they are more than 8 ps early.
proc chain_step {chain} {
  sta::find_timing
  return [expr {([latency [get_pins [lindex $chain end]/Y] core_clk_f]
                 - [latency [get_pins [lindex $chain 0]/A] core_clk_f]) / [llength $chain]}]
}

proc core_means {registers pins latency} {
  return [dict create top [mean_arrival $registers core_clk_f] \
    trunk [expr {[mean_arrival $pins core_clk_f] + $latency}]]
}

# Buffers of a clock chain taken out by hand on the global routes: each
# load moves to the buffer's input net, and the buffer and its output net
# are deleted. remove_buffers there merges the two nets' routes, and that
# crashed the router (signal 11 in GlobalRouter::removeNet) on the top's
# global routes; here the input net is simply routed again.
proc bypass_buffers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
      error "bypass_buffers: $name is not a buffer between two internal nets"
    }
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

proc shorten_chain {name chain excess} {
  if {![llength $chain]} return
  set step [chain_step $chain]
  set block [ord::get_db_block]
  set stages {}
  set singles {}
  foreach buffer $chain {
    if {[[[$block findInst $buffer] getMaster] getName] eq $::balance_stage_buffer} {
      lappend stages $buffer
    } else {
      lappend singles $buffer
    }
  }
  if {![llength $stages]} {
    set count [expr {min([llength $chain], int(round($excess / $step)))}]
    if {$count > 0} {
      puts [format "Core balance: %d of the %s chain's %d buffers removed, %.1f ps each" \
        $count $name [llength $chain] $step]
      bypass_buffers [lrange $chain end-[expr {$count - 1}] end]
    }
  } else {
    # Stages go in adjacent pairs after the first, so that the wire between
    # the stages left on either side stays one stage long, and the last
    # stage stays to drive the branch. Single buffers at the loads go
    # first, each counted at their own mean delay: the chain's mean, which
    # the stages raise to about 30 ps, kept the shared chain's singles of
    # about 15 ps against 8.7 ps of excess (run top_grt_r15a).
    set removed {}
    if {[llength $singles]} {
      set single_step [chain_step $singles]
    }
    while {[llength $singles] && $excess > $single_step / 2} {
      lappend removed [lindex $singles end]
      set singles [lrange $singles 0 end-1]
      set excess [expr {$excess - $single_step}]
    }
    set pair [expr {2 * [chain_step $stages]}]
    set index 1
    while {$excess > $pair / 2 && $index + 2 < [llength $stages]} {
      lappend removed [lindex $stages $index] [lindex $stages $index+1]
      incr index 2
      set excess [expr {$excess - $pair}]
    }
    puts [format "Core balance: %d of the %s chain's %d buffers removed (%d stages, pairs of %.1f ps)" \
      [llength $removed] $name [llength $chain] [expr {$index - 1}] $pair]
    if {[llength $removed]} {
      bypass_buffers $removed
    }
  }
  if {$::balance_parasitics ne ""} {
    estimate_parasitics $::balance_parasitics
  }
}

proc rebalance_core {top_target trunk_target} {
  set latency [view_latency core_clk]
  set registers [core_registers]
  set pins [get_pins u_chan*/core_clk]
  set means [core_means $registers $pins $latency]
  puts [format "Core balance: top registers %.1f ps, partition registers %.1f ps" \
    [dict get $means top] [dict get $means trunk]]

  set late [expr {min([dict get $means top] - $top_target, [dict get $means trunk] - $trunk_target)}]
  if {$late > 8} {
    shorten_chain shared [dict get [core_chains] shared] $late
    set means [core_means $registers $pins $latency]
  }

  foreach branch {top trunk} target [list $top_target $trunk_target] {
    set chains [core_chains]
    set mean [dict get $means $branch]
    if {$mean > $target + 8} {
      shorten_chain $branch [dict get $chains $branch] [expr {$mean - $target}]
    } elseif {$mean < $target - 8} {
      if {$branch eq "trunk"} {
        delay_to [get_pins core_trunk_root/A] $pins core_clk_f [expr {$target - $latency}]
      } else {
        delay_to [get_pins [dict get $chains top_loads]] $registers core_clk_f $target
      }
    }
  }
  set means [core_means $registers $pins $latency]
  puts [format "Core balance, after: top registers %.1f ps, partition registers %.1f ps" \
    [dict get $means top] [dict get $means trunk]]
}

# Clock leaves whose slowest sink slew is over the limit are split: the
# half of the sinks on the far side of the median along the longer side of
# their box moves to a copy of the leaf buffer, fed from the same net, so
# that the level and latency stay as they were. The copy sits beside the
# leaf buffer and drives its half over its own output. Placed at that
# half's centre, it stretched the net above it and took 251.9 ps of slew
# there (run top_grt_r11d).
proc split_clock_leaves {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend sinks $iterm
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit || [llength $sinks] < 4} continue

    # Sinks ordered along the longer side of their box
    set xs {}
    set ys {}
    foreach iterm $sinks {
      set xy [$iterm getAvgXY]
      lappend xs [lindex $xy 1]
      lappend ys [lindex $xy 2]
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low [lrange $keyed 0 [expr {$half - 1}]]
    set high [lrange $keyed $half end]
    set median [lindex $keyed $half 0]
    set far [expr {[lindex [$driver getAvgXY] $axis] < $median ? $high : $low}]

    # The copy of the leaf buffer at the far half's centre
    # A leaf split before takes the next free suffix.
    set buffer [$driver getInst]
    set suffix _split
    for {set n 1} {[$block findInst [$buffer getName]$suffix] ne "NULL"
                   || [$block findNet [$net getName]$suffix] ne "NULL"} {incr n} {
      set suffix _split$n
    }
    set name [$buffer getName]$suffix
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block [$net getName]$suffix]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
    puts [format "Clock leaf %s: %.1f ps of slew, %d of %d sinks moved to %s" \
      [$net getName] $worst [llength $far] [llength $sinks] $name]
    incr split
  }
  puts "Clock leaves split: $split"
  return $split
}

# Tree buffers above the leaves that stand far from the loads they drive
# move halfway towards them. The builder places a level's buffers at its
# topology's branch points, and one of them, clkbuf_5_19_0_core_clk, stood
# 100 um east of the six host_b leaves it drove: its stage read 68 ps at
# the tree step against about 42 ps for its level, and those leaves'
# registers came 70 ps after the top's mean, routed (run top_clean_r3).
# A buffer more than the given distance (um) from its loads' centre moves
# to the midpoint of its driver and that centre, which shares the wire
# between its input and its output, unless that point lies in a macro.
proc centre_tree_buffers {distance} {
  set block [ord::get_db_block]
  set far [ord::microns_to_dbu $distance]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} continue
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    if {!$count} continue
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    lassign [$inst getLocation] bx by
    if {abs($bx - $cx) + abs($by - $cy) <= $far} continue
    lassign [lrange [$driver getAvgXY] 1 2] dx dy
    set mx [expr {($dx + $cx) / 2}]
    set my [expr {($dy + $cy) / 2}]
    if {abs($mx - $cx) + abs($my - $cy) >= abs($bx - $cx) + abs($by - $cy) || [inside_block $mx $my]} continue
    $inst setLocation $mx $my
    $inst setPlacementStatus PLACED
    puts [format "Clock tree buffer %s moved from %.1f %.1f to %.1f %.1f, its %d loads centred at %.1f %.1f" \
      $name [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my] \
      $count [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    incr moved
  }
  puts "Clock tree buffers moved towards their loads: $moved"
  return $moved
}

# Leaf inputs over the limit (ps) get a repeater halfway from their driver.
# A leaf placed far from its parent, such as one among the host registers on
# the north edge, is fed over a long wire: clkbuf_leaf_86_core_clk read
# 133.1 ps at its input at the tree step and 189.3 ps on the global routes
# (runs top_cts_r12a, top_grt_r12c), and its registers came last. The
# repeater drives the leaf buffers that stand within 5 um of it, so that
# a leaf and its split copies move together.
proc repeat_leaf_inputs {limit} {
  set block [ord::get_db_block]
  set done {}
  set count 0
  set near [ord::microns_to_dbu 5.0]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getName] in $done} continue
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    if {$slew <= $limit} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$inst getLocation] lx ly
    lassign [lrange [$driver getAvgXY] 1 2] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $lx) + abs($y - $ly) <= $near} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set location [list [ord::dbu_to_microns [expr {($lx + $dx) / 2}]] [ord::dbu_to_microns [expr {($ly + $dy) / 2}]]]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $loads -location $location \
      -buffer_name clkbuf_leaf_input_$count -net_name clknet_leaf_input_$count
    # insert_buffer appends a number to the net name, so the new net is
    # found from the leaf's input.
    [[$inst findITerm A] getNet] setSigType CLOCK
    puts [format "Clock leaf input %s: %.1f ps of slew, %d leaf buffers on a repeater at %.1f %.1f" \
      [$inst getName] $slew [llength $loads] {*}$location]
    lappend done [$net getName]
    incr count
  }
  puts "Clock leaf inputs repeated: $count"
  return $count
}

# Balancing buffers of a chain ahead of a partition clock pin, nearest the
# pin first
proc balance_chain {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
    set inst [$driver getInst]
    if {![string match clkbalance_* [$inst getName]]} break
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Lane trees brought back under the insertion limit on the routed tree.
# The latest of a lane's partition registers and its DFI slice sets how
# many balancing buffers ahead of the partition's lane pin come out, which
# moves both by the same amount.
proc rebalance_lanes {limit} {
  for {set n 0} {$n < 4} {incr n} {
    set io_pin [get_pins u_chan$n/lane_clk_io]
    set slice [slice_registers $n]
    set below [expr {[mean_arrival $slice lane${n}_clk_io] - [latency $io_pin lane${n}_clk_io]}]
    foreach set_point {f s} {
      set clock lane${n}_clk_$set_point
      set pin u_chan$n/lane_clk_$set_point
      set at_pin [latency [get_pins $pin] $clock]
      set chan_mean [expr {$at_pin + [view_latency lane_clk_$set_point]}]
      set slice_mean [expr {$at_pin + [view_arc u_chan$n lane_clk_$set_point lane_clk_io] + $below}]
      set latest [expr {max($chan_mean, $slice_mean)}]
      set chain [balance_chain $pin]
      puts [format "Lane balance %s: partition %.1f ps, slice %.1f ps, %d balancing buffers" \
        $clock $chan_mean $slice_mean [llength $chain]]
      if {$latest <= $limit || [llength $chain] < 2} continue
      set per_buffer [expr {([latency [get_pins [lindex $chain 0]/Y] $clock]
                             - [latency [get_pins [lindex $chain end]/A] $clock]) / [llength $chain]}]
      set count [expr {min([llength $chain] - 1, int(ceil(($latest - $limit) / $per_buffer)))}]
      if {$count > 0} {
        puts [format "Lane balance %s: %d buffers removed, %.1f ps each" $clock $count $per_buffer]
        remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
      }
    }
  }
}

# The core tree brought back under the insertion limit: balancing buffers
# come out of the chain that the top's registers and the partitions share,
# which moves both by the same amount.
proc trim_core_root {limit} {
  set block [ord::get_db_block]
  set registers [core_registers]
  set pins [get_pins u_chan*/core_clk]
  set top_mean [mean_arrival $registers core_clk_f]
  set chan_latest [chan_core_latest $pins [view_latency core_clk]]
  set latest [expr {max($top_mean, $chan_latest)}]
  set last [[[[$block findInst clkbuf_0_core_clk] findITerm A] getNet] getFirstOutput]
  set chain {}
  if {$last ne "NULL" && [string match clkbalance_* [[$last getInst] getName]]} {
    set chain [concat [list [[$last getInst] getName]] [balance_chain [[$last getInst] getName]/A]]
  }
  puts [format "Core root: top registers %.1f ps, latest partition registers %.1f ps, %d shared balancing buffers" \
    $top_mean $chan_latest [llength $chain]]
  if {$latest <= $limit || [llength $chain] < 2} return
  set per_buffer [expr {([latency [get_pins [lindex $chain 0]/Y] core_clk_f]
                         - [latency [get_pins [lindex $chain end]/A] core_clk_f]) / [llength $chain]}]
  set count [expr {min([llength $chain] - 1, int(ceil(($latest - $limit) / $per_buffer)))}]
  if {$count > 0} {
    puts [format "Core root: %d shared buffers removed, %.1f ps each" $count $per_buffer]
    remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
  }
}

# Clock sinks far from their leaf
# A leaf can keep a few sinks far from the rest, such as three host
# registers 70 um from clkbuf_leaf_18_core_clk, which read 67.0 ps of slew
# at TT on the routed top (run top_route_r13). Such a sink moves to the
# nearest leaf buffer of the same clock that is less than half as far.
proc move_far_clock_sinks {limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && ![string match clkbuf_leaf_input_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend leaves [list $inst $net [lsort [lmap clock [get_property [get_pins [$inst getName]/Y] clocks] {get_name $clock}]]]
      }
    }
  }
  set moved 0
  foreach entry $leaves {
    lassign $entry inst net clocks
    lassign [$inst getLocation] lx ly
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} continue
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      set nearest ""
      set best [expr {$distance / 2}]
      foreach other $leaves {
        lassign $other other_inst other_net other_clocks
        if {$other_inst eq $inst || $other_clocks ne $clocks} continue
        lassign [$other_inst getLocation] ox oy
        set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$other_distance < $best} {
          set best $other_distance
          set nearest $other
        }
      }
      if {$nearest eq ""} continue
      $iterm disconnect
      $iterm connect [lindex $nearest 1]
      puts [format "Clock sink %s: %.1f ps of slew, %.1f um from %s, moved to %s at %.1f um" \
        [get_full_name $pin] $slew [ord::dbu_to_microns $distance] [$inst getName] \
        [[lindex $nearest 0] getName] [ord::dbu_to_microns $best]]
      incr moved
    }
  }
  puts "Clock sinks moved to a nearer leaf: $moved"
  return $moved
}

# Balance by threshold on the routed tree
# Extraction put the routed top's trees about 10% faster than the global
# routes did (core registers 686.8 ps there, 619.1 ps routed, run
# top_route_r13). The balancing buffers and the upper tree take slower
# thresholds until each branch reaches its target. A threshold swap keeps
# the cell's layout, so nothing is routed again. Each group of cells steps
# together, one flavour at a time, and a step that would pass the ceiling
# is taken back.
proc slower_master {master} {
  foreach {from to} {_SL$ _L _L$ _R} {
    if {[regsub $from $master $to slower]} {
      set cell [get_lib_cells -quiet */$slower]
      return [expr {[llength $cell] ? [get_name [lindex $cell 0]] : ""}]
    }
  }
  return ""
}

proc swap_slower {groups measure target ceiling} {
  set now [{*}$measure]
  set swapped 0
  foreach group $groups {
    while {$now < $target} {
      set masters [lmap name $group {get_property [get_cells $name] ref_name}]
      set slower [lmap master $masters {slower_master $master}]
      if {"" in $slower} break
      foreach name $group master $slower {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
      set after [{*}$measure]
      if {$after > $ceiling} {
        foreach name $group master $masters {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
        break
      }
      set now $after
      incr swapped [llength $group]
    }
    if {$now >= $target} break
  }
  return [list $now $swapped]
}

# Clock buffers of a tree below a net by level, leaf buffers left out
proc tree_levels {net} {
  set levels {}
  set nets [list $net]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} continue
        lappend level [$inst getName]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

proc core_top_mean {} {
  return [mean_arrival $::swap_registers core_clk_f]
}

proc core_chan_mean {} {
  return [expr {[mean_arrival [get_pins u_chan*/core_clk] core_clk_f] + $::swap_core_latency}]
}

# The branch nearest its own target, by how far it stands past it
proc core_later_excess {} {
  return [expr {max([core_top_mean] - $::swap_top_target, [core_chan_mean] - $::swap_trunk_target)}]
}

proc pin_arrival {pin clock} {
  sta::find_timing
  return [latency [get_pins $pin] $clock]
}

proc balance_core_by_swaps {target ceiling trunk_target trunk_ceiling} {
  set block [ord::get_db_block]
  set ::swap_registers [core_registers]
  set ::swap_core_latency [view_latency core_clk]
  puts [format "Core swap balance: top registers %.1f ps, partition registers %.1f ps" [core_top_mean] [core_chan_mean]]

  # Shared chain for the later branch, then each branch on its own
  set chains [core_chains]
  set groups [lmap name [dict get $chains shared] {list $name}]
  set ::swap_top_target $target
  set ::swap_trunk_target $trunk_target
  lassign [swap_slower $groups core_later_excess 0 [expr {min($ceiling - $target, $trunk_ceiling - $trunk_target)}]] now count
  puts [format "Core swap balance: shared chain, top registers %.1f ps, partition registers %.1f ps, %d swaps" \
    [core_top_mean] [core_chan_mean] $count]

  set groups [lmap name [dict get $chains top] {list $name}]
  set top_root [[sta::sta_to_db_pin [get_pins [lindex [dict get $chains top_loads] 0]]] getNet]
  if {[llength [dict get $chains top]]} {
    set top_root [[[$block findInst [lindex [dict get $chains top] end]] findITerm Y] getNet]
  }
  set groups [concat $groups [tree_levels $top_root]]
  lassign [swap_slower $groups core_top_mean $target $ceiling] now count
  puts [format "Core swap balance: top registers %.1f ps, %d swaps" $now $count]

  set groups [list core_trunk_root [list core_trunk_west core_trunk_east] \
    [lsort [lmap inst [$block getInsts] {expr {[string match core_trunk_pin_* [$inst getName]] ? [$inst getName] : [continue]}}]]]
  lassign [swap_slower $groups core_chan_mean $trunk_target $trunk_ceiling] now count
  puts [format "Core swap balance: partition registers %.1f ps, %d swaps" $now $count]

  # The mux's enable flops, clocked ahead of the mux on chains of their own,
  # to 25 ps under the top's registers, as at the tree step. Routed, their
  # chains of stages read 93 ps under that mean where the tree step's
  # estimate read 30 ps (run top_r15), and the shared chain's swaps above
  # do not move them.
  set ceiling [core_top_mean]
  foreach branch {f s} {
    set ::swap_enables [get_pins u_clk_mux.u_mux.enable_${branch}*/CLK]
    set ::swap_enable_clock core_clk_$branch
    set groups {}
    set net [[sta::sta_to_db_pin [lindex $::swap_enables 0]] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match clkbalance_* [$inst getName]]} break
      lappend groups [list [$inst getName]]
      set net [[$inst findITerm A] getNet]
    }
    set before [enable_mean]
    lassign [swap_slower $groups enable_mean [expr {$ceiling - 25}] $ceiling] now count
    puts [format "Core swap balance: enable flops of core_clk_%s from %.1f ps to %.1f ps (%d chain buffers), %d swaps" \
      $branch $before $now [llength $groups] $count]
  }
}

proc enable_mean {} {
  return [mean_arrival $::swap_enables $::swap_enable_clock]
}

proc lane_partition_mean {n set_point} {
  return [expr {[pin_arrival u_chan$n/lane_clk_$set_point lane${n}_clk_$set_point] + [view_latency lane_clk_$set_point]}]
}

proc lane_slice_mean {n} {
  return [slice_mean_arrival $n [slice_registers $n] lane${n}_clk_io]
}

proc lane_later_mean {n set_point} {
  set partition [lane_partition_mean $n $set_point]
  return [expr {$set_point eq "f" ? max($partition, [lane_slice_mean $n]) : $partition}]
}

# Each lane pin's chain and the buffers ahead of it, then the slice's own
# chain from the partition's lane_clk_io
proc balance_lanes_by_swaps {target ceiling} {
  set block [ord::get_db_block]
  for {set n 0} {$n < 4} {incr n} {
    foreach set_point {f s} {
      set pin u_chan$n/lane_clk_$set_point
      set cells {}
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend cells [list [$inst getName]]
        set net [[$inst findITerm A] getNet]
      }
      lassign [swap_slower $cells [list lane_later_mean $n $set_point] $target $ceiling] now count
      puts [format "Lane swap balance: %s, partition %.1f ps, %d swaps" $pin [lane_partition_mean $n $set_point] $count]
    }
    set io_net [[sta::sta_to_db_pin [get_pins u_chan$n/lane_clk_io]] getNet]
    set root ""
    foreach iterm [$io_net getITerms] {
      if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
      }
    }
    set groups [lmap name [lindex [follow_chain $root] 0] {list $name}]
    lassign [swap_slower $groups [list lane_slice_mean $n] $target $ceiling] now count
    puts [format "Lane swap balance: slice %d at %.1f ps, %d swaps" $n $now $count]
  }
}

# Scan clock to the partitions, by threshold
# In shift the top's registers take scan_clk through the core tree, while
# each partition's lane registers take it through the scan trunk and the
# partition's own tree. Port budgets in shift count from scan_clk's mean,
# so the trunk and drop buffers take slower thresholds until the
# partitions' lane registers reach the top's registers' mean plus an
# offset (ps), within a window above it. The partitions' trees scale from
# SS to FF by about 0.65 and the core tree by about 0.76, so the pass at
# FF is the one that binds (run top_clean_r3: 80 ps apart at FF routed,
# 9 ps at SS). The partition's view of the session's corner gives its
# latency. In F and S scan_clk stands still, so this moves nothing there.
proc scan_pin_arrival {pin} {
  sta::find_timing
  return [latency [get_pins $pin] scan_clk $::scan_corner]
}

proc scan_partition_arrival {ceiling} {
  # With a hold floor (ps), a step that leaves hold into the partitions'
  # pins under it counts as past the ceiling and is taken back: the later
  # scan clock at a partition's pins costs hold on the paths into them,
  # and at FF on run top_r15 it left the DFI slices' paths into partition
  # 0's lane_rddata pins 32.8 ps short, past what swaps could mend.
  if {$::scan_hold_floor ne ""} {
    set path [lindex [find_timing_paths -path_delay min -to $::scan_hold_pins] 0]
    if {$path ne "" && [get_property $path slack] < $::scan_hold_floor} {
      return 1e9
    }
  }
  set latency [view_latency scan_clk $::scan_corner]
  set arrivals [lmap pin [get_pins u_chan*/scan_clk] {expr {[scan_pin_arrival [get_full_name $pin]] + $latency}}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  return [expr {$latest > $ceiling ? $latest : [tcl::mathfunc::min {*}$arrivals]}]
}

proc balance_scan_by_swaps {offset window {corner slow} {hold_floor ""}} {
  set ::scan_corner $corner
  set ::scan_hold_floor ""
  set ::scan_hold_pins [get_pins -of_objects [get_cells u_chan*] -filter "direction == input"]
  set registers {}
  foreach pin [all_registers -clock_pins -clock scan_clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "bod_chan"} {
      lappend registers $pin
    }
  }
  set top [mean_arrival $registers scan_clk $corner]
  set target [expr {$top + $offset}]
  set ceiling [expr {$target + $window}]
  set order [lsort -real -index 1 [lmap pin [get_pins u_chan*/scan_clk] {list [get_full_name $pin] [scan_pin_arrival [get_full_name $pin]]}]]
  set groups {}
  foreach entry $order {
    set net [[sta::sta_to_db_pin [get_pins [lindex $entry 0]]] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      if {[list [$inst getName]] ni $groups} {
        lappend groups [list [$inst getName]]
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  puts [format "Scan swap balance at %s: top registers %.1f ps, partitions' lane registers from %.1f ps, %d buffers" \
    $corner $top [scan_partition_arrival 1e9] [llength $groups]]
  set ::scan_hold_floor $hold_floor
  lassign [swap_slower $groups [list scan_partition_arrival $ceiling] $target $ceiling] now count
  set ::scan_hold_floor ""
  set latency [view_latency scan_clk $corner]
  set arrivals [lmap pin [get_pins u_chan*/scan_clk] {expr {[scan_pin_arrival [get_full_name $pin]] + $latency}}]
  puts [format "Scan swap balance at %s: partitions' lane registers %s ps, %d swaps" \
    $corner [join [lmap arrival $arrivals {format %.1f $arrival}] " "] $count]
}
