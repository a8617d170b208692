# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin of the same Vt
# odb can't swap masters with other pins, so each flop is rebuilt under its
# own name. DFFHQN and SDFH both drive only QN, so no polarity changes.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} [$master getName] -> edge vt]} {
    utl::error FLW 901 "[$inst getName] is a [$master getName], which has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan swap: $swapped flops replaced"

# Move inferred clock-gate test enables onto scan_en
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq $scan_en} {
    continue
  }
  $enable disconnect
  $enable connect $scan_en
  incr moved
}
puts "Scan swap: $moved clock-gate test enables moved onto scan_en"

# Remove the tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Scan swap: $removed unused tie cells removed"
