# ============================================================================
# views_lef_facts.tcl : die, pins and supply straps of a database
# ============================================================================

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "FAIL views_lef - cannot run: no database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc um {value} { return [format %.4f [expr {double($value) / $::dbu}]] }
proc rect {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }

set facts [open $::env(CHECK_FACTS).part w]
puts $facts [join [list die {*}[rect $die]] \t]

# Pin shapes, one line each
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $facts [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] {*}[rect $box]] \t]
    }
  }
}

# Wires of the supply nets, without vias
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      puts $facts [join [list strap [$net getName] [[$box getTechLayer] getName] {*}[rect $box]] \t]
    }
  }
}
close $facts
file rename -force $::env(CHECK_FACTS).part $::env(CHECK_FACTS)
puts "views_lef_facts: written to $::env(CHECK_FACTS)"
