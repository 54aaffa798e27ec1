# bod_top for the ECO's last hold pass at FF: the hold passes' constraints
# at FF, with the host inputs held 5 ps longer. Sign-off reads the mode
# constraints alone.

source [file join [file dirname [info script]] bod_top_eco_fast.sdc]

# Input hold of the host interfaces across the hierarchy
# Flat timing takes the port budgets' mean clock arrival over the
# partitions' registers too, and read hold at the host inputs at FF in F
# and S 1.7 and 2.2 ps short where the top alone met it with the 10 ps
# above (run top_r15, 20 and 30 endpoints). Setup at SS in F had 34.6 ps
# left at those inputs, so they are held 5 ps longer here.
set_input_delay -min -15 {*}$core_clock $host_inputs
