# Hand-off views read back as a macro

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc stop {} {
  global failures corner
  set count [llength $failures]
  puts "FAIL: views_check $corner: $count [expr {$count == 1 ? "problem" : "problems"}]"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Find the views and the kit files
set corner [env_or VIEWS_CORNER ""]
set kit_corners {slow SS fast FF}
if {![dict exists $kit_corners $corner]} {
  set corner "?"
  fail "VIEWS_CORNER must be slow or fast"
  stop
}
set views [env_or VIEWS_DIR build/views]
set work [env_or VIEWS_WORK build/views_check]
set platform [env_or PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set macro_lef [env_or VIEWS_LEF $views/tdec.lef]
set macro_lib [env_or VIEWS_LIB $views/tdec_$corner.lib]
set netlist $views/tdec.v
set func_sdc $views/tdec_func.sdc
set config [env_or VIEWS_CONFIG signoff/tdec.toml]
set die_expected [env_or VIEWS_DIE ""]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {R L SL} {string cat $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef}]
set driver_lib [lindex [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[dict get $kit_corners $corner]_nldm_*.lib*] 0]
set tracks_tcl $platform/openRoad/make_tracks.tcl

puts "Checking the hand-off views in $views at the $corner corner"
foreach file [list $tech_lef {*}$cell_lefs $macro_lef $macro_lib $netlist $func_sdc $config $tracks_tcl $driver_lib] {
  if {$file eq "" || ![file exists $file]} {
    fail "missing file [expr {$file eq "" ? "(no INVBUF RVT library)" : $file}]"
  }
}
if {[llength $die_expected] != 2} {
  fail "VIEWS_DIE must give the die width and height in um"
}
if {[llength $failures] > 0} {
  stop
}

# Read the ports from the netlist's module header
puts "Reading the ports of $netlist"
set handle [open $netlist]
set header [read $handle 65536]
close $handle
set end [string first " wire " $header]
if {$end > 0} {
  set header [string range $header 0 $end]
}
set ports {}
set bits {}
foreach {-> direction range from to name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $header] {
  set range [string trim $range]
  lappend ports [list $name $direction $range]
  if {$range eq ""} {
    dict set bits $name $direction
  } else {
    for {set index $to} {$index <= $from} {incr index} {
      dict set bits "$name\[$index\]" $direction
    }
  }
}
if {[dict size $bits] == 0} {
  fail "no port declarations found in the header of $netlist"
  stop
}
puts "Netlist: [llength $ports] ports, [dict size $bits] bits"

# Read the ports that sign-off allows to be constant or unread
# These are the only ports expected without a timing arc.
set handle [open $config]
set text [read $handle]
close $handle
set exempt {}
foreach {-> what names} [regexp -all -inline {what\s*=\s*"(\w+)"\s*names\s*=\s*\[((?:\s*"[^"]*"\s*,?)*)\s*\]} $text] {
  foreach {-> name} [regexp -all -inline {"([^"]+)"} $names] {
    dict set exempt $name $what
  }
}
if {[dict size $exempt] == 0} {
  fail "no constant_output or unread_input names found in $config"
  stop
}
puts "Ports allowed without arcs: [dict size $exempt] (from $config)"

# Give each port its clock, budget in ps and edge
# The budgets are the specification's, counted from the mean clock arrival
# at the block's registers.
proc port_group {bit} {
  regexp {^(\w+)(\[(\d+)\])?$} $bit -> base - index
  switch -glob -- $base {
    clk { return {clock clk 0 south} }
    axil_clk { return {clock axil_clk 0 north} }
    s_axis_* { return {{LLR stream} clk 450 west} }
    m_axis_* { return {{decoded stream} clk 400 east} }
    stat_* { return {status clk 500 east} }
    rst_n { return {{core reset} clk 500 south} }
    s_axil_* { return {AXI4-Lite axil_clk 1100 north} }
    axil_rst_n { return {{AXI4-Lite reset} axil_clk 500 north} }
    scan_en { return {{scan enable} clk 500 south} }
    scan_* {
      if {$index eq "15"} {
        return {{scan chain 15} axil_clk 500 south}
      }
      return {scan clk 500 south}
    }
  }
  return {}
}
dict for {bit direction} $bits {
  if {[port_group $bit] eq ""} {
    fail "port $bit belongs to no port group"
  }
}

# Read the technology, the cells and the macro's abstract
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
puts "Reading $macro_lef"
read_lef $macro_lef
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster tdec]
if {$master eq "NULL"} {
  fail "$macro_lef has no macro tdec"
  stop
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Check the class and the outline
set width [$master getWidth]
set height [$master getHeight]
puts "Macro tdec: class [$master getType], [microns $width] x [microns $height] um"
if {[$master getType] ne "BLOCK"} {
  fail "tdec is of class [$master getType], not BLOCK"
}
lassign $die_expected die_width die_height
if {abs([microns $width] - $die_width) > 0.0005 || abs([microns $height] - $die_height) > 0.0005} {
  fail "tdec is [microns $width] x [microns $height] um, not the fixed die of $die_width x $die_height um"
}

# Read the platform's routing tracks
set tracks {}
set handle [open $tracks_tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)} $line -> layer x_offset x_pitch y_offset y_pitch]
      && ![dict exists $tracks $layer]} {
    dict set tracks $layer [list $x_offset $x_pitch $y_offset $y_pitch]
  }
}
close $handle

