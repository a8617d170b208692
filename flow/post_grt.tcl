# After global routing

# Report timing on the global routes
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
puts "Post-GRT: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violated"
