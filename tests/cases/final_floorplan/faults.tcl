# ============================================================================
# faults.tcl : floorplan faults in a copy of the final database
# ============================================================================
# Each fault must fail its own line: the core narrowed by a tenth (60%
# starting utilization), a macro turned to R90 and the stream's valid
# output moved to the north edge.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Core
set core [$block getCoreArea]
set right [expr {[$core xMin] + 9 * [$core dx] / 10}]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] $right [$core yMax]]
puts "fault: core narrowed to [ord::dbu_to_microns [expr {$right - [$core xMin]}]] um"

# Macro orientation
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus PLACED
  $inst setOrient R90
  $inst setPlacementStatus FIRM
  puts "fault: [$inst getName] turned to R90"
  break
}

# Pin side
set die [$block getDieArea]
set x [ord::dbu_to_microns [expr {([$die xMin] + 3 * [$die xMax]) / 4}]]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name m_axis_tvalid -layer M5 -location [list $x $y] -pin_size {0.024 0.2}
puts "fault: m_axis_tvalid moved to the north edge"

write_db $::env(CHECK_BAD)
