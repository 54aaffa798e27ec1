# bod_top for the ECO's hold pass in shift at FF: the shift constraints,
# with a hold margin at the partitions' pins. Sign-off reads the mode
# constraints alone.

source [file join [file dirname [info script]] bod_top_shift.sdc]
source [file join [file dirname [info script]] bod_top_eco_margin.sdc]
