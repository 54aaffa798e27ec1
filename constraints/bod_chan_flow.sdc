# bod_chan for synthesis, placement, clock tree and repair

# The flow reads a copy of this file, so it sources nothing of its own.

set_units -time ps -capacitance fF

# Clocks
# Both set points and scan_clk pass the lane mux and its test mux here, and
# scan_en and test_mode are free, so that one database is built and
# repaired for modes F, S and shift.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name lane_clk_f -period 1000 [get_ports lane_clk_f]
create_clock -name lane_clk_s -period 1250 [get_ports lane_clk_s]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk lane_clk_f}]
set_clock_uncertainty -setup 37.5 [get_clocks lane_clk_s]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# The lane tree carries one of lane_clk_f, lane_clk_s and scan_clk at a time,
# as the lane mux and the test mux select. This also leaves the mux's own
# enable synchronizers unbounded here, which the sign-off modes bound.
set_clock_groups -logically_exclusive -group lane_clk_f -group lane_clk_s -group scan_clk

# Environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set lane_clock [at_mean_arrival lane_clk_f]
set slow_lane_clock [at_mean_arrival lane_clk_s]
set scan_clock [at_mean_arrival scan_clk]

# Every pin has its register next to it, and the partition takes at most
# 150 ps of the cycle between the two.
set outside 850

# Every input is launched at the top from a register and reaches the pin no
# sooner than 60 ps after the mean edge. The top adds the hold delay where
# its paths are shorter, since here the setup share leaves no room for it
# (clock OCV alone costs the pin registers about 35 ps of hold).
set held 60
set slow_outside 1100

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

# In S, core_clk runs at 1250 ps with 37.5 ps of uncertainty, so the share
# leaves 112.5 ps at the core pins there against 120 ps in F. The flow has
# one core clock at 1000 ps, so the core pins' budgets are 7.5 ps tighter
# here to stand for S (run chan_r11: output setup -14.5 ps in S and -7.0 ps
# in F at the core pins).
set core_outside [expr {$outside + 7.5}]

# Core interface
set core_inputs [get_ports {core_reset clk_sel core_wr_valid core_wr_cmd* core_wr_data* core_drain_req}]
set core_outputs [get_ports {clk_sel_done core_busy core_credit_wr* core_credit_bg* core_drained core_unexpected
                             core_psum_new* core_psum_valid core_psum_kind* core_psum_group* core_psum_seq*
                             core_psum_ecc* core_psum_data* core_rd_new* core_rd_valid core_rd_tag* core_rd_data*}]
set_input_delay -max $core_outside {*}$core_clock $core_inputs
set_input_delay -min $held {*}$core_clock $core_inputs
set_output_delay -max $core_outside {*}$core_clock $core_outputs
set_output_delay -min 0 {*}$core_clock $core_outputs

# Pop pins
# The pops load the Gray read pointers in the cycle they arrive, so they take
# 300 ps of the cycle here, and the top, which drives them straight from
# registers, the rest.
set pop_inputs [get_ports {core_psum_pop core_rd_pop}]
set_input_delay -max [expr {$core_outside - 150}] {*}$core_clock $pop_inputs
set_input_delay -min $held {*}$core_clock $pop_inputs

# Lane interface, at both set points
set lane_inputs [get_ports {lane_rddata_valid lane_rddata*}]
set lane_outputs [get_ports {lane_cmd_valid lane_cmd* lane_wrdata_en lane_wrdata*}]
set_input_delay -max [expr {$outside - $lane_share_extra}] {*}$lane_clock $lane_inputs
set_input_delay -min $lane_held {*}$lane_clock $lane_inputs
set_output_delay -max $outside {*}$lane_clock $lane_outputs
set_output_delay -min 0 {*}$lane_clock $lane_outputs
set_input_delay -max [expr {$slow_outside - $lane_share_extra}] {*}$slow_lane_clock -add_delay $lane_inputs
set_input_delay -min $lane_held {*}$slow_lane_clock -add_delay $lane_inputs
set_output_delay -max $slow_outside {*}$slow_lane_clock -add_delay $lane_outputs
set_output_delay -min 0 {*}$slow_lane_clock -add_delay $lane_outputs

# The edge at lane_clk_io is a matter for the clock tree, which no repair
# can change, and it is judged in the sign-off modes. Before the tree the
# root net still drives every lane register. The port keeps its delay and
# is left out of repair.
set_output_delay -max 500 {*}$lane_clock [get_ports lane_clk_io]
set_output_delay -min 500 {*}$lane_clock [get_ports lane_clk_io]
set_false_path -to [get_ports lane_clk_io]

# Scan chains 0 to 4 are in the lane domain, 5 and 6 in the core domain.
# The chains are timed on the functional trees, which they share with
# scan_clk past the test mux.
set lane_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set lane_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set core_scan_in [get_ports {scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[5] scan_out[6]}]
set_input_delay -max $outside {*}$lane_clock $lane_scan_in
set_input_delay -min $held {*}$lane_clock $lane_scan_in
set_output_delay -max $outside {*}$lane_clock $lane_scan_out
set_output_delay -min 0 {*}$lane_clock $lane_scan_out
set_input_delay -max $core_outside {*}$core_clock $core_scan_in
set_input_delay -min $held {*}$core_clock $core_scan_in
set_output_delay -max $core_outside {*}$core_clock $core_scan_out
set_output_delay -min 0 {*}$core_clock $core_scan_out

# Scan controls
set_input_delay -max 5000 {*}$scan_clock [get_ports {scan_en test_mode}]
set_input_delay -min 0 {*}$scan_clock [get_ports {scan_en test_mode}]

# scan_en and test_mode only change while the functional clocks are stopped,
# and the core flops see the shift clock only at the top, through its core
# mux. Their paths to core_clk are left out, so that the crossing bound below
# does not take them for 1 GHz paths.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]

# Crossings
# Between core_clk and the lane clocks every path ends in a two-flop
# synchronizer (Gray pointers, the reset handshake, clk_sel into the lane mux
# and the set point it reports) or is a FIFO word read behind a synchronized
# pointer. Each path is held within one period of the faster clock, and hold
# has no meaning across them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {lane_clk_f lane_clk_s scan_clk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {lane_clk_f lane_clk_s scan_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lane_clk_f lane_clk_s scan_clk}]
set_false_path -hold -from [get_clocks {lane_clk_f lane_clk_s scan_clk}] -to [get_clocks core_clk]

# Asynchronous inputs
# lane_rst_n is asserted at once and released through its synchronizer in
# the lane domain, so it is bounded, not timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
