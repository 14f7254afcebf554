# ============================================================================
# write_views.tcl : abstract LEF and netlists of the final database
# ============================================================================

foreach name {VIEWS_ODB VIEWS_LEF VIEWS_NETLIST VIEWS_PG_NETLIST VIEWS_OBS_LAYERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(VIEWS_ODB)]} {
  puts "views: no database $::env(VIEWS_ODB)"
  exit 1
}
read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set top   [$block getName]

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc rect {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Cells without a signal pin (fillers, taps, decaps) are left out of both,
# as the sign-off command's own netlists leave them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
    if {[$master isCore] && [lsearch $signals 1] < 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_NETLIST)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port is written from its own pin shapes, the supplies too, whose
# pins the grid puts on the M9 straps.
set lef [open $::env(VIEWS_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
set uses {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND}
set reach [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [[$box getTechLayer] getName] $box
    }
  }
  if {![llength $shapes]} {
    puts "views: port $name has no pin shape"
    exit 1
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [dict get $directions [$bterm getIoType]] ;"
  puts $lef "    USE [dict get $uses [$bterm getSigType]] ;"
  puts $lef "    PORT"
  foreach {layer box} $shapes {
    puts $lef "      LAYER $layer ;"
    puts $lef "        RECT [rect $box] ;"

    # Depth of the pin from the edge it touches, kept clear of obstruction
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set depths [dict create \
      west  [expr {[$box xMax] - [$die xMin]}] \
      east  [expr {[$die xMax] - [$box xMin]}] \
      south [expr {[$box yMax] - [$die yMin]}] \
      north [expr {[$die yMax] - [$box yMin]}]]
    set side ""
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    if {$side eq ""} {
      puts "views: pin $name on $layer touches no edge of the die"
      exit 1
    }
    set depth [dict get $depths $side]
    if {![dict exists $reach $layer $side] || [dict get $reach $layer $side] < $depth} {
      dict set reach $layer $side $depth
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Each listed layer is obstructed over the whole die, except for the strip
# along an edge that holds that layer's pins, so that the pins stay reachable.
puts $lef "  OBS"
foreach layer $::env(VIEWS_OBS_LAYERS) {
  if {[$tech findLayer $layer] eq "NULL"} {
    puts "views: no layer $layer in the technology"
    exit 1
  }
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  if {[dict exists $reach $layer]} {
    dict for {side depth} [dict get $reach $layer] {
      switch $side {
        west  { set x0 [expr {[$die xMin] + $depth}] }
        east  { set x1 [expr {[$die xMax] - $depth}] }
        south { set y0 [expr {[$die yMin] + $depth}] }
        north { set y1 [expr {[$die yMax] - $depth}] }
      }
    }
  }
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "views: wrote $::env(VIEWS_LEF), $::env(VIEWS_NETLIST) and $::env(VIEWS_PG_NETLIST)"
