# Netlist and global-route parasitics of a saved stage, for the flat
# timing and port checks ahead of detailed routing

source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) slow
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GRT_PARASITICS_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The estimate takes each layer's figure alone, so one file serves both
# corners.
set out $::env(RESULTS_DIR)/$::env(GRT_PARASITICS_STAGE)
estimate_parasitics -global_routing -spef_file $out.spef
write_verilog -remove_cells [find_physical_only_masters] $out.v
puts "Global-route parasitics: $out.spef, netlist $out.v"
