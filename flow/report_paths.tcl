# Worst paths of a placed or routed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
read_sdc [file rootname $odb_file].sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate wires from the placement
estimate_parasitics -placement

# Report the worst setup paths at the slow corner and hold at the fast one
puts "worst paths of $odb_file"
puts [format "slow corner: setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts [format "fast corner: hold WNS %.1f ps" [sta::worst_slack -corner fast -min]]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
