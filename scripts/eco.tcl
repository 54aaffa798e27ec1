# Timing ECO on the routed database, one corner a pass
#
# Each pass loads one corner (ECO_CORNER), as sign-off times them: with both
# loaded, the port budgets' reference pins and the generated clocks' latency
# mix the corners. It repairs what ECO_REPAIR names (design for slew and
# load, setup, hold) on
# extracted parasitics, places only the new and resized cells, reroutes only
# the nets whose pins changed or moved, and fills again. ECO_HOLD_MARGIN
# (ps) is the hold margin: flat timing reads hold inside a partition a few
# ps worse than the partition alone. With ECO_ROUTE=0 a pass stops after
# placement and leaves the touched nets without wires; the next pass routes
# them with its own, so that two corners cost one detailed routing.

# The design is loaded without the flow's written constraints, whose port
# budgets name the reference pins that both corners gave. Reading the
# constraints again over them crashed the timer.
set ::env(CORNERS) $::env(ECO_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
set no_constraints 5_4_eco_none.sdc
close [open $::env(RESULTS_DIR)/$no_constraints w]
load_design $::env(ECO_INPUT) $no_constraints
set block [ord::get_db_block]

# A net named like an instance makes a SPEF ambiguous to its readers, so
# such nets take a suffix before extraction.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    set n 0
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      set new ${name}_net[incr n]
    }
    $net rename $new
    incr renamed
  }
}
puts "ECO nets renamed apart from instances: $renamed"

# Extraction rewrites the routed wires in a form that the detailed router
# then misreads (300,000 violations in its first iteration on an unedited
# top), so a database is extracted only in a session of its own
# (ECO_EXTRACT_ONLY=1) or after it has been written.
proc eco_parasitics {name {read 1}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  if {$read} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}
if {[env_var_equals ECO_EXTRACT_ONLY 1]} {
  eco_parasitics 5_4_eco_$::env(ECO_CORNER)_before 0
  exit 0
}

proc eco_worst {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  return $worst
}

proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [eco_worst max $corner] [eco_worst min $corner]]
  }
}