# Check the signal pins against the netlist
# Each pin must touch its group's edge on a signal layer, centred on a track.
puts "Checking the LEF pins"
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
set found 0
set by_layer {}
foreach bit [dict keys $bits] {
  set mterm [$master findMTerm $bit]
  if {$mterm eq "NULL"} {
    fail "LEF lacks pin $bit"
    continue
  }
  incr found
  set want [string toupper [dict get $bits $bit]]
  if {[$mterm getIoType] ne $want} {
    fail "LEF pin $bit is [$mterm getIoType], the netlist has $want"
  }
  if {[$mterm getSigType] ne "SIGNAL"} {
    fail "LEF pin $bit is of use [$mterm getSigType], not SIGNAL"
  }
  set edge [lindex [port_group $bit] 3]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      incr shapes
      set name [$layer getName]
      dict incr by_layer $name
      if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_signal_level} {
        fail "LEF pin $bit is on $name, above the signal layers"
      }
      set side [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" :
                      [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : "inside"}]
      if {$side ne $edge} {
        fail "LEF pin $bit is on the $side edge, not $edge"
      }
      if {[dict exists $tracks $name]} {
        lassign [dict get $tracks $name] x_offset x_pitch y_offset y_pitch
        if {[$layer getDirection] eq "VERTICAL"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set offset $x_offset
          set pitch $x_pitch
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set offset $y_offset
          set pitch $y_pitch
        }
        set steps [expr {($centre - $offset) / $pitch}]
        if {abs($steps - round($steps)) > 0.001} {
          fail "LEF pin $bit on $name is centred at $centre um, off the $pitch um tracks"
        }
      } else {
        fail "LEF pin $bit is on $name, which has no tracks in $tracks_tcl"
      }
    }
  }
  if {$shapes == 0} {
    fail "LEF pin $bit has no shapes"
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && ![dict exists $bits [$mterm getName]]} {
    lappend extra [$mterm getName]
  }
}
if {[llength $extra] > 0} {
  fail "LEF has signal pins the netlist lacks: [join $extra {, }]"
}
puts "Signal pins: $found of [dict size $bits] found, shapes by layer: $by_layer"

# Check the supply pins
# The chip feeds the block from above, so every supply shape must be on M9.
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fail "LEF lacks supply pin $net"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    fail "LEF pin $net is of use [$mterm getSigType], not $use"
  }
  set straps 0
  set widths {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} {
        fail "LEF supply pin $net has a shape on [expr {$layer eq "NULL" ? "a via" : [$layer getName]}], not M9"
        continue
      }
      incr straps
      dict incr widths [microns [expr {min([$box getDX], [$box getDY])}]]
    }
  }
  if {$straps == 0} {
    fail "LEF supply pin $net has no shapes"
  }
  puts "Supply pin $net: $straps straps on M9, widths in um: $widths"
}

# Check the obstructions
# Every layer the block uses must be closed to chip routing over the outline.
puts "Checking the obstructions"
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $covered $name]} {
    dict set covered $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign [dict get $covered $name] x0 y0 x1 y1
    dict set covered $name [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $covered $name]} {
    fail "LEF has no obstruction on $name"
  } elseif {[dict get $covered $name] ne [list 0 0 $width $height]} {
    fail "LEF obstruction on $name spans [dict get $covered $name], not the outline"
  }
}
set under 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [dict exists $covered [[$box getTechLayer] getName]]} {
        incr under
        break
      }
    }
  }
}
puts "Obstructed layers: [dict keys $covered]"
puts "Note: $under signal pins lie under the obstruction of their own layer"

