# Core tree balance after global routing
#
# The branches are balanced again once the tree step's setup repair and
# detailed placement have moved the tree's cells. The global routes' own
# estimate read a 100 um balancing stage at 66 ps where the extraction of
# the routed top read 48 ps and the tree step's estimate 41 ps, and the
# balance on it left the top's registers 24 ps over 700 ps, routed (run
# top_clean_r3). The clock wires are therefore estimated here as at the
# tree step, at the extraction's figures (flow/bod_top/config.mk), against
# the same targets.

source $::env(PROJECT_DIR)/scripts/clock_balance.tcl
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
set ::balance_parasitics -placement
set ::balance_stage grt_
set ::balance_stage_wire 100
estimate_parasitics -placement

# The arrival helpers of the constraints. The constraints themselves are
# not read again: over the written ones, whose port budgets name reference
# pins, that crashed the timer.
source /opt/signoff/sdc.tcl

global_route -start_incremental
rebalance_core $::env(CORE_TOP_TARGET) $::env(CORE_TRUNK_TARGET)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Timing is repaired by the ECO on the routed top, with the constraints
# read on its parasitics; here their port budgets still name the registers
# chosen at the tree step.
