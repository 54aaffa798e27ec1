# bod_top for the ECO's hold passes at FF: the flow's constraints, with
# the output hold that the PHYs' registers need at FF and a hold margin at
# the partitions' pins. Sign-off reads the mode constraints alone.

source [file join [file dirname [info script]] bod_top_flow.sdc]

# Output hold against the PHYs' registers
# The mode constraints count each output's hold from our own mean clock
# arrival. The PHYs' registers take their clocks 700 ps (core) and 420 ps
# (lane) after the clock pins at SS, and at FF as late as a tree of our own
# stages that gives those figures at SS: 502.1 ps and 300.7 ps (Aubisque-BOD
# interface, Port timing). Our trees are faster at FF than that tree (the
# core tree over both levels 473.9 ps for 696.1 ps at SS, run top_r15), so each output is
# also held, at FF, to the PHYs' clock edge with no budget of its own.
# The PHYs' registers are virtual clocks of their own, so that these hold
# budgets stand beside the mode's budgets instead of replacing them.
set phy_core_insertion_ff 502.1
set phy_lane_insertion_ff 300.7
create_clock -name phy_core_ff -period 1000
create_clock -name phy_lane_ff -period 1000
# The 8 ps of the mode constraints, and 10 ps for the later passes, whose
# threshold swaps for the clock and for setup at SS took up to 10 ps of
# the outputs' hold at FF (run top_eco_r13e)
set_clock_uncertainty -hold 18 [get_clocks {phy_core_ff phy_lane_ff}]
set_output_delay -min [expr {-$phy_core_insertion_ff}] -clock phy_core_ff -add_delay $host_outputs
set_output_delay -min [expr {-$phy_lane_insertion_ff}] -clock phy_lane_ff -add_delay \
    [get_ports {dfi?_cmd* dfi?_wrdata*}]

# Input hold of the host interfaces in shift
# In shift the port budgets count from scan_clk's mean arrival, and shift
# reads hold at the host inputs about 7 ps worse than the flow's
# constraints do: with the 6 ps margin of the routed pass, one host input
# missed hold in shift at FF by 0.72 ps at sign-off (run top_route_r13f).
# The ECO's passes at FF hold the host inputs 10 ps longer. The 40 ps that
# flat timing would need there (it reads those inputs 29.5 ps worse than
# the top alone, since it takes scan_clk's mean over the partitions'
# registers too) broke setup at SS in mode F at 50 of them, by up to
# 43.8 ps (run top_route_r13g).
set_input_delay -min -10 {*}$core_clock $host_inputs

# Input hold of the core scan inputs in shift
# The core chains' scan inputs count their budgets in shift from scan_clk's
# mean too, which at FF comes before the core registers behind them, and
# only the delay cells of the routed pass can lengthen their paths: the
# later passes swap thresholds, and on run top_r15, whose routed pass read
# them at the flow's 0 ps, the path of scan_in[27] into partition 3 was of
# the slowest threshold already and flat timing read it in shift at FF at
# -21.8 ps. The ECO's passes at FF hold them 25 ps longer, as the host pass
# holds the host inputs, which flat timing then read at -15.2 ps in shift
# (run top_r15). Their setup at SS in F had 27.1 ps left at worst
# (scan_in[28], run top_r15), and the last pass at SS takes back any swap
# that setup needs. On run top_r16 flat timing read every core scan input
# met in shift at FF (12.5 ps at worst, scan_in[30]), and sign-off read
# setup at SS in F at 17.5 ps (scan_in[28]).
set_input_delay -min -25 {*}$core_clock $core_scan_in

source [file join [file dirname [info script]] bod_top_eco_margin.sdc]