# Read the Liberty view of this corner
define_corners $corner
read_liberty -corner $corner $driver_lib
puts "Reading $macro_lib"
read_liberty -corner $corner $macro_lib
if {[llength [get_lib_cells -quiet */tdec]] != 1} {
  fail "expected one Liberty cell tdec, found [llength [get_lib_cells -quiet */tdec]]"
  stop
}
set lib_pins 0
dict for {bit direction} $bits {
  set lib_pin [get_lib_pins -quiet */tdec/$bit]
  if {[llength $lib_pin] == 0} {
    fail "Liberty lacks pin $bit"
    continue
  }
  incr lib_pins
  if {[get_property $lib_pin direction] ne $direction} {
    fail "Liberty pin $bit is [get_property $lib_pin direction], the netlist has $direction"
  }
}
puts "Liberty pins: $lib_pins of [dict size $bits] found"

# Write and read the top level
# One tdec instance with every port wired to a top-level port of its own name
file mkdir $work
set top_file $work/views_top.v
set handle [open $top_file w]
puts $handle "// Generated by scripts/views_check.tcl from the header of $netlist"
puts $handle "module views_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $handle "  [join [concat $direction $range $name]];"
}
puts $handle "  tdec u_tdec ("
puts $handle [join [lmap port $ports {string cat "    ." [lindex $port 0] "(" [lindex $port 0] ")"}] ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle
puts "Reading $top_file"
read_verilog $top_file
if {[catch {link_design views_top} message]} {
  fail "link_design: $message"
  stop
}
set block [ord::get_db_block]

# Make a floorplan with 21.6 um around the macro
# 2.16 um is a whole number of M4 and M5 pitches, sites and rows, so the
# macro's pins stay on the top level's tracks.
set margin 21.6
set die_x [expr {[microns $width] + 2 * $margin}]
set die_y [expr {[microns $height] + 2 * $margin}]
set die_x [expr {ceil($die_x / 2.16) * 2.16}]
set die_y [expr {ceil($die_y / 2.16) * 2.16}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site asap7sc7p5t
set inst [$block findInst u_tdec]
if {$inst eq "NULL"} {
  fail "the top level has no instance u_tdec"
  stop
}
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
puts [format "Placed u_tdec at (%s, %s) in a %.3f x %.3f um die, %d pins" \
  [microns [$box xMin]] [microns [$box yMin]] $die_x $die_y [llength [$inst getITerms]]]

# Connect the supplies and look for open pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open_pins {}
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] eq "NULL"} {
    lappend open_pins [[$iterm getMTerm] getName]
  }
}
if {[llength $open_pins] > 0} {
  fail "u_tdec has [llength $open_pins] unconnected pins: [join [lrange $open_pins 0 9] {, }]"
}
puts "Unconnected pins: [llength $open_pins]"

# Create the clocks as the functional constraints define them
set handle [open $func_sdc]
set clocks 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*create_clock\s} $line]} {
    puts "Clock: [string trim $line]"
    eval $line
    incr clocks
  }
}
close $handle
if {$clocks == 0} {
  fail "no create_clock in $func_sdc"
  stop
}
set_propagated_clock [all_clocks]

# Read the clock latency inside the block
set latency {}
sta::with_output_to_variable report { report_clock_latency -include_internal_latency }
set clock ""
set edge ""
foreach line [split $report "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set edge ""
  } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
  } elseif {$edge eq "rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) internal clock latency} $line -> early late]} {
    dict set latency $clock [list $early $late]
  }
}
foreach clock {clk axil_clk} {
  set lib_pin [get_lib_pins -quiet */tdec/$clock]
  if {[llength $lib_pin] == 0 || ![get_property $lib_pin is_clock]} {
    fail "Liberty pin $clock is not a clock"
  }
  if {![dict exists $latency $clock]} {
    fail "Liberty gives no clock-tree latency for $clock"
  } else {
    puts "Latency inside the block, $clock rising: [join [dict get $latency $clock] { to }] ps"
  }
}

