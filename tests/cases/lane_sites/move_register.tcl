# ============================================================================
# move_register.tcl : one lane register moved off its site
# ============================================================================
# The first register of the list is released from FIXED and moved four
# sites east, as a legalizer would move a register that was never fixed.

read_db $::env(CHECK_ODB)

set listing [open $::env(LANE_LIST)]
set name [lindex [split [read $listing] \n] 0 0]
close $listing

foreach inst [[ord::get_db_block] getInsts] {
  if {[string map {\\ ""} [$inst getName]] ne $name} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu 0.216]}] $y
  puts "fault: $name released and moved 0.216 um east"
}

write_db $::env(CHECK_BAD)