# The port budgets count from the mean clock arrival of this corner alone,
# so the constraints are read again on the extracted parasitics.
set spef $::env(RESULTS_DIR)/5_4_eco_$::env(ECO_CORNER)_before.spef
if {![file exists $spef]} {
  error "no parasitics of $::env(ECO_INPUT): run this pass with ECO_EXTRACT_ONLY=1 first"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# ECO_SDC names one mode's constraints in place of the flow's. In shift the
# port budgets count from scan_clk's mean, which the flow's constraints do
# not give.
set ::clock_tree_built 1
if {[info exists ::env(ECO_SDC)]} {
  source $::env(ECO_SDC)
} else {
  source $::env(FLOW_SDC_FILE)
}
set_propagated_clock [all_clocks]
eco_slack before

# Threshold swaps alone (ECO_MOVES=swap)
# The flavours of a cell share its layout, so a swap needs no placement and
# no routing. Each pass of the ECO's detailed routing took 36 minutes on the
# whole partition (run chan_eco_r10), which a few picoseconds do not
# justify. Setup misses take the next faster threshold on the cells of the
# worst path, and hold misses the next slower one on the endpoint's driver,
# each kept only where the other check still holds.
proc eco_swap_master {master direction} {
  if {$direction eq "faster"} {
    set map {_R$ _L _L$ _SL}
  } else {
    set map {_SL$ _L _L$ _R}
  }
  foreach {from to} $map {
    if {[regsub $from $master $to swapped]} {
      set cell [get_lib_cells -quiet */$swapped]
      if {[llength $cell]} {
        return [lindex $cell 0]
      }
      return ""
    }
  }
  return ""
}

proc eco_endpoint_slack {endpoint delay} {
  set path [lindex [find_timing_paths -path_delay $delay -to $endpoint] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

proc eco_through_slack {pin delay} {
  set path [lindex [find_timing_paths -path_delay $delay -through $pin] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

proc eco_clock_cell {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Setup is swapped up to ECO_SETUP_MARGIN (ps), since sign-off's own
# extraction read up to 5 ps less slack than the ECO's (run chan_clean_r3).
proc eco_swap_setup {margin} {
  set swapped 0
  set target [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
  for {set round 0} {$round < 8} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 500 -endpoint_path_count 1] {
      lappend misses [get_full_name [get_property $path endpoint]]
    }
    if {![llength $misses]} break
    set progress 0
    foreach name $misses {
      set endpoint [get_pins -quiet $name]
      set at_port [expr {![llength $endpoint]}]
      if {$at_port} {
        set endpoint [get_ports $name]
      }
      set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
      if {$path eq "" || [get_property $path slack] >= $target} continue
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_hierarchical] || [eco_clock_cell $cell]} continue
        lappend cells [list $cell $pin]
      }
      if {[llength [get_pins -quiet $name]]} {
        set capture [get_cells -of_objects $endpoint]
        set outputs [get_pins -quiet -of_objects $capture -filter "direction == output"]
        if {[llength $outputs] == 1 && ![eco_clock_cell $capture]} {
          lappend cells [list $capture $outputs]
        }
      }
      foreach entry [lreverse $cells] {
        lassign $entry cell pin
        if {[info exists ::eco_swap_fixed([string map {\\ {}} [get_full_name $cell]])]} continue
        set master [get_property $cell ref_name]
        set faster [eco_swap_master $master faster]
        if {$faster eq ""} continue
        set before [eco_endpoint_slack $endpoint max]
        set hold_before [expr {min([eco_through_slack $pin min], [eco_endpoint_slack $endpoint min])}]
        replace_cell $cell $faster
        set after [eco_endpoint_slack $endpoint max]
        set hold_after [expr {min([eco_through_slack $pin min], [eco_endpoint_slack $endpoint min])}]
        if {$after <= $before || ($hold_after < $margin && $hold_after < $hold_before)} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          continue
        }
        incr swapped
        incr progress
        if {$after >= $target} break
      }
    }
    if {!$progress} break
  }
  puts "ECO setup swaps: $swapped"
}

proc eco_swap_hold {margin} {
  set swapped 0
  for {set round 0} {$round < 4} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      lappend misses [get_full_name [get_property $path endpoint]]
    }
    if {![llength $misses]} break
    set progress 0
    foreach name $misses {
      set endpoint [get_pins -quiet $name]
      set at_port [expr {![llength $endpoint]}]
      if {$at_port} {
        set endpoint [get_ports $name]
      }
      # The endpoint's driver first, then the launching register, whose
      # clock-to-output grows by about 6 ps at FF from LVT to RVT, then the
      # capturing register, whose hold time falls by about 4 ps
      # A port's net carries the port's name.
      set net [expr {$at_port ? [get_nets -quiet $name] : [get_nets -of_objects $endpoint]}]
      if {![llength $net]} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
      set candidates [list $driver]
      set start [get_property $path startpoint]
      if {![get_property $start is_port]} {
        set launch [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "direction == output"]
        if {[llength $launch] == 1 && [get_full_name $launch] ne [get_full_name $driver]} {
          lappend candidates $launch
        }
      }
      if {!$at_port} {
        set capture [get_cells -of_objects $endpoint]
        set outputs [get_pins -quiet -of_objects $capture -filter "direction == output"]
        if {[llength $outputs] == 1 && [get_property $capture is_hierarchical] == 0
            && [get_full_name $outputs] ni [lmap pin $candidates {get_full_name $pin}]} {
          lappend candidates $outputs
        }
      }
      # With ECO_HOLD_PATH=1 the other cells of the path follow the driver,
      # from the endpoint back: a host input's path starts at a port and
      # ends behind a buffer that is already RVT, so that neither its driver
      # nor a launching register can be swapped, while its delay cells
      # upstream can (run top_r15: 2 host inputs left 0.8 ps short).
      if {[env_var_equals ECO_HOLD_PATH 1]} {
        set named [lmap pin $candidates {get_full_name $pin}]
        set upstream {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
          if {[get_full_name $pin] in $named} continue
          if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
          lappend upstream $pin
        }
        set candidates [linsert $candidates 1 {*}[lreverse $upstream]]
      }
      foreach pin $candidates {
        set cell [get_cells -of_objects $pin]
        if {[eco_clock_cell $cell] || [info exists ::eco_swap_fixed([string map {\\ {}} [get_full_name $cell]])]} continue
        set master [get_property $cell ref_name]
        set slower [eco_swap_master $master slower]
        if {$slower eq ""} continue
        set before [eco_endpoint_slack $endpoint min]
        replace_cell $cell $slower
        set hold [eco_endpoint_slack $endpoint min]
        set setup [expr {min([eco_through_slack $pin max], [eco_endpoint_slack $endpoint max])}]
        set others [eco_through_slack $pin min]
        if {$setup < 0 || $hold <= $before || ($others < $margin && $others < min($before, $hold))} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          continue
        }
        incr swapped
        incr progress
        if {$hold >= $margin} break
      }
    }
    if {!$progress} break
  }
  puts "ECO hold swaps: $swapped"
}

