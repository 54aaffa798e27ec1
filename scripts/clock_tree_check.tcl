# Clock tree insertion, skew and slew of one database in one mode at one corner

set database $::env(CLOCK_CHECK_DB)
set sdc $::env(CLOCK_CHECK_SDC)
set corner $::env(CLOCK_CHECK_CORNER)
set top [expr {[info exists ::env(CLOCK_CHECK_TOP)] && $::env(CLOCK_CHECK_TOP)}]
set scale [expr {[info exists ::env(CLOCK_CHECK_LIMIT_SCALE)] ? $::env(CLOCK_CHECK_LIMIT_SCALE) : 1.0}]
set failures 0

proc fail {item text} {
  global failures
  incr failures
  puts "FAIL $item $text"
}

# One corner only: with several loaded, latencies mix them.
define_corners $corner
foreach lib $::env(CLOCK_CHECK_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $database
source $::env(CLOCK_CHECK_RC)

# Limits that the SDC puts on clock paths, kept as it is read. The SDC may
# call the command from either namespace, so both names lead here.
set slew_limits {}
rename ::sta::set_max_transition ::sta::set_max_transition_as_read
proc ::sta::set_max_transition {args} {
  global slew_limits
  set flags [lsearch -all -inline -glob $args -*]
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $flags} {
    foreach object [concat {*}[lrange $values 1 end]] {
      if {[catch {object_type $object} type]} {
        set type name
      }
      switch $type {
        Clock {dict set slew_limits [get_name $object] [lindex $values 0]}
        name {
          foreach clock [get_clocks -quiet $object] {
            dict set slew_limits [get_name $clock] [lindex $values 0]
          }
        }
      }
    }
  }
  set_max_transition_as_read {*}$args
}
catch {rename ::set_max_transition {}}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics from the global routes once they exist, else from placement.
# The routes come from the guides stored in the database, which carry the
# vias. Guides read back from route.guide lack them (GRT-0008), and the
# estimate then gives the nets no wire capacitance at all.
if {[info exists ::env(CLOCK_CHECK_SPEF)]} {
  read_spef $::env(CLOCK_CHECK_SPEF)
  set parasitics extracted
} elseif {[string match 5_* [file tail $database]]} {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}

# The SDC sources the sign-off helper, whose latencies leave out clock
# gates and hardened blocks and take the midpoint of early and late.
if {[info commands ::clock_arrival::latencies] eq ""} {
  fail setup "the mode SDC does not source the clock arrival helper"
  exit 1
}
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

set mode [file rootname [file tail $sdc]]
set level [expr {$top ? "top" : "partition"}]
puts "clock tree of [current_design] ([file tail $database]), $mode, $corner corner, $parasitics parasitics, $level"
if {$scale != 1.0} {
  puts "limits scaled by $scale"
}

# Limits in ps by clock name: skew, insertion
proc tree_limits {name} {
  global scale
  if {[string match core_clk* $name]} {
    return [list [expr {100 * $scale}] [expr {700 * $scale}]]
  }
  if {[string match lane*_clk* $name]} {
    return [list [expr {80 * $scale}] [expr {420 * $scale}]]
  }
  return {}
}

