# Hand-off views of the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Time the block with its built tree and the functional constraints
set ::env(TDEC_VIEW_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(TDEC_SDC)
set_propagated_clock [all_clocks]

# Write the timing model of this session's one corner. With several corners
# loaded, the fast model would take the slow clock-to-output delays.
set corner $::env(CORNERS)
set views $::env(TDEC_VIEWS)
file mkdir $views
puts "Writing $views/tdec_$corner.lib"
write_timing_model -scene $corner $views/tdec_$corner.lib

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  puts "Writing $views/tdec.lef"
  write_abstract_lef -bloat_occupied_layers $views/tdec.lef
}
