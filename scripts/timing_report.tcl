# Timing of one saved stage (TIMING_STAGE) in one mode (TIMING_SDC)

source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(TIMING_STAGE)
set tree_built [expr {![string match {[123]_*} $stage]}]

# Setup at the slow corner before the tree, hold at both corners after it.
# A generated clock's latency mixes the corners loaded in one session (the
# top's lane_clk_io clocks take their slow latency at the fast corner too),
# so TIMING_CORNER judges one corner alone, as sign-off does.
set corners [expr {$tree_built ? "slow fast" : "slow"}]
if {[env_var_or_empty TIMING_CORNER] ne ""} {
  set corners $::env(TIMING_CORNER)
}
set ::env(CORNERS) $corners
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics extracted after routing, from the global routes before it,
# else from placement. The global routes are the guides kept in the
# database. Guides read back from route.guide lack their vias (GRT-0008),
# and the estimate then gives the nets no wire capacitance.
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set parasitics extracted
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}
# The port budgets name the register nearest the mean arrival when the
# constraints are read, so they are read on these parasitics: read before
# them, at the global route of run chan_r12 they named a register 78 ps
# after the mean and read -65 ps of input setup that was not there.

# Port delays follow the mean clock arrival once the tree is built.
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set mode [file rootname [file tail $::env(TIMING_SDC)]]
set suffix [expr {[llength $corners] == 1 && $tree_built ? "_$corners" : ""}]
set report $::env(REPORTS_DIR)/timing_${stage}_$mode$suffix.rpt
set paths $::env(REPORTS_DIR)/timing_${stage}_$mode$suffix.paths

# Ports left out of the figures, such as a clock output before its tree
set skipped [env_var_or_empty TIMING_SKIP_PORTS]
set outputs [lmap port [all_outputs] {expr {[get_name $port] in $skipped ? [continue] : $port}}]

# Pins of hardened partitions are counted apart, since a partition's
# abstract from before its tree carries a made-up insertion delay.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    lappend partitions [$inst getName]
  }
}
set registers {}
set partition_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_name [get_cells -of_objects $pin]] in $partitions} {
    lappend partition_pins $pin
  } else {
    lappend registers $pin
  }
}
set clock_pins [all_registers -clock_pins]
set inputs [all_inputs]

# Worst slack, total negative slack and failing endpoints of the paths that
# the arguments select, leaving out endpoints at skipped ports
proc slack_figures {args} {
  global skipped
  set failing 0
  set tns 0.0
  set wns ""
  foreach path [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0] {
    if {[get_full_name [get_property $path endpoint]] in $skipped} continue
    incr failing
    set tns [expr {$tns + [get_property $path slack]}]
  }
  foreach path [find_timing_paths {*}$args -group_path_count [expr {[llength $skipped] + 1}] \
                  -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint]] in $skipped} continue
    set slack [get_property $path slack]
    set wns [expr {$wns eq "" ? $slack : min($wns, $slack)}]
  }
  return [list [expr {$wns eq "" ? "-" : [format %.1f $wns]}] $tns $failing]
}

# One table by clock and kind of path. The row "all" also holds clock
# gating checks, and the last row holds every path group of the mode, the
# crossing bounds too.
proc slack_table {file check corner} {
  global clock_pins registers inputs outputs partition_pins
  puts $file "\n$check at the $corner corner"
  puts $file [format "%-14s %-20s %10s %12s %8s" clock paths wns_ps tns_ps failing]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {kind from to} [list \
                              register_to_register $clock_pins $registers \
                              input_to_register $inputs $registers \
                              to_output {} $outputs \
                              to_partition {} $partition_pins \
                              all {} {}] {
      if {$to eq "" && $kind ne "all"} continue
      set range [list -path_group $name -path_delay $delay -corner $corner]
      if {$to ne ""} {
        lappend range -to $to
      }
      if {$from ne ""} {
        lappend range -from $from
      }
      lassign [slack_figures {*}$range] wns tns failing
      puts $file [format "%-14s %-20s %10s %12.1f %8d" $name $kind $wns $tns $failing]
    }
  }
  lassign [slack_figures -path_delay $delay -corner $corner] wns tns failing
  puts $file [format "%-14s %-20s %10s %12.1f %8d" mode "all groups" $wns $tns $failing]
}

set file [open $report w]
puts $file "[current_design] at $stage, $mode, $parasitics parasitics, corners loaded: $corners"
if {$skipped ne ""} {
  puts $file "left out: $skipped"
}
if {"slow" in $corners} {
  slack_table $file setup slow
}
if {$tree_built} {
  foreach corner $corners {
    slack_table $file hold $corner
  }
}
# Insertion delay and skew at the registers, from the clock pins to each
# register's clock pin, midway between early and late as sign-off counts it
if {$tree_built} {
  puts $file "\nclock latency at the registers"
  puts $file [format "%-14s %-6s %8s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner $corners {
      set times {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
      }
      if {$times eq ""} continue
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $file [format "%-14s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] \
                    $low $mean $high [expr {$high - $low}]]
    }
  }
}
close $file

# Worst paths with their start and end points
close [open $paths w]
if {"slow" in $corners} {
  report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end >> $paths
  report_checks -path_delay max -corner slow -from $clock_pins -to $registers -group_path_count 40 \
    -endpoint_path_count 1 -format end >> $paths
  report_checks -path_delay max -corner slow -from $clock_pins -to $registers -group_path_count 10 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1 >> $paths
}
if {$tree_built} {
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
      -format end >> $paths
  }
}

puts [exec cat $report]