# Nets over the slew limit take a faster threshold on their driver, whose
# stronger output mends a few picoseconds of slew on a long net
proc eco_swap_slew {margin} {
  set swapped 0
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {![llength $pin]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    while {[set faster [eco_swap_master [get_property $cell ref_name] faster]] ne ""} {
      set before [get_property $pin slew_max]
      set current [get_property $cell ref_name]
      replace_cell $cell $faster
      sta::find_timing
      if {[get_property $pin slew_max] >= $before || [eco_through_slack $driver min] < $margin} {
        replace_cell $cell [lindex [get_lib_cells */$current] 0]
        break
      }
      incr swapped
    }
    puts [format "ECO slew %s: %.1f ps, driver %s %s to %s" $name [get_property $pin slew_max] \
      [get_full_name $cell] $master [get_property $cell ref_name]]
  }
  puts "ECO slew swaps: $swapped"
}

# Cells that earlier passes swapped are left as they are (ECO_SWAP_FIXED,
# files that list instance names).
if {[env_var_equals ECO_MOVES swap]} {
  array set ::eco_swap_fixed {}
  if {[info exists ::env(ECO_SWAP_FIXED)]} {
    foreach path $::env(ECO_SWAP_FIXED) {
      set file [open $path]
      foreach name [split [string trim [read $file]] \n] {
        set ::eco_swap_fixed([string map {\\ {}} $name]) 1
      }
      close $file
    }
  }
  array set master_before_swap {}
  foreach inst [$block getInsts] {
    set master_before_swap([$inst getName]) [[$inst getMaster] getName]
  }

  # Clock trees to their targets at this corner (ECO_CORE_TARGET and
  # ECO_LANE_TARGET, ps), each with a ceiling 7 ps above, and with
  # ECO_SCAN_BALANCE=1 the partitions' scan clock in shift to the top's
  # registers, less 20 ps
  if {"clock" in $::env(ECO_REPAIR)} {
    source $::env(PROJECT_DIR)/scripts/clock_balance.tcl
    set ::balance_parasitics ""
    set trunk_target [expr {[info exists ::env(ECO_TRUNK_TARGET)] ? $::env(ECO_TRUNK_TARGET) : $::env(ECO_CORE_TARGET)}]
    balance_core_by_swaps $::env(ECO_CORE_TARGET) [expr {$::env(ECO_CORE_TARGET) + 7}] \
      $trunk_target [expr {$trunk_target + 7}]
    balance_lanes_by_swaps $::env(ECO_LANE_TARGET) [expr {$::env(ECO_LANE_TARGET) + 7}]
    if {[env_var_equals ECO_SCAN_BALANCE 1]} {
      balance_scan_by_swaps -20 20 $::env(ECO_CORNER)
    }
  }
  # With ECO_SCAN_OFFSET (ps) the partitions' scan clock in shift is
  # brought to the top's registers' mean plus that offset at this corner,
  # within 10 ps above it, as far as hold into the partitions' pins stays
  # over the hold margin: the shift pass at FF, where the partitions'
  # trees, which scale less from SS to FF than the core tree, leave their
  # registers early (scripts/clock_balance.tcl)
  if {[info exists ::env(ECO_SCAN_OFFSET)]} {
    source $::env(PROJECT_DIR)/scripts/clock_balance.tcl
    set ::balance_parasitics ""
    balance_scan_by_swaps $::env(ECO_SCAN_OFFSET) 10 $::env(ECO_CORNER) $::env(ECO_HOLD_MARGIN)
  }
  # ECO_SLEW_LIMIT (ps) holds slew under the library's limit by a margin,
  # since sign-off's extraction read a few nets up to 7 ps over it where the
  # ECO's read them under (run chan_clean_r3)
  if {"slew" in $::env(ECO_REPAIR)} {
    if {[info exists ::env(ECO_SLEW_LIMIT)]} {
      set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
    }
    eco_swap_slew $::env(ECO_HOLD_MARGIN)
  }
  if {"setup" in $::env(ECO_REPAIR)} {
    eco_swap_setup $::env(ECO_HOLD_MARGIN)
  }
  if {"hold" in $::env(ECO_REPAIR)} {
    eco_swap_hold $::env(ECO_HOLD_MARGIN)
  }
  eco_slack "after swaps"
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] eq "output"} {
          lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
      }
      puts [format "ECO left %s %.1f ps at %s through %s" $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [join $cells " "]]
    }
  }
  set swaps [open $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_swaps.txt w]
  set swapped_cells 0
  foreach inst [$block getInsts] {
    if {$master_before_swap([$inst getName]) ne [[$inst getMaster] getName]} {
      puts $swaps [$inst getName]
      incr swapped_cells
    }
  }
  close $swaps
  puts "ECO cells swapped: $swapped_cells"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit 0
}

