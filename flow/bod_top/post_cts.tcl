# Top after the clock tree

set block [ord::get_db_block]

# Buffers ahead of the core mux
# As in the partition, the builder gives the clock pins a tree of their own
# ahead of the mux, which only adds insertion. The mux's enable flops are
# delayed again below, to the core registers' mean. scan_clk also reaches
# the partitions' scan_clk pins across the die, so a buffer whose fanout
# holds one of those pins stays: with it removed the port drove the four
# pins directly, at 966.8 ps of slew at SS (run top_grt_r11d).
proc premux_feeds_partition {inst} {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] getName] eq "bod_chan"} {
      return 1
    }
    if {[regexp {^(clkbuf|delaybuf)_} [$load getName]] && [premux_feeds_partition $load]} {
      return 1
    }
  }
  return 0
}
set premux_buffers {}
set premux_kept {}
foreach port {core_clk_f core_clk_s scan_clk} {
  set nets [list [$block findNet $port]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
        if {[premux_feeds_partition $inst]} {
          lappend premux_kept [$inst getName]
        } else {
          lappend premux_buffers [$inst getName]
        }
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
puts "Buffers ahead of the core mux: $premux_buffers"
puts "Buffers ahead of the core mux kept for partition pins: $premux_kept"
if {[llength $premux_buffers]} {
  remove_buffers {*}$premux_buffers
}

# Balancing buffers below the core root
# The builder delays the partitions' branch to meet the top's registers,
# which clocks the partitions' registers about 250 ps after the top's. The
# branches are balanced below instead, from the partitions' own latency.
set core_root [[[$block findInst u_clk_mux.u_mux.u_test_mux] findITerm Y] getNet]
set balance_buffers {}
set net $core_root
while {$net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match delaybuf_* [$inst getName]]} {
      lappend balance_buffers [$inst getName]
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
puts "Balancing buffers below the core root: $balance_buffers"
if {[llength $balance_buffers]} {
  remove_buffers {*}$balance_buffers
}

# SRAM clock drivers
# Each SRAM clock pin gets a copy of the nearest core leaf buffer, fed from
# that leaf's input and placed beside it, so the SRAM is clocked at the
# leaves' level without loading a leaf with its 25 fF pin and wire. Placed
# at the SRAM instead, the copies hung their wire on the leaves' input nets
# and slowed them to 122 ps of slew at SS (run top_cts_r11b).
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*core_clk* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 960 "No leaf of the core tree found for the SRAM clocks."
}
set sram_index 0
foreach entry $::parked_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set iterm [$inst findITerm $pin_name]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set nearest NULL
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set driver [odb::dbInst_create $block [$nearest getMaster] sram_clock_driver_$sram_index]
  set net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  [$driver findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $driver setLocation {*}[$nearest getLocation]
  $driver setPlacementStatus PLACED
  puts "$inst_name/$pin_name on [$driver getName], fed like [$nearest getName]"
  incr sram_index
}

# Core trunk to the partitions
# The four core_clk pins sit at the same place on each partition, one
# partition pitch apart, so a trunk above the row that splits at its centre
# and again between each pair reaches all four over equal wire. Each pin
# has a buffer of its own beside it, since a branch buffer driving two pins
# over 67 um gave them 133 ps of slew at SS (run top_cts_r11b). The root is
# fed from the core mux, and the delay that brings the partitions to their
# share of the insertion goes ahead of it.
set chan_pins {}
foreach entry $::parked_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "bod_chan" && $pin_name eq "core_clk"} {
    set iterm [$inst findITerm $pin_name]
    lappend chan_pins [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
  }
}
set chan_pins [lsort -integer -index 0 $chan_pins]
set trunk_y [expr {[lindex $chan_pins 0 1] + [ord::microns_to_dbu 4.0]}]
set west_x [expr {([lindex $chan_pins 0 0] + [lindex $chan_pins 1 0]) / 2}]
set east_x [expr {([lindex $chan_pins 2 0] + [lindex $chan_pins 3 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set core_root [[[$block findInst u_clk_mux.u_mux.u_test_mux] findITerm Y] getNet]

set trunk_net [odb::dbNet_create $block core_trunk]
$trunk_net setSigType CLOCK
set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] core_trunk_root]
[$trunk_root findITerm A] connect $core_root
[$trunk_root findITerm Y] connect $trunk_net
$trunk_root setLocation $centre_x $trunk_y
$trunk_root setPlacementStatus PLACED

foreach {side x first} [list west $west_x 0 east $east_x 2] {
  set branch_net [odb::dbNet_create $block core_trunk_$side]
  $branch_net setSigType CLOCK
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] core_trunk_$side]
  [$branch findITerm A] connect $trunk_net
  [$branch findITerm Y] connect $branch_net
  $branch setLocation $x $trunk_y
  $branch setPlacementStatus PLACED
  foreach index [list $first [expr {$first + 1}]] {
    lassign [lindex $chan_pins $index] pin_x pin_y iterm
    set pin_net [odb::dbNet_create $block core_trunk_pin_$index]
    $pin_net setSigType CLOCK
    set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] core_trunk_pin_$index]
    [$pin_buffer findITerm A] connect $branch_net
    [$pin_buffer findITerm Y] connect $pin_net
    $pin_buffer setLocation $pin_x $trunk_y
    $pin_buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $pin_net
  }
}

