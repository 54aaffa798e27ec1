# Core tree balance on the global routes
#
# The tree step balances the core branches on placement estimates. On the
# global routes the top's registers came out 76 ps later than there, and the
# partitions' core pins 3 to 58 ps later, unevenly (run top_grt_r9), which
# put the partitions' registers up to 130 ps ahead of the top's. The
# branches are balanced again here.

source $::env(PROJECT_DIR)/scripts/clock_balance.tcl
set ::balance_parasitics -global_routing
set ::balance_stage grt_
set ::balance_stage_wire 100
estimate_parasitics -global_routing

# The arrival helpers of the constraints. The constraints themselves are
# not read again: over the written ones, whose port budgets name reference
# pins, that crashed the timer.
source /opt/signoff/sdc.tcl

global_route -start_incremental
rebalance_core
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Timing is repaired by the ECO on the routed top, with the constraints
# read on its parasitics; here their port budgets still name the registers
# chosen at the tree step.
