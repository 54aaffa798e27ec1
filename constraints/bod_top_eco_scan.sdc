# bod_top for the ECO's hold pass at FF on the core scan inputs: the shift
# pass's constraints, with the core chains' scan inputs held 10 ps longer.
# Sign-off reads the mode constraints alone.

source [file join [file dirname [info script]] bod_top_eco_shift.sdc]

# Input hold of the core scan inputs across the hierarchy
# Their budgets count from the mean arrival of scan_clk, as the host
# inputs' do in shift, and the core registers behind them take scan_clk
# later at FF than the partitions' lane registers that dominate that mean
# in flat timing. On run top_r15 flat timing read them in shift at FF up
# to 24.9 ps under the top's own timing, which met them by the shift
# pass's 3 ps (scan_in[27] into u_chan3 at -21.8 ps, scan_in[29] into
# u_host_b at -20.3 ps). Held 10 ps longer, with the pass's 3 ps of
# margin, flat timing should read about -12 ps there. Setup of these
# inputs counts only in shift, at 10 ns.
set_input_delay -min -20 {*}$core_clock $core_scan_in
