# Scan enable distribution by region
#
# scan_en reaches every scan flop. Left to slew repair, its tree grew long
# wires across the die and broke the slew limit at FF on up to 118 pins at
# the top. It is planned here instead: the enable pins are grouped into
# square regions of ::scan_enable_region um, each region gets a buffer at its
# pins' centre, and the regions hang on a buffer next to the port. Slew
# repair then works inside each region only. The buffers are made in the
# database directly, since insert_buffer took 5 s a region.

set block [ord::get_db_block]
set enable_net [port_load_net scan_en]
set buffer_master [[ord::get_db] findMaster $::scan_enable_buffer]
set region [ord::microns_to_dbu $::scan_enable_region]

set groups [dict create]
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SE"} continue
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  dict lappend groups [list [expr {$x / $region}] [expr {$y / $region}]] [list $iterm $x $y]
}
if {![dict size $groups]} {
  utl::error FLW 950 "No scan enable pin on [$enable_net getName]."
}

# A square with more than ::scan_enable_max_pins pins is halved along its
# longer side at the median until no part has more. In the partition one
# 12 um square held 175 pins, up to 218 fF on the routes, which one
# BUFx12f drove at 677 ps (run chan_r12).
if {![info exists ::scan_enable_max_pins]} {
  set ::scan_enable_max_pins 64
}
proc scan_enable_halve {members} {
  if {[llength $members] <= $::scan_enable_max_pins} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_halve [lrange $sorted 0 [expr {$half - 1}]]] \
                 [scan_enable_halve [lrange $sorted $half end]]]
}
set parts [dict create]
set part_index 0
dict for {key members} $groups {
  foreach part [scan_enable_halve $members] {
    dict set parts $part_index $part
    incr part_index
  }
}
set groups $parts

# Root buffer next to the port
set root_net [odb::dbNet_create $block scan_enable_root_net]
set root [odb::dbInst_create $block $buffer_master scan_enable_root]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$port_box xMin] [$port_box yMin]
$root setPlacementStatus PLACED

set index 0
dict for {key members} $groups {
  set sx 0
  set sy 0
  foreach member $members {
    incr sx [lindex $member 1]
    incr sy [lindex $member 2]
  }
  set net [odb::dbNet_create $block scan_enable_region_net_$index]
  set buffer [odb::dbInst_create $block $buffer_master scan_enable_region_$index]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Scan enable: $index regions of $::scan_enable_region um, at most $::scan_enable_max_pins pins each"
