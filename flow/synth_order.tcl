# ============================================================================
# synth_order.tcl : pass-through buffers in a fixed order
# ============================================================================
# Yosys adds a buffer for every pass-through wire in the order of its own
# connection list, which follows memory addresses. Two checkouts in folders
# of different names therefore gave the same buffers in a different order
# and under other names, and every later stage diverged. The buffers are
# made again here, sorted by the net they drive, under the same set of names.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set buffers {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend buffers $inst
  }
}

set names {}
set entries {}
foreach inst $buffers {
  lappend names [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  lappend entries [list [$output getName] [$input getName]]
  odb::dbInst_destroy $inst
}

set names [lsort -dictionary $names]
foreach entry [lsort -index 0 $entries] name $names {
  lassign $entry output input
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect [$block findNet $input]
  [$inst findITerm Y] connect [$block findNet $output]
}
puts "synth_order: [llength $buffers] pass-through buffers in net order"
