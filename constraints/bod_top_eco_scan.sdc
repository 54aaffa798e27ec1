# bod_top for the ECO's hold pass at FF on the core scan inputs: the shift
# pass's constraints, with the core chains' scan inputs held 20 ps longer.
# Sign-off reads the mode constraints alone.

source [file join [file dirname [info script]] bod_top_eco_shift.sdc]

# Input hold of the core scan inputs across the hierarchy
# Their budgets count from the mean arrival of scan_clk, as the host
# inputs' do in shift, and the core registers behind them take scan_clk
# later at FF than the partitions' lane registers that dominate that mean
# in flat timing. On run top_r15 flat timing read them in shift at FF up
# to 24.9 ps under the top's own timing, which met them by the shift
# pass's 3 ps (scan_in[27] into u_chan3 at -21.8 ps, scan_in[29] into
# u_host_b at -20.3 ps). This pass holds them 20 ps longer, with its 3 ps
# of margin, and may swap any cell of the path; the delay cells that it
# swaps are those that the routed pass placed for the 25 ps of
# constraints/bod_top_eco_fast.sdc. In this pass's constraints the
# setup of these inputs counts in shift alone, at 10 ns; the last pass at
# SS checks their setup in F.
set_input_delay -min -20 {*}$core_clock $core_scan_in
