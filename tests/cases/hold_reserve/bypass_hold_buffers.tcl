# ============================================================================
# bypass_hold_buffers.tcl : the hold repairs' buffers taken out
# ============================================================================
# Each hold buffer of a copy of the database, from the resizer's hold
# repairs (hold*) and the last hold stage (eco_hold_buffer_*), is removed and
# its loads are joined to its input net again. That undoes every hold repair
# of the flow, so the endpoints that needed one fall under the reserve.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name] && ![string match eco_hold_buffer_* $name]} continue
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL"} {
    puts "fault: [$inst getName] has an unconnected pin"
    exit 1
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
if {!$removed} {
  puts "fault: no hold buffer in the database"
  exit 1
}
puts "fault: $removed hold buffers removed"

write_db $::env(CHECK_BAD)
