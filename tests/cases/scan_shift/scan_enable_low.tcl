# ============================================================================
# scan_enable_low.tcl : one scan flop with its enable tied low
# ============================================================================
# The fault of a scan swap that leaves one flop's SE off scan_en: in shift
# the flop loads its functional input, so its chain loses the pattern.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set tie [odb::dbInst_create $block $tie_master scan_fault_tie]
  set net [odb::dbNet_create $block scan_fault_low]
  [$tie findITerm L] connect $net
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $net
  puts "fault: SE of [$inst getName] tied low"
  break
}

write_db $::env(CHECK_BAD)