# Scan clock to the partitions
# The scan_clk pins sit in the channel east of each partition, halfway up.
# A trunk of buffers at most 50 um apart runs from the scan port on the
# east edge along the strip, above the core trunk, and at each channel two
# buffers take the clock down to the pin. The pins are then delayed to one
# arrival in the branch balance below.
set scan_pins {}
foreach entry $::parked_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "bod_chan" && $pin_name eq "scan_clk"} {
    set iterm [$inst findITerm $pin_name]
    lappend scan_pins [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
  }
}
set scan_pins [lsort -integer -decreasing -index 0 $scan_pins]
set scan_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set scan_bterm [$block findBTerm scan_clk]
set scan_box [[lindex [$scan_bterm getBPins] 0] getBBox]
set scan_trunk_y [expr {$trunk_y + [ord::microns_to_dbu 6.0]}]
set scan_step [ord::microns_to_dbu 50.0]
set channel_offset [ord::microns_to_dbu 3.0]
set scan_index 0
proc scan_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $::scan_clock_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}
set ::scan_clock_master $scan_master
# From the port down the east edge to the trunk's row
set x [expr {[$scan_box xMin] - [ord::microns_to_dbu 2.0]}]
set y [$scan_box yMin]
set net [$scan_bterm getNet]
while {$y - $scan_trunk_y > $scan_step} {
  set y [expr {$y - $scan_step}]
  set net [scan_clock_buffer scan_trunk_[incr scan_index] $x $y $net]
}
set y $scan_trunk_y
foreach entry $scan_pins {
  lassign $entry pin_x pin_y iterm
  set channel_x [expr {min($pin_x + $channel_offset, [$scan_box xMin] - $channel_offset)}]
  # West along the trunk to the channel
  while {$x - $channel_x > $scan_step} {
    set x [expr {$x - $scan_step}]
    set net [scan_clock_buffer scan_trunk_[incr scan_index] $x $y $net]
  }
  set x $channel_x
  set net [scan_clock_buffer scan_trunk_[incr scan_index] $x $y $net]
  # Down the channel to the pin
  set inst_name [[$iterm getInst] getName]
  set drop [scan_clock_buffer scan_drop_${inst_name}_0 $x [expr {($y + $pin_y) / 2}] $net]
  set drop [scan_clock_buffer scan_drop_${inst_name}_1 $x [expr {$pin_y + [ord::microns_to_dbu 2.0]}] $drop]
  $iterm disconnect
  $iterm connect $drop
}
puts "Scan clock trunk: $scan_index buffers, [llength $scan_pins] partition pins"

odb::dbNet_destroy [$block findNet core_clk_parked]

