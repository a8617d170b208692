# SLVT share

set limit 35.0

# Read the database
if {![info exists ::env(OWN_ODB)] || $::env(OWN_ODB) eq ""} {
  puts "FAIL: slvt_share: no database given (OWN_ODB)"
  exit 1
}
set odb_file $::env(OWN_ODB)
if {![file exists $odb_file]} {
  puts "FAIL: slvt_share: $odb_file does not exist"
  exit 1
}
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: slvt_share: $odb_file holds no block"
  exit 1
}

# Count standard cells by threshold voltage
# Taps, fillers and decaps carry no logic, so they are not counted.
set counts {R 0 L 0 SL 0}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    puts "FAIL: slvt_share: [$inst getName] is a $name, which has no known Vt suffix"
    exit 1
  }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL: slvt_share: no standard cells in $odb_file"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-4s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "Left out: $left_out taps, fillers and decaps"

# Judge the SLVT share
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.1f%% of %d cells is above %.0f%%" $share $total $limit]
  exit 1
}
puts [format "PASS: SLVT share %.1f%% of %d cells (limit %.0f%%)" $share $total $limit]
