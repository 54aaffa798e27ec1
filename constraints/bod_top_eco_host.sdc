# bod_top for the ECO's last hold pass at FF: the hold passes' constraints
# at FF, with the host inputs held 15 ps longer. Sign-off reads the mode
# constraints alone.

source [file join [file dirname [info script]] bod_top_eco_fast.sdc]

# Input hold of the host interfaces across the hierarchy
# Flat timing takes the port budgets' mean clock arrival over the
# partitions' registers too. In F it read the host inputs' hold at FF
# 0.2 ps under this pass at 5 ps more than the 10 ps above, and in shift
# 28 ps under F on the same paths, since there the mean is that of the
# partitions' lane registers, which come earlier at FF than the top's
# (run top_r15: F -1.0 ps, shift -29.0 ps at host_a_wr_data[91]). Held
# 15 ps longer, with the pass's 3 ps of margin, flat timing in shift
# should read about -12 ps there. Setup at SS in F had 34.6 ps left at
# those inputs; the setup pass at SS after this one takes back any swap
# that setup needs.
set_input_delay -min -25 {*}$core_clock $host_inputs
