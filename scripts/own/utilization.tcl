# Starting utilization

set target 53.0
set low 51.0
set high 55.0

# Read the database
if {![info exists ::env(OWN_ODB)] || $::env(OWN_ODB) eq ""} {
  puts "FAIL: utilization: no database given (OWN_ODB)"
  exit 1
}
set odb_file $::env(OWN_ODB)
if {![file exists $odb_file]} {
  puts "FAIL: utilization: $odb_file does not exist"
  exit 1
}
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: utilization: $odb_file holds no block"
  exit 1
}

# Measure the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu [$block getDbUnitsPerMicron]
if {$core_area <= 0} {
  puts "FAIL: utilization: $odb_file has no core area"
  exit 1
}
puts [format "Core: %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# Add up cells and macros
# Taps, end caps, fillers and decaps are left out, since the figure is the
# one the outline was sized from before taps were inserted.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set left_out 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match SDF* $name]} {
      incr scan_flops
    }
  }
}
set um2 [expr {double($dbu) * $dbu}]
puts [format "Standard cells: %d, %.1f um2 (%d scan flops)" $cells [expr {$cell_area / $um2}] $scan_flops]
puts [format "Macros: %d, %.1f um2" $macros [expr {$macro_area / $um2}]]
puts "Left out: $left_out taps, end caps, fillers and decaps"
if {$scan_flops == 0} {
  puts "FAIL: utilization: no scan flops in $odb_file, so it is from before the scan swap"
  exit 1
}

# Judge against the outline target
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization < $low || $utilization > $high} {
  puts [format "FAIL: utilization %.2f%% is outside %.0f to %.0f%% (target %.0f%%)" $utilization $low $high $target]
  exit 1
}
puts [format "PASS: utilization %.2f%% (target %.0f%%, %.0f to %.0f%%)" $utilization $target $low $high]
