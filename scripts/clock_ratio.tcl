# Clock insertion of the top's trees at one corner (CLOCK_RATIO_CORNER)
#
# Mean arrival, midway between early and late, at the top's registers, at
# the registers behind the host and DFI ports, and at the partitions'
# registers (their pin plus the view's mean clock tree latency at this
# corner). scripts/clock_ratio.py puts the corners side by side.

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(CLOCK_RATIO_CORNER)
set stage $::env(CLOCK_RATIO_STAGE)
set ::env(CORNERS) $corner
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_RATIO_SDC)
set_propagated_clock [all_clocks]
sta::find_timing

# Mean of the view's shortest and longest clock tree paths of a pin
proc view_latency {pin} {
  set file [open $::env(CHAN_VIEWS)/bod_chan_$::env(CLOCK_RATIO_CORNER).lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
      puts "FAIL clock_ratio no $kind for $pin in the partition's view"
      exit 1
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set clocks [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $clocks $clock]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $clocks $clock]] 0] * 1e12}]
}

proc mean {pins clock {offset 0.0}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [arrival $pin $clock]
    if {$value ne ""} {
      set sum [expr {$sum + $value + $offset}]
      incr count
    }
  }
  if {!$count} {
    return [list "" 0]
  }
  return [list [expr {$sum / $count}] $count]
}

proc report_tree {name clock pins {offset 0.0}} {
  lassign [mean $pins $clock $offset] value count
  if {$value eq ""} {
    puts "CLOCK_RATIO $name $clock - 0"
  } else {
    puts [format "CLOCK_RATIO %s %s %.1f %d" $name $clock $value $count]
  }
}

proc top_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {bod_chan fakeregfile_128x64}} {
      lappend pins $pin
    }
  }
  return $pins
}

proc port_registers {ports} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set pins {}
  foreach cell [get_fanin -to [get_ports $ports -filter "direction==output"] -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $clock_pins $name]} {
      lappend pins [dict get $clock_pins $name]
    }
  }
  return $pins
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock {core_clk_f core_clk_s scan_clk} {
  if {$clock ni $clocks} continue
  report_tree top $clock [top_registers $clock]
  report_tree host_outputs $clock [port_registers host_*]
  report_tree partition_core $clock [get_pins u_chan*/core_clk] [view_latency core_clk]
}
if {"scan_clk" in $clocks} {
  report_tree partition_scan scan_clk [get_pins u_chan*/scan_clk] [view_latency scan_clk]
}
foreach n {0 1 2 3} {
  foreach set_point {f s} {
    set clock lane${n}_clk_$set_point
    if {$clock ni $clocks} continue
    report_tree partition_lane$n $clock [get_pins u_chan$n/lane_clk_$set_point] [view_latency lane_clk_$set_point]
  }
  set clock lane${n}_clk_io
  if {$clock in $clocks} {
    report_tree slice$n $clock [top_registers $clock]
    report_tree dfi${n}_outputs $clock [port_registers dfi${n}_*]
  }
}
puts "CLOCK_RATIO done"