# What the design holds before the edits
array set master_before {}
array set location_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set location_before($name) [$inst getLocation]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set pins_before([$net getName]) [lsort $pins]
}

# Hold delay on the port paths (ECO_PORT_HOLD_VT=SL or L): the delay cells
# between the host inputs and their registers and between the registers and
# every output take that threshold, whose delay at SS is a smaller multiple
# of its delay at FF than the slowest one's (HB4xp67 at 20 ps slew and
# 0.7 fF: 1.9 times in RVT, 1.7 in LVT, 1.6 in SLVT). Hold repair picks the
# slowest threshold's delay cells whatever the libraries and dont-use say
# (run top_eco_r13e), so each round swaps its new cells there and repairs
# the hold that the swap gave up, ECO_PORT_HOLD_ROUNDS times; the cells of
# the last repair keep their threshold and are counted. No delay cell may
# drive an output: at the port's load an RVT one took 209 ps at SS for its
# 12.4 fF (run top_route_r13f, host_b_credit[5]). Each net into an output
# port is therefore kept from hold repair, and an output that a delay cell
# drives first takes a buffer (ECO_PORT_BUFFER) in front of the port.
proc eco_port_output_nets {block} {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc eco_port_path_cells {} {
  set cells [get_fanout -from [get_ports {host_?_cmd* host_?_wr_data*}] -flat -only_cells]
  lappend cells {*}[get_fanin -to [all_outputs] -flat -only_cells]
  return $cells
}

proc eco_port_hold {hold_repair vt rounds buffer} {
  set block [ord::get_db_block]
  set buffer_cell [lindex [get_lib_cells */$buffer] 0]
  if {$buffer_cell eq ""} {
    error "ECO_PORT_BUFFER: no library cell $buffer"
  }
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    set buffered 0
    foreach net [eco_port_output_nets $block] {
      set driver [eco_port_driver $net]
      if {$driver ne "NULL" && [string match HB* [[$driver getMaster] getName]]} {
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name eco_port_buffer
        incr buffered
      }
    }
    set nets 0
    foreach net [eco_port_output_nets $block] {
      $net setDoNotTouch 1
      incr nets
    }
    set swapped 0
    set slowest 0
    foreach cell [eco_port_path_cells] {
      set master [get_property $cell ref_name]
      if {![regsub {^(HB.*)_R$} $master "\\1_$vt" faster]} continue
      if {$round > $rounds} {
        incr slowest
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$faster] 0]
      incr swapped
    }
    puts "ECO port hold round $round: $buffered port buffers, $nets output nets kept from repair, $swapped delay cells to _$vt, $slowest left in RVT"
    if {$round > $rounds} break
    {*}$hold_repair
  }
  foreach net [eco_port_output_nets $block] {
    $net setDoNotTouch 0
  }
}

