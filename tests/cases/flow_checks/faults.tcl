# ============================================================================
# faults.tcl : known faults in a copy of the placed design
# ============================================================================
# Each fault must make its own line of check_placed.tcl fail: a macro turned
# to R90, a stream input on the north edge, a cell off the supply, a broken
# scan chain (an unconstrained scan input) and a constraint on a pin that
# does not exist.

read_db $::env(FLOW_RESULTS)/3_3_place_gp.odb
set block [ord::get_db_block]

# Macro orientation
foreach inst [$block getInsts] {
  if {[string match *u_roots.u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] turned to R90"
  }
}

# Pin side
set die [$block getDieArea]
set x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name {s_axis_tdata[0]} -layer M5 -location [list $x $y] -pin_size {0.024 0.2}
puts "fault: s_axis_tdata\[0\] moved to the north edge"

# Supply and scan: the first scan flop found loses VDD and its scan input
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  [$inst findITerm VDD] disconnect
  [$inst findITerm SI] disconnect
  puts "fault: [$inst getName] loses VDD and SI"
  break
}

write_db $::env(FLOW_BAD)/3_3_place_gp.odb

# Constraint that matches nothing
set source [open $::env(FLOW_SDC)]
set copy [open $::env(FLOW_BAD)/constraints.sdc w]
puts $copy [read $source]
puts $copy "set_multicycle_path 2 -setup -to \[get_pins {u_missing.stage1/D}\]"
close $copy
close $source
puts "fault: a multicycle path to a pin that does not exist"
