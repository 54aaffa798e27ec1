# bod_top read flat with its four bod_chan copies, at one corner

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set trial [expr {$::env(FLAT_TRIAL) eq "1"}]
set ideal [expr {$::env(FLAT_IDEAL) eq "1"}]
set failures 0
file mkdir $reports

proc fail {item text} {
  global failures
  incr failures
  puts "FAIL $item $text"
}

# OpenSTA only warns where a name, a cell or a SPEF node is not found, and
# carries on with less than was asked for. Such steps run here, with their
# messages caught and every warning counted as a failure.
proc checked {item script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$code} {
    fail $item "stopped: $message"
  } elseif {$warnings} {
    regexp -line {^(Warning|Error).*$} $text first
    fail $item "$warnings warnings, first: $first"
  }
  return [expr {!$code && !$warnings}]
}

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHAN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![checked link {link_design bod_top}]} {
  exit 1
}

set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == bod_chan" *] {get_full_name $cell}]]
if {$partitions ne {u_chan0 u_chan1 u_chan2 u_chan3}} {
  fail link "partitions found: [list $partitions], where u_chan0 to u_chan3 were expected"
  exit 1
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical]} {
    fail link "$partition is not read as a netlist"
    exit 1
  }
}
puts "flat design: [sta::network_leaf_instance_count] cells, partitions $partitions"

# Parasitics, the partition's once for each copy
if {$trial} {
  puts "TRIAL without parasitics[expr {$ideal ? " and with ideal clocks" : ""}]: no figure of this session is a result"
} else {
  checked parasitics {read_spef $::env(FLAT_TOP_SPEF)}
  foreach partition $partitions {
    checked parasitics {read_spef -path $partition $::env(FLAT_CHAN_SPEF)}
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open $reports/annotation.rpt w]
  puts -nonewline $file $annotation
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail parasitics "no annotation report"
    set unannotated -
  } else {
    # A driver whose net has no load (a tree's dummy load cell, a dangling
    # leaf) has no parasitics to annotate, so it is counted apart.
    set dangling 0
    set listed [string range $annotation [string first "unannotated drivers" $annotation] end]
    foreach name [lrange [split $listed "\n"] 1 end] {
      set name [string trim $name]
      if {$name eq "" || [string match "Found *" $name]} break
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr dangling
      }
    }
    set unannotated [expr {$unannotated - $dangling}]
    puts "parasitics: $unannotated drivers unannotated, $partial partially, $dangling more without a load"
    if {$unannotated + $partial > 0} {
      fail parasitics "$unannotated drivers unannotated and $partial partially, listed in $reports/annotation.rpt"
      set unannotated [expr {$unannotated + $partial}]
    }
  }
}

# The top's mode SDCs are written for the partition's abstract. Where they
# cut the arcs from a partition's clock inputs or set the sense of its
# lane_clk_io, the flat netlist has the partition's own clock mux instead,
# and the mode's case analysis on it does the same work. Exactly those
# commands are left out here, each register is later held to exactly one
# clock to show it, and any other command on a partition stops the SDC.
set hierarchy_notes {}
rename ::sta::set_disable_timing ::sta::set_disable_timing_as_read
proc ::sta::set_disable_timing {args} {
  global hierarchy_notes
  if {[catch {get_cells -quiet [lindex $args end]} cells] || ![llength $cells]} {
    return [::sta::set_disable_timing_as_read {*}$args]
  }
  set leaves {}
  foreach cell $cells {
    if {![get_property $cell is_hierarchical]} {
      lappend leaves $cell
      continue
    }
    set options [lrange $args 0 end-1]
    if {[llength $options] != 2 || [lindex $options 0] ne "-from"
        || [lindex $options 1] ni {lane_clk_f lane_clk_s scan_clk}} {
      error "set_disable_timing $options on the partition [get_full_name $cell] has no flat equivalent"
    }
    lappend hierarchy_notes "set_disable_timing $options [get_full_name $cell]"
  }
  if {[llength $leaves]} {
    ::sta::set_disable_timing_as_read {*}[lrange $args 0 end-1] $leaves
  }
}
catch {rename ::set_disable_timing {}}
interp alias {} ::set_disable_timing {} ::sta::set_disable_timing

rename ::sta::set_sense ::sta::set_sense_as_read
proc ::sta::set_sense {args} {
  global hierarchy_notes
  if {[catch {get_pins -quiet [lindex $args end]} pins] || ![llength $pins]
      || 0 in [lmap pin $pins {get_property $pin is_hierarchical}]} {
    return [::sta::set_sense_as_read {*}$args]
  }
  foreach pin $pins {
    if {![string match u_chan*/lane_clk_io [get_full_name $pin]]} {
      error "set_sense on the partition pin [get_full_name $pin] has no flat equivalent"
    }
  }
  lappend hierarchy_notes "set_sense [lrange $args 0 end-1] [lmap pin $pins {get_full_name $pin}]"
}
catch {rename ::set_sense {}}
interp alias {} ::set_sense {} ::sta::set_sense

proc report_hierarchy_notes {} {
  global hierarchy_notes
  foreach note $hierarchy_notes {
    puts "left to the flat netlist: $note"
  }
}

# Every register must see exactly one clock in each mode, since every
# domain's mux is held by case analysis.
proc check_one_clock {} {
  set unclocked {}
  set several {}
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    switch [llength $clocks] {
      0 {lappend unclocked [get_full_name $pin]}
      1 {}
      default {lappend several "[get_full_name $pin] ([join [lsort $clocks] {, }])"}
    }
  }
  foreach {list text} [list $unclocked "without a clock" $several "with several clocks"] {
    if {[llength $list]} {
      fail clocks "[llength $list] registers $text, first [lindex $list 0]"
    }
  }
}

# Parasitics and clocks as the summary line gives them
proc session_kind {} {
  global trial ideal unannotated
  if {!$trial} {
    return "$unannotated drivers unannotated"
  }
  return [expr {$ideal ? "no parasitics, ideal clocks" : "no parasitics"}]
}

# The worst paths, one for each endpoint, with the clock paths in full
proc write_paths {file count args} {
  set options {-format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  set ends [lrange [find_timing_paths {*}$args -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]]
  sta::redirect_file_begin $file
  sta::report_path_ends $ends
  sta::redirect_file_end
}