set route [expr {![env_var_equals ECO_ROUTE 0]}]
remove_fillers
if {$route} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  # Nets that an earlier pass left without wires are routed in this one: a
  # pin taken off and put back marks each for the incremental router.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || [llength $iterms] + [llength [$net getBTerms]] < 2} continue
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    incr unrouted
  }
  puts "ECO nets without wires from an earlier pass: $unrouted"
}

# Core branches balanced again on the routed tree, and clock leaves split
# where their slowest sink's slew is over ECO_CLOCK_SLEW (ps)
if {[env_var_equals ECO_CORE_BALANCE 1] || [info exists ::env(ECO_CLOCK_SLEW)]
    || [info exists ::env(ECO_LANE_LIMIT)] || [info exists ::env(ECO_CORE_LIMIT)]
    || [info exists ::env(ECO_CLOCK_FAR)]} {
  source $::env(PROJECT_DIR)/scripts/clock_balance.tcl
  set ::balance_parasitics ""
  set ::balance_stage eco_
}
if {[env_var_equals ECO_CORE_BALANCE 1]} {
  rebalance_core $::env(ECO_CORE_TARGET) $::env(ECO_CORE_TARGET)
}
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  split_clock_leaves $::env(ECO_CLOCK_SLEW)
}
# Clock sinks over ECO_CLOCK_FAR (ps) of slew move to a nearer leaf
if {[info exists ::env(ECO_CLOCK_FAR)]} {
  move_far_clock_sinks $::env(ECO_CLOCK_FAR)
}
# Core and lane trees under ECO_CORE_LIMIT and ECO_LANE_LIMIT (ps) of
# insertion
if {[info exists ::env(ECO_CORE_LIMIT)]} {
  trim_core_root $::env(ECO_CORE_LIMIT)
}
if {[info exists ::env(ECO_LANE_LIMIT)]} {
  rebalance_lanes $::env(ECO_LANE_LIMIT)
}