# The port budgets count from the mean arrival at the registers, which only
# a built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch balance
# The partitions' registers lie behind their clock pins by the latency that
# their slow view gives (the mean of its shortest and longest clock tree
# paths). Buffers ahead of the register tree and ahead of the trunk bring
# the top's registers and the partitions' to 15 ps under the
# specification's 700 ps at the slow corner, midway between early and
# late. The lane pins are delayed to 15 ps under 420 ps, and each DFI slice
# to its partition's lane registers.
source $::env(PROJECT_DIR)/scripts/clock_balance.tcl

# Tree buffers more than 60 um from the centre of their loads move halfway
# towards it (scripts/clock_balance.tcl). Only the builder's stray branch
# buffers stand that far; those that repeat its long wires stand within
# about 45 um of their single load.
centre_tree_buffers 60
estimate_parasitics -placement

# Leaves over 75 ps of slew at SS, about 50 ps at TT, are split here
# rather than after routing. The builder's leaves of 20 within 40 um still
# left one at 101.4 ps (run top_cts_r11c), whose sinks spread over 150 um
# of the north edge, so that one split left its near half at 97.2 ps (run
# top_cts_r12a). Leaves are split again until none is over the limit.
# A leaf fed over a long wire first gets a repeater on its input.
repeat_leaf_inputs 75
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set split [split_clock_leaves 75]
  estimate_parasitics -placement
  if {!$split} break
}

set core_latency [view_latency core_clk]
set lane_latency [view_latency lane_clk_f]
puts "Partition latency in its slow view: core $core_latency ps, lane $lane_latency ps"

set top_registers [core_registers]
set register_roots {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_clk_mux.u_mux.u_test_mux/Y]] -filter "direction==input"] {
  if {[get_full_name $pin] ne "core_trunk_root/A"} {
    lappend register_roots $pin
  }
}

# Most of the delay is shared, ahead of the split, so that the clock's OCV
# on it cancels on paths between the top and the partitions. Separate
# chains made every such path pay the derate on 600 ps of buffers, and the
# tree step's hold repair then inserted 6,393 buffers (run top_cts_r11a).
# The shared chain brings the later branch to its target, and the earlier
# one gets a short chain of its own.
#
# The delay is built of the PHYs' model stage, a BUFx12f driving clock
# wire to the next, so that the tree keeps the model's FF/SS ratio of
# 0.72. The model's 20 um are at the platform's clock wire figure (51
# ohm/um). On M5, where our trunks run, the same buffer needs 80 um of
# wire a stage for that ratio, and 100 um (0.74 alone) makes up for the
# mux and the leaves, which scale less.
#
# The targets allow for the routes. With the clock wires estimated at the
# extraction's figures (flow/bod_top/config.mk), the routed top of run
# top_clean_r3 read its registers 15 ps after the estimate and the
# partitions' registers 9 ps before it. The top's registers aim at 672 ps
# and the partitions' at 685 ps, so that both are routed near 686 ps and
# at most one of them early, which the ECO's clock pass then brings to
# its 688 ps by slower thresholds; it cannot make a tree faster.
set ::balance_stage_wire 100
set top_target $::env(CORE_TOP_TARGET)
set trunk_target $::env(CORE_TRUNK_TARGET)
set core_loads [concat $register_roots [get_pins core_trunk_root/A]]
delay_to $core_loads [list $top_registers $core_latency] core_clk_f $top_target later_branch
delay_to $register_roots $top_registers core_clk_f $top_target
delay_to [get_pins core_trunk_root/A] [get_pins u_chan*/core_clk] core_clk_f [expr {$trunk_target - $core_latency}]
puts [format "Core balance: top registers %.1f ps, partition registers %.1f ps" \
  [mean_arrival $top_registers core_clk_f] [expr {[mean_arrival [get_pins u_chan*/core_clk] core_clk_f] + $core_latency}]]