# Insertion and skew at the registers
set register_pins [all_registers -clock_pins]
puts [format "\n%-12s %7s %8s %8s %8s %8s %8s %8s" clock sinks min_ps mean_ps max_ps skew_ps skew_lim ins_lim]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_virtual]} continue
  set times {}
  set late ""
  set early ""
  if {[dict exists $arrivals $name]} {
    dict for {pin corners} [dict get $arrivals $name] {
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend times $time
      if {$late eq "" || $time > [lindex $late 0]} {
        set late [list $time [sta::get_full_name $pin]]
      }
      if {$early eq "" || $time < [lindex $early 0]} {
        set early [list $time [sta::get_full_name $pin]]
      }
    }
  }
  if {$times eq ""} {
    puts [format "%-12s %7d %8s %8s %8s %8s" $name 0 - - - -]
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  lassign [tree_limits $name] skew_limit insertion_limit
  puts [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f %8s %8s" $name [llength $times] $low $mean $high $skew \
          [expr {$skew_limit eq "" ? "-" : $skew_limit}] [expr {$insertion_limit eq "" ? "-" : $insertion_limit}]]
  puts [format "%-12s earliest %.1f %s" "" {*}$early]
  puts [format "%-12s latest   %.1f %s" "" {*}$late]

  # A partition holds only its share of the tree, so its figures are not
  # held to the limits of the whole tree. The PHYs assume the mean
  # insertion, so the mean is held to the insertion limit. In shift the
  # PHYs' clocks stand still and every register runs on scan_clk, so the
  # insertion that their DFI timing assumes is held in F and S only.
  if {$top && $skew_limit ne ""} {
    if {$skew > $skew_limit} {
      fail skew/$name/$corner [format "%.1f ps over %.1f ps" $skew $skew_limit]
    }
    if {$corner eq "slow" && ![string match *shift $mode] && $mean > $insertion_limit} {
      fail insertion/$name/$corner [format "mean %.1f ps over %.1f ps" $mean $insertion_limit]
    }
  }
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# Pins of one clock's network, from its source through buffers, gates and
# muxes down to the register clock pins
proc clock_network {clock} {
  set name [get_name $clock]
  set seen {}
  set drivers [get_property $clock sources]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      dict set seen [get_full_name $driver] $driver
      if {[get_property $driver is_port]} {
        set net [get_nets -quiet [[[[ord::get_db_block] findBTerm [get_name $driver]] getNet] getName]]
      } else {
        set net [$driver net]
      }
      if {$net eq "" || $net eq "NULL"} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $seen $load_name]} continue
        if {$name ni [clock_names $load]} continue
        dict set seen $load_name $load
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {$name in [clock_names $output] && ![dict exists $seen [get_full_name $output]]} {
            lappend next $output
          }
        }
      }
    }
    set drivers $next
  }
  return [dict values $seen]
}

proc pin_kind {pin} {
  global register_set
  if {[get_property $pin is_port]} {
    return port
  }
  if {[dict exists $register_set [get_full_name $pin]]} {
    return register
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob $cell {
    ICG* {return gate}
    BUF* - HB* - INV* - CKINV* {return buffer}
    default {return logic}
  }
}

# Slew at every pin of each clock's network
set register_set {}
foreach pin $register_pins {
  dict set register_set [get_full_name $pin] 1
}
if {[info exists ::env(CLOCK_CHECK_SLEWS)]} {
  set slew_file [open $::env(CLOCK_CHECK_SLEWS) w]
  puts $slew_file [format "%-12s %-8s %-22s %8s %s" clock kind cell slew_ps pin]
}
puts [format "\n%-12s %-8s %7s %8s %8s  %s" clock kind pins worst_ps limit_ps worst_pin]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_virtual]} continue
  set limit ""
  if {[dict exists $slew_limits $name]} {
    set limit [expr {[dict get $slew_limits $name] * $scale}]
  }
  set worst {}
  foreach pin [clock_network $clock] {
    set kind [pin_kind $pin]
    set slew [get_property $pin slew_max]
    dict lappend worst $kind [list $slew [get_full_name $pin]]
    if {[info exists slew_file]} {
      set cell [expr {[get_property $pin is_port] ? "-" : [get_property [get_cells -of_objects $pin] ref_name]}]
      puts $slew_file [format "%-12s %-8s %-22s %8.1f %s" $name $kind $cell $slew [get_full_name $pin]]
    }
  }
  foreach kind {port buffer gate logic register} {
    if {![dict exists $worst $kind]} continue
    set pins [lsort -real -decreasing -index 0 [dict get $worst $kind]]
    lassign [lindex $pins 0] slew pin
    puts [format "%-12s %-8s %7d %8.1f %8s  %s" $name $kind [llength $pins] $slew \
            [expr {$limit eq "" ? "-" : $limit}] $pin]
    if {$limit ne "" && $corner eq "slow"} {
      foreach entry $pins {
        lassign $entry slew pin
        if {$slew <= $limit} break
        fail slew/$name/$corner [format "%.1f ps over %.1f ps at %s" $slew $limit $pin]
      }
    }
  }
}
if {[info exists slew_file]} {
  close $slew_file
}
if {![dict size $slew_limits]} {
  puts "The SDC sets no clock slew limit. Sign-off holds clock pins to 60 ps at the typical corner."
}

puts "\n$failures failures"
exit [expr {$failures > 0}]
