# Clock report at one corner

# Port-register spread and register clock-pin slew, on the global routes or
# on extracted parasitics, for the corner that the session loads
source $::env(SCRIPTS_DIR)/load.tcl
set odb [expr {[info exists ::env(CLOCK_REPORT_ODB)] ? $::env(CLOCK_REPORT_ODB) : "5_1_grt.odb"}]
load_design $odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(TDEC_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set source "extracted"
} else {
  estimate_parasitics -global_routing
  set source "global routes"
}
set corner $::env(CORNERS)

# Port registers against the mean of all registers
source $::env(TDEC_FLOW)/port_registers.tcl
set pins [port_register_clock_pins]
port_report "on $odb, $source" [port_arrivals $pins $corner] $corner

# Register clock-pin slew
set slews {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew]} {
    lappend slews [list $slew [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach item $slews {
  if {[lindex $item 0] > 60.0} {
    incr over
  }
}
puts [format "Clock pins on %s, %s, %s corner: %d pins, worst slew %.1f ps at %s, %d over 60 ps" \
  $odb $source $corner [llength $slews] {*}[lindex $slews 0] $over]
