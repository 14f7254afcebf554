# ============================================================================
# slvt_share.tcl : share of SLVT cells in a database
# ============================================================================

set limit 28.0

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "FAIL slvt_share - cannot run: no database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)

# Every standard cell counts, ties and clock cells too. Macros, taps,
# fillers and decaps are left out, since they switch no logic.
set counts [dict create L 0 R 0 SL 0]
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr counted
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
if {!$counted} {
  puts "FAIL slvt_share - cannot run: no standard cell in the database"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $counted}]
set figure [format "%.1f%% (%d of %d cells end in _SL, %d _L, %d _R; taps, fillers, decaps and macros not counted)" \
  $share [dict get $counts SL] $counted [dict get $counts L] [dict get $counts R]]
if {$share > $limit} {
  puts "FAIL slvt_share $figure - above $limit%"
  exit 1
}
puts "PASS slvt_share $figure"
