# bod_chan in mode F, both domains on the 1.0 GHz set point

set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name lane_clk_f -period 1000 [get_ports lane_clk_f]
create_clock -name lane_clk_s -period 1250 [get_ports lane_clk_s]

set_clock_uncertainty -setup 30 [get_clocks {core_clk lane_clk_f}]
set_clock_uncertainty -setup 37.5 [get_clocks lane_clk_s]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# The lane mux passes lane_clk_f. Its S branch is cut at the gate output,
# never at ENA or SE, so that lane_clk_s still times the S enable
# synchronizer and the gate's own check.
set_case_analysis 0 [get_pins -hierarchical *u_gate_s/GCLK]

# In F the test mux passes the lane mux, scan is off and the shift clock
# is stopped.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# Environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set lane_clock [at_mean_arrival lane_clk_f]

# Every pin has its register next to it, and the partition takes at most
# 150 ps of the cycle between the two, so the top has 850 ps.
set outside 850

# Every input is launched at the top from a register and reaches the pin no
# sooner than 60 ps after the mean edge. The top adds the hold delay where
# its paths are shorter, since here the setup share leaves no room for it
# (clock OCV alone costs the pin registers about 35 ps of hold).
set held 60

# The lane inputs' pin registers sit on the ungated branch of the lane
# tree, whose OCV and offset from the mean leave them no window inside
# 150 ps and 60 ps: on the repaired global routes of run chan_r12 they
# missed setup by 13.3 ps (rddata_valid_pin) and hold by 7.5 ps
# (rddata_pin[0]) at SS. They take 170 ps of the cycle, and the top
# delivers them at least 75 ps after the mean edge. The top's DFI slices
# drive them from the strip under the pins, with some 600 ps of setup to
# spare (run top_grt_r12c).
set lane_share_extra 20
set lane_held 75

# Core interface
set core_inputs [get_ports {core_reset clk_sel core_wr_valid core_wr_cmd* core_wr_data* core_drain_req}]
set core_outputs [get_ports {clk_sel_done core_busy core_credit_wr* core_credit_bg* core_drained core_unexpected
                             core_psum_new* core_psum_valid core_psum_kind* core_psum_group* core_psum_seq*
                             core_psum_ecc* core_psum_data* core_rd_new* core_rd_valid core_rd_tag* core_rd_data*}]
set_input_delay -max $outside {*}$core_clock $core_inputs
set_input_delay -min $held {*}$core_clock $core_inputs
set_output_delay -max $outside {*}$core_clock $core_outputs
set_output_delay -min 0 {*}$core_clock $core_outputs

# Pop pins
# The pops load the Gray read pointers in the cycle they arrive, so they take
# 300 ps of the cycle here, and the top, which drives them straight from
# registers, the rest.
set pop_inputs [get_ports {core_psum_pop core_rd_pop}]
set_input_delay -max [expr {$outside - 150}] {*}$core_clock $pop_inputs
set_input_delay -min $held {*}$core_clock $pop_inputs

# Lane interface
set lane_inputs [get_ports {lane_rddata_valid lane_rddata*}]
set lane_outputs [get_ports {lane_cmd_valid lane_cmd* lane_wrdata_en lane_wrdata*}]
set_input_delay -max [expr {$outside - $lane_share_extra}] {*}$lane_clock $lane_inputs
set_input_delay -min $lane_held {*}$lane_clock $lane_inputs
set_output_delay -max $outside {*}$lane_clock $lane_outputs
set_output_delay -min 0 {*}$lane_clock $lane_outputs

# lane_clk_io is the root of the lane tree, which the top extends to its DFI
# registers. Its edges are timed as data, so that it leaves the partition no
# later than the mean arrival at the lane registers and at most half a period
# before it.
set_output_delay -max 500 {*}$lane_clock [get_ports lane_clk_io]
set_output_delay -min 500 {*}$lane_clock [get_ports lane_clk_io]

# Scan chains 0 to 4 are in the lane domain, 5 and 6 in the core domain
set lane_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set lane_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set core_scan_in [get_ports {scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[5] scan_out[6]}]
set_input_delay -max $outside {*}$lane_clock $lane_scan_in
set_input_delay -min $held {*}$lane_clock $lane_scan_in
set_output_delay -max $outside {*}$lane_clock $lane_scan_out
set_output_delay -min 0 {*}$lane_clock $lane_scan_out
set_input_delay -max $outside {*}$core_clock $core_scan_in
set_input_delay -min $held {*}$core_clock $core_scan_in
set_output_delay -max $outside {*}$core_clock $core_scan_out
set_output_delay -min 0 {*}$core_clock $core_scan_out

# Crossings
# Between core_clk and the lane clocks every path ends in a two-flop
# synchronizer (Gray pointers, the reset handshake, clk_sel into the lane mux
# and the set point it reports) or is a FIFO word read behind a synchronized
# pointer. Each path is held within one period of the faster clock, which
# keeps the skew between pointer bits under a cycle, and hold has no meaning
# across them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {lane_clk_f lane_clk_s}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {lane_clk_f lane_clk_s}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lane_clk_f lane_clk_s}]
set_false_path -hold -from [get_clocks {lane_clk_f lane_clk_s}] -to [get_clocks core_clk]

# The enables of the lane mux are cross-coupled between its set-point clocks
# through their two-flop synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_clk_f] -to [get_clocks lane_clk_s]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_clk_s] -to [get_clocks lane_clk_f]
set_false_path -hold -from [get_clocks lane_clk_f] -to [get_clocks lane_clk_s]
set_false_path -hold -from [get_clocks lane_clk_s] -to [get_clocks lane_clk_f]

# Asynchronous inputs
# lane_rst_n is asserted at once and released through its synchronizer in
# the lane domain, so it is bounded, not timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