if {"design" in $::env(ECO_REPAIR)} {
  repair_design
}
if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing_helper -setup
}
if {"hold" in $::env(ECO_REPAIR)} {
  # ECO_HOLD_LIBRARIES names the libraries whose cells hold repair may use
  # (dont-use alone did not keep it from RVT delay cells, run top_eco_r13e),
  # and ECO_HOLD_BUFFER_PERCENT caps the buffers it adds (percent of the
  # cells).
  set hold_percent [expr {[info exists ::env(ECO_HOLD_BUFFER_PERCENT)] ? $::env(ECO_HOLD_BUFFER_PERCENT) : 5}]
  set hold_args {}
  if {[info exists ::env(ECO_HOLD_LIBRARIES)]} {
    set hold_libraries [get_libs -quiet $::env(ECO_HOLD_LIBRARIES)]
    if {![llength $hold_libraries]} {
      error "ECO_HOLD_LIBRARIES: no library matches $::env(ECO_HOLD_LIBRARIES)"
    }
    puts "ECO hold repair libraries: [llength $hold_libraries] matching $::env(ECO_HOLD_LIBRARIES)"
    lappend hold_args -libraries $hold_libraries
  }
  unset_dont_use [get_lib_cells HB*]
  set hold_repair [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $hold_percent \
                     {*}$hold_args -verbose]
  if {[info exists ::env(ECO_PORT_HOLD_VT)]} {
    eco_port_hold $hold_repair $::env(ECO_PORT_HOLD_VT) $::env(ECO_PORT_HOLD_ROUNDS) $::env(ECO_PORT_BUFFER)
  } else {
    {*}$hold_repair
  }
  set_dont_use [get_lib_cells HB*]

  # Hold misses that no buffer mends, since their setup share leaves no
  # room for one, take the next slower threshold on the endpoint's driver
  # where setup still holds.
  set swapped 0
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach miss $misses {
    lassign $miss name before
    set endpoint [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regsub {_SL$} $master _L slower] && ![regsub {_L$} $master _R slower]} continue
    set library_cell [get_lib_cells -quiet */$slower]
    if {[llength $library_cell] == 0} continue
    replace_cell $cell [lindex $library_cell 0]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -through $driver] 0] slack]
    if {$setup < 0 || $hold <= $before} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    } else {
      puts [format "ECO hold swap %s %s to %s: hold %.1f ps, setup %.1f ps" \
        [get_full_name $cell] $master $slower $hold $setup]
      incr swapped
    }
  }
  puts "ECO hold swaps: $swapped"
}

# Only new and resized cells move: the rest are locked around legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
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

# Wires of nets whose pins changed, or whose cells changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    lappend pins $inst_name/[[$iterm getMTerm] getName]
    if {![info exists master_before($inst_name)] || $master_before($inst_name) ne [[$inst getMaster] getName]
        || $location_before($inst_name) ne [$inst getLocation]} {
      set moved 1
    }
  }
  if {$moved || ![info exists pins_before($name)] || $pins_before($name) ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
# Nets named by ECO_REROUTE_PINS are routed again too: the router stopped
# on their pins, untouched, with no access point (DRT-1231).
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach name [split $::env(ECO_REROUTE_PINS)] {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO_REROUTE_PINS: no instance $inst_name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO nets to route again: $touched"

if {!$route} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  eco_parasitics 5_4_eco_$::env(ECO_CORNER)_placed
  eco_slack "placed, touched nets unwired"
  exit 0
}

# With ECO_REROUTE_ALL=1 every net is routed again, so its global routes are
# made again too, with the flow's congestion iterations: 2,300 hold buffers
# beside the north edge's ports left the incremental global routing over
# capacity there (run top_eco_r13e).
if {[env_var_equals ECO_REROUTE_ALL 1]} {
  global_route -end_incremental -allow_congestion
  set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30 -verbose"}]
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_CORNER)_congestion.rpt {*}$grt_args
} else {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_CORNER)_congestion.rpt
}

# The detailed router keeps a net's wires and skips it in its first
# iterations only if it has no guides: with guides, track assignment laid
# new wires over the old ones on every net. Kept wires beside new ones
# still left the router at 525 to 565 violations after two iterations for
# eight edited nets (run top_route_r13), so with ECO_REROUTE_ALL=1 every
# signal net is routed again from its guides, as in the flow's own
# detailed routing.
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[env_var_equals ECO_REROUTE_ALL 1]} {
    odb::dbWire_destroy [$net getWire]
  } else {
    $net clearGuides
    incr kept
  }
}
puts "ECO nets that keep their wires: $kept"

# Detailed routing with the flow's own settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_CORNER)_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
eco_parasitics 5_4_eco_$::env(ECO_CORNER)_after
eco_slack after
