# ============================================================================
# hold_reserve.tcl : hold at FF against the reserve for a chip top, one mode
# ============================================================================
# Specification section 6.5: hold is met at FF with 6 ps to spare, because a
# chip top that times the slice flat reads a block's internal hold up to
# 6 ps worse than the block does alone. Every endpoint counts, ports too.
#
# Environment: CHECK_ODB (the final database), CHECK_LIBS (the FF Liberty
# files), CHECK_SPEF (sign-off's FF extraction), CHECK_SDC (the mode's
# constraints) and CHECK_MODE (its name, for the report).

set reserve 6.0

foreach name {CHECK_ODB CHECK_LIBS CHECK_SPEF CHECK_SDC CHECK_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold_reserve - cannot run: $name is not set"
    exit 1
  }
}
set mode $::env(CHECK_MODE)
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file isfile $file]} {
    puts "FAIL hold_reserve $mode - cannot run: no file $file"
    exit 1
  }
}

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set paths [find_timing_paths -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "FAIL hold_reserve $mode - cannot run: no timed hold path"
  exit 1
}
set worst {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "" || ![string is double $slack]} {
    puts "FAIL hold_reserve $mode - cannot run: unreadable slack '$slack'"
    exit 1
  }
  lappend worst [list $slack [get_full_name [get_property $path endpoint]]]
}
set worst [lsort -real -index 0 $worst]
foreach entry $worst {
  puts [format "hold_reserve %s: %.2f ps at %s" $mode {*}$entry]
}
lassign [lindex $worst 0] slack endpoint
set figure [format "%.2f ps at FF, %s mode, at %s" $slack $mode $endpoint]
if {$slack < $reserve} {
  puts "FAIL hold_reserve $figure - under the $reserve ps reserve"
  exit 1
}
puts "PASS hold_reserve $figure - at least the $reserve ps reserve"
