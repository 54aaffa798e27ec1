# Top before the clock tree

# Clock wires are estimated at the extraction's figures for the routed
# top's clock nets (flow/bod_top/config.mk).
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)

# Core clock mux in SLVT
# The mux stands ahead of every core register, and in LVT its FF/SS delay
# ratio (0.53) held the core tree's under the PHYs' model tree's.
foreach inst [get_cells -hierarchical u_clk_mux.u_mux.u_*] {
  set master [get_property $inst ref_name]
  if {[string match *_ASAP7_75t_R $master]} {
    replace_cell $inst [string map {_75t_R _75t_SL} $master]
  }
}

# Clock gates in SLVT, as in the partition
foreach inst [get_cells -hierarchical *u_icg] {
  set master [get_property $inst ref_name]
  if {[string match ICG*_ASAP7_75t_R $master]} {
    replace_cell $inst [string map {_75t_R _75t_SL} $master]
  }
}

# Partition core pins and SRAM clocks off the tree builder
# The builder puts the partitions' core pins and the SRAMs on one macro tree
# and balances it coarsely against the registers, which left the partitions
# 100 ps apart and the SRAMs 140 ps after the registers (run top_route_r9).
# They are parked on a net without a driver here and joined after the tree:
# the partitions on a matched trunk, each SRAM clock on a leaf driver of its
# own. The partitions' scan_clk pins, in the channels east of each
# partition, are parked too: the builder reached them from the scan port
# over wires across the partitions, which gave 966.8 ps of slew at
# u_chan0/scan_clk (run top_grt_r11d). They get a repeated trunk instead.
set block [ord::get_db_block]
set parked [odb::dbNet_create $block core_clk_parked]
set ::parked_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {($master eq "bod_chan" && $pin in {core_clk scan_clk}) || ($master eq "fakeregfile_128x64" && [string match *clk $pin])} {
      lappend ::parked_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
      $iterm connect $parked
    }
  }
}
puts "Clock pins parked before the tree: [llength $::parked_clock_pins]"
