# ============================================================================
# swap_to_slvt.tcl : RVT cells swapped to their SLVT twins
# ============================================================================
# Every RVT cell of a copy of the database takes its SLVT master, as a
# repair with no cap on SLVT would, which puts the share far above 28%.

read_db $::env(CHECK_ODB)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  if {[$inst swapMaster $twin]} { incr swapped }
}
puts "fault: $swapped RVT cells swapped to SLVT"

write_db $::env(CHECK_BAD)
