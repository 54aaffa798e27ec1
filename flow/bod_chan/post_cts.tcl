# Partition after the clock tree

# Buffers ahead of the lane mux
# The builder gives the lane clock pins a tree of their own, two buffers
# deep, though each drives only its mux gate and two enable flops next to
# the pin. They add about 70 ps to the lane insertion, so they are taken
# out and the pins drive the mux directly. The enable flops are delayed
# again below, to the lane registers' mean.
set premux_buffers {}
foreach port {lane_clk_f lane_clk_s scan_clk} {
  set nets [list [[ord::get_db_block] findNet $port]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
        lappend premux_buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
puts "Buffers ahead of the lane mux: $premux_buffers"
if {[llength $premux_buffers]} {
  remove_buffers {*}$premux_buffers
}

# Balancing buffers of the ungated registers
# The builder delays the ungated registers, among them every pin register,
# by three or four buffers to match the gated branches at the slow corner.
# That put the pin registers 40 to 50 ps after the mean arrival from which
# the port budgets count, so that about 360 input pins missed hold with no
# room for delay. Without these buffers the ungated registers come about
# 20 ps before the gated ones.
set roots [list [[ord::get_db_block] findNet core_clk]]
lappend roots [[[[ord::get_db_block] findInst u_clk_mux.u_mux.u_test_mux] findITerm Y] getNet]
set balance_buffers {}
foreach net $roots {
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
}
puts "Balancing buffers below the roots: $balance_buffers"
if {[llength $balance_buffers]} {
  remove_buffers {*}$balance_buffers
}

# lane_clk_io from the root
# The DFI slice at the top shares the lane tree through lane_clk_io. Taken
# at the root, right after the mux, the port leaves room for the slice's
# own tree and for the delay with which the top balances it to the
# partition's registers.
set io_net [[ord::get_db_block] findNet lane_clk_io]
set io_buffer NULL
foreach iterm [$io_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set io_buffer [$iterm getInst]
  }
}
set io_input [$io_buffer findITerm A]
$io_input disconnect
$io_input connect [lindex $roots 1]
puts "lane_clk_io driven by [$io_buffer getName] from [[lindex $roots 1] getName]"

# Scan input buffers
# The scan inputs reach their first flop unbuffered, since the chains are
# stitched after the port buffers went in, and hold repair left them alone
# (up to -87 ps at SI). Each gets a buffer next to its pin.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set loads [get_pins -of_objects [get_nets [$bterm getName]] -filter "direction==input"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -location $location \
    -buffer_name scan_input_[$bterm getId] -net_name scan_input_net_[$bterm getId]
}

# The port budgets count from the mean arrival at the registers, which only
# a built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lane mux enable flops
# Straight from the pins they would come 250 ps before the lane registers,
# and as the builder balanced them, 30 ps after the latest. Buffers bring
# them to the registers' mean.
source $::env(PROJECT_DIR)/scripts/clock_balance.tcl
set lane_registers [all_registers -clock_pins -clock lane_clk_f]
set lane_mean [mean_arrival $lane_registers lane_clk_f]
foreach branch {f s} {
  set enables [get_pins u_clk_mux.u_mux.enable_${branch}*/CLK]
  delay_to $enables $enables lane_clk_$branch [expr {$lane_mean - 10}]
}

# Ungated registers, delayed to 10 ps before the gated registers' mean
source $::env(PROJECT_DIR)/scripts/chan_ungated_balance.tcl

# Chains by clock leaf
set ::restitch_plan {{0 lane_clk_f} {1 lane_clk_f} {2 lane_clk_f} {3 lane_clk_f} {4 lane_clk_f} {5 core_clk} {6 core_clk}}
source $::env(PROJECT_DIR)/scripts/scan_restitch.tcl
estimate_parasitics -placement

# Setup first, then hold with the HB delay cells, which the platform bars.
# One delay cell replaces up to four buffers on a scan hop. Hold repair
# needs more than the default buffer allowance (RSZ-0060 after 9,219
# buffers in an earlier run).
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