# Check the timing arcs of every port
# Inputs need setup and hold from their own clock, outputs a clock-to-output
# arc from it, except for the ports that sign-off allows to be unread or
# constant.
puts "Checking the timing arcs"
set outputs [get_ports -quiet [lmap {bit direction} $bits {if {$direction ne "output"} continue; set bit}]]
set_load 4 $outputs
set_load 10 [get_ports -quiet s_axil_*]
set arcs 0
set figures {}
set combinational {}
dict for {bit direction} $bits {
  lassign [port_group $bit] group clock budget
  if {$group eq "clock"} {
    continue
  }
  set pin [get_pins -quiet u_tdec/$bit]
  if {[llength $pin] == 0} {
    fail "u_tdec has no pin $bit"
    continue
  }
  set found {}
  if {$direction eq "input"} {
    set edges [get_timing_edges -from [get_pins u_tdec/$clock] -to $pin]
  } else {
    set edges [get_timing_edges -to $pin]
  }
  foreach edge $edges {
    set role [$edge role]
    if {$role eq "combinational"} {
      lappend combinational [get_property $edge full_name]
      continue
    }
    if {$role ni {setup hold {Reg Clk to Q}}} {
      continue
    }
    set from [get_full_name [get_property $edge from_pin]]
    if {$from ne "u_tdec/$clock"} {
      continue
    }
    set value [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    dict set found $role $value
    set key [list $group $direction $role]
    if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
      dict set figures $key $value
    }
    incr arcs
  }
  set need [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
  foreach role $need {
    if {![dict exists $found $role]} {
      if {[dict exists $exempt $bit]} {
        continue
      }
      fail [format "%s has no %s arc from %s" $bit [expr {$role eq "Reg Clk to Q" ? "clock-to-output" : $role}] $clock]
    }
  }
}
puts "Arcs: $arcs from the port clocks"
foreach arc [lsort -unique $combinational] {
  puts "Combinational arc: $arc"
}

# Time the ports against their budgets
# Registers outside the block are clocked anywhere within the block's own
# latency range, which is harsher than the specification's mean arrival.
# No uncertainty or derate is applied.
puts "Timing the ports at the $corner corner"
foreach clock {clk axil_clk} {
  if {![dict exists $latency $clock]} {
    continue
  }
  create_clock -name ${clock}_io -period [get_property [get_clocks $clock] period]
  lassign [dict get $latency $clock] early late
  set_clock_latency -min $early [get_clocks ${clock}_io]
  set_clock_latency -max $late [get_clocks ${clock}_io]
}
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -quiet [lmap {bit direction} $bits {
  if {$direction ne "input" || [lindex [port_group $bit] 0] eq "clock"} continue; set bit}]]
set groups {}
dict for {bit direction} $bits {
  lassign [port_group $bit] group clock budget
  if {$group eq "clock" || ![dict exists $latency $clock]} {
    continue
  }
  dict lappend groups [list $group $direction $clock $budget] $bit
}
dict for {key members} $groups {
  lassign $key group direction clock budget
  set port_list [get_ports $members]
  if {$direction eq "input"} {
    set_input_delay -clock ${clock}_io -max $budget $port_list
    set_input_delay -clock ${clock}_io -min 0 $port_list
  } else {
    set_output_delay -clock ${clock}_io -max $budget $port_list
    set_output_delay -clock ${clock}_io -min 0 $port_list
  }
}

# Print the worst arc and slack of each port group
puts "Ports at the $corner corner, arcs at the pins, slack against the budget:"
foreach group {{LLR stream} {decoded stream} status {core reset} AXI4-Lite {AXI4-Lite reset} {scan enable} scan {scan chain 15}} {
  foreach direction {input output} {
    set key [lsearch -inline -index 0 [lsearch -all -inline -index 1 [dict keys $groups] $direction] $group]
    if {$key eq ""} {
      continue
    }
    lassign $key group direction clock budget
    set port_list [get_ports [dict get $groups $key]]
    set slacks {}
    foreach path_delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port_list -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to $port_list -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 1]
      }
      set slack ""
      foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      lappend slacks [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
    }
    set worst_arcs {}
    foreach role [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}] {
      set key [list $group $direction $role]
      lappend worst_arcs [expr {[dict exists $figures $key] ? [format %6.1f [dict get $figures $key]] : "none"}]
    }
    if {$direction eq "input"} {
      set arc_text [format "setup %s, hold %s" {*}$worst_arcs]
    } else {
      set arc_text "clock-to-output [lindex $worst_arcs 0]"
    }
    set slack_text [expr {$group eq "scan enable" ? "held low in functional mode" : [format "slack setup %s, hold %s ps" {*}$slacks]}]
    puts [format "  %-15s %-6s %-8s budget %4d ps: %s ps; %s" $group $direction $clock $budget $arc_text $slack_text]
  }
}

# Report a path of each stream
report_checks -from [get_ports s_axis_tdata*] -path_delay max -fields {capacitance slew}
report_checks -from [get_ports s_axis_tdata*] -path_delay min
report_checks -to [get_ports m_axis_*] -path_delay max -fields {capacitance slew}
report_checks -to [get_ports m_axis_*] -path_delay min

# Give the verdict
if {[llength $failures] > 0} {
  stop
}
puts "PASS: views_check $corner: tdec [microns $width] x [microns $height] um, [dict size $bits] signal pins and 2 supply pins, $arcs port arcs, clocks [join [dict keys $latency] { and }]"
