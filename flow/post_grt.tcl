# After global routing

# Repair on the global routes
# The flow's own round is skipped (SKIP_INCREMENTAL_REPAIR), because its hold
# repair cannot be bounded. In run r10 it closed all but one scan input after
# about 600 iterations and 0.6% more area, then stuck 0.3 ps short of the
# margin and went on adding one buffer an iteration. Here it stops at 2% of
# the instances, and what is left shows below. The estimate uses the layer
# RC calibrated against extraction.
source $::env(TDEC_FLOW)/grt_rc.tcl
estimate_parasitics -global_routing

# Repair slew to 85% of the limit. On r25's layout the estimate read a loader
# net at 300 ps that extraction put at 344, over the 320 ps limit.
set ::env(SLEW_MARGIN) 15
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 2} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "Post-GRT: hold repair stopped at its buffer limit"
}
source $::env(TDEC_FLOW)/hold_mend.tcl
mend_hold Post-GRT grt

# Give input-port hold paths room for extraction. On r22's layout the
# calibrated estimate read them within 4.4 ps of extraction (mean less three
# standard deviations). scan_en is left out: its paths get the repair above
# with the others, and sign-off times them in the shift mode, where r26's
# layout held them at +33.9 ps at the fast corner.
set hold_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk axil_clk scan_en}} {
    lappend hold_inputs $port
  }
}
mend_hold Post-GRT grt_input 5.0 $hold_inputs

# Give the SRAM data, address and control inputs 25 ps of hold room, their
# spread against extraction on r22's layout (mean less three standard
# deviations, 24.0 ps). In run r21, u_loader/write_data[63] to wd_in[63] of
# u_chan_1/u_macro held at -1.6 ps here and missed by 8.9 ps at sign-off.
set macro_inputs {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] \
  -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    lappend macro_inputs $pin
  }
}
if {[llength $macro_inputs] == 0} {
  error "Post-GRT: no SRAM input pins found for the hold mend"
}
puts "Post-GRT: [llength $macro_inputs] SRAM input pins get 25 ps of hold room"
mend_hold Post-GRT grt_macro 25.0 {} $macro_inputs

# Give register data and clock-gate enable pins 12 ps, their spread on r22's
# layout (10.5 ps). Scan inputs keep the repair's 4 ps.
set register_inputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF* || ref_name =~ ICG*"] \
  -filter "direction == input && lib_pin_name != SI && lib_pin_name != SE && lib_pin_name != CLK"]
if {[llength $register_inputs] == 0} {
  error "Post-GRT: no register input pins found for the hold mend"
}
mend_hold Post-GRT grt_register 12.0 {} $register_inputs
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
source $::env(TDEC_FLOW)/port_registers.tcl
set port_pins [port_register_clock_pins]
foreach corner {slow fast} {
  port_report "after global route" [port_arrivals $port_pins $corner] $corner
}
puts "Post-GRT: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violated"
