# bod_top for the ECO's passes at SS: the flow's constraints, with the
# outputs' setup against the PHYs' registers. Sign-off reads the mode
# constraints alone.

source [file join [file dirname [info script]] bod_top_flow.sdc]

# Output setup against the PHYs' registers
# The mode constraints count each output's budget from our own mean clock
# arrival. The PHYs' registers take their clocks 700 ps (core) and 420 ps
# (lane) after the clock pins at SS (Aubisque-BOD interface, Port timing),
# and the outputs are due 50% (host) and 40% (DFI) of the period before
# those edges. The hold delay that the outputs take for FF is slow at SS,
# so the passes at SS also hold each output to the PHYs' edge, through
# virtual clocks of their own beside the mode's budgets.
set phy_core_insertion_ss 700.0
set phy_lane_insertion_ss 420.0
create_clock -name phy_core_ss -period 1000
create_clock -name phy_lane_ss -period 1000
set_clock_uncertainty -setup 30 [get_clocks {phy_core_ss phy_lane_ss}]
set_output_delay -max [expr {500 - $phy_core_insertion_ss}] -clock phy_core_ss -add_delay $host_outputs
set_output_delay -max [expr {600 - $phy_lane_insertion_ss}] -clock phy_lane_ss -add_delay \
    [get_ports {dfi?_cmd* dfi?_wrdata*}]

# These edges stand for mode F, whose period they share. From core_clk_s
# and scan_clk the period ratio would put the PHYs' edge 250 ps after a
# launch, which no mode has.
set_false_path -from [get_clocks {core_clk_s scan_clk}] -to [get_clocks {phy_core_ss phy_lane_ss}]