# The mux's enable flops are clocked ahead of the mux, so each pair takes a
# chain of its own. Built of single buffers at one spot, its FF/SS ratio
# of about 0.63 put the enable flops 117 ps before the core registers' mean
# at FF, the earliest of the tree (419.4 ps against 535.9 ps, run
# top_clean_r3), so the chain is built of the model's stage as the core
# tree is. On the global routes the single-buffer chain came 42 ps later
# than on placement estimates, and core_clk_s's pair read 708.4 ps against
# 700 ps (run top_grt_r12d), so the pairs aim 25 ps under the registers'
# mean.
set ::balance_stage_wire 100
set core_mean [mean_arrival $top_registers core_clk_f]
foreach branch {f s} {
  set enables [get_pins u_clk_mux.u_mux.enable_${branch}*/CLK]
  delay_to $enables $enables core_clk_$branch [expr {$core_mean - 25}]
}

# Scan clock to the partitions
# In shift the top's registers take scan_clk through the core mux and the
# core tree. The partitions' registers are brought to the same mean at SS
# by stages ahead of the trunk, which all four share, and each pin then to
# the latest. The partitions' own trees scale less from SS to FF than the
# core tree, so at FF their registers come early (80 ps on the routed top
# of run top_clean_r3); the ECO's shift pass at FF brings them to the
# top's registers by slower thresholds, on the extracted routes. Balanced
# at FF here on placement estimates, they came 40 to 50 ps after the top's
# at SS and still early at FF once routed, by the trunk's estimate (run
# top_grt_r15b).
set ::balance_stage_wire 100
set ::scan_latency [view_latency scan_clk]
set scan_clock_pins [get_pins u_chan*/scan_clk]
set scan_registers {}
foreach pin [all_registers -clock_pins -clock scan_clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "bod_chan"} {
    lappend scan_registers $pin
  }
}
proc scan_partition_mean {pins clock} {
  return [expr {[mean_arrival $pins $clock] + $::scan_latency}]
}
proc scan_partition_latest {pins clock} {
  return [expr {[max_arrival $pins $clock] + $::scan_latency}]
}
set scan_top [mean_arrival $scan_registers scan_clk]
set scan_root [get_pins -of_objects [get_nets scan_clk] -filter "direction==input && full_name=~scan_trunk_*"]
delay_to $scan_root $scan_clock_pins scan_clk $scan_top scan_partition_latest
set scan_target [expr {$scan_top - $::scan_latency}]
foreach pin $scan_clock_pins {
  delay_to $pin [list $pin] scan_clk $scan_target
}
puts [format "Scan balance: top registers %.1f ps, partition registers %.1f ps" \
  [mean_arrival $scan_registers scan_clk] [scan_partition_mean $scan_clock_pins scan_clk]]

foreach n {0 1 2 3} {
  set lane_pin [get_pins u_chan$n/lane_clk_f]
  delay_to $lane_pin [list $lane_pin] lane${n}_clk_f [expr {405 - $lane_latency}]
  set slow_pin [get_pins u_chan$n/lane_clk_s]
  delay_to $slow_pin [list $slow_pin] lane${n}_clk_s [expr {405 - $lane_latency}]
  set slice_root [get_pins -of_objects [get_nets -of_objects [get_pins u_chan$n/lane_clk_io]] -filter "direction==input"]
  delay_to $slice_root [slice_registers $n] lane${n}_clk_io [expr {[max_arrival [list $lane_pin] lane${n}_clk_f] + $lane_latency - 10}] \
    [list slice_mean_arrival $n]
}

# Chains by clock leaf, as in the partition
set ::restitch_plan {
  {28 core_clk_f} {29 core_clk_f} {30 core_clk_f}
  {31 lane0_clk_io} {32 lane1_clk_io} {33 lane2_clk_io} {34 lane3_clk_io}
}
source $::env(PROJECT_DIR)/scripts/scan_restitch.tcl
estimate_parasitics -placement

# Setup only. With both corners loaded, each DFI slice's generated clock
# takes the slow corner's latency through its partition at the fast corner
# too, and hold repair here inserted 5,452 buffers (run top_cts_r12c) for
# misses that one corner does not show. Hold is repaired on the global
# routes instead, one corner a session (scripts/grt_repair.tcl).
repair_timing_helper -setup
detailed_placement
check_placement -verbose
