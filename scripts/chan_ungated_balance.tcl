# Partition: ungated registers balanced to the gated ones
#
# Without the builder's balancing buffers the ungated registers come about
# 100 ps before the gated ones, which cost the input pins that much setup.
# Their branch is delayed to 10 ps before the gated registers' mean.
# The tree step runs this on placement estimates and the global-route
# repair again on the routes (scripts/grt_repair.tcl), where the gated
# branches of the lane tree came 20 ps later than the ungated one (run
# chan_r12). clock_balance.tcl gives delay_to; the roots are the core clock
# port's net and the lane mux's output.
set ungated_roots [list [[ord::get_db_block] findNet core_clk] \
  [[[[ord::get_db_block] findInst u_clk_mux.u_mux.u_test_mux] findITerm Y] getNet]]
foreach {clock root} [list core_clk [lindex $ungated_roots 0] lane_clk_f [lindex $ungated_roots 1]] {
  set regs_net [[ord::get_db_block] findNet "[$root getName]_regs"]
  set ungated [dict create]
  set nets [list $regs_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # A buffer left without loads has no output net.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        dict set ungated [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  set ungated_pins {}
  set gated_pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[dict exists $ungated [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ungated_pins $pin
    } else {
      lappend gated_pins $pin
    }
  }
  set gated_mean [mean_arrival $gated_pins $clock]
  set regs_root [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects \
    [get_nets [$regs_net getName]] -filter "direction==output"]] -filter "direction==input"]
  puts "Ungated registers of $clock: [llength $ungated_pins], gated: [llength $gated_pins]"
  delay_to $regs_root $ungated_pins $clock [expr {$gated_mean - 10}]
}
