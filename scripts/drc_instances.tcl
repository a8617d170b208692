# Instance boxes for the router violation summary

read_db $::env(DRC_ODB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DRC_INSTANCES) w]

# Write one line a cell, in microns
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out [format "%s %s %s %.3f %.3f %.3f %.3f" $kind [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
    [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
}
close $out
puts "Wrote [llength [$block getInsts]] instances to $::env(DRC_INSTANCES)"
