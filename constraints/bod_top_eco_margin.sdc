# bod_top: hold margin at the partitions' pins, for the ECO's hold passes
#
# Flat timing of both levels reads hold on the paths between the top's
# registers and the partitions' pins 3 to 6 ps worse than the top reads it
# on the partitions' views (run top_route_r13d, FF, modes F, S and shift).
# The ECO's hold passes give those paths 6 ps more than the 8 ps of the
# mode constraints. Sign-off reads the mode constraints alone.

set partition_hold_uncertainty 14

# Into a partition: its hold checks count from its clock pins.
set_clock_uncertainty -hold $partition_hold_uncertainty \
    [get_pins -quiet {u_chan*/core_clk u_chan*/scan_clk u_chan*/lane_clk_f u_chan*/lane_clk_s}]

# Out of a partition: the top's registers that capture from its outputs
set partition_outputs [get_pins -of_objects [get_cells {u_chan0 u_chan1 u_chan2 u_chan3}] -filter "direction == output"]
set partition_loads [get_fanout -from $partition_outputs -endpoints_only -flat]
set capture_clock_pins {}
foreach cell [get_cells -quiet -of_objects $partition_loads] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
        lappend capture_clock_pins $clock_pin
    }
}
set_clock_uncertainty -hold $partition_hold_uncertainty $capture_clock_pins
