# ============================================================================
# release_paths.tcl : lockup hop and SRAM paths, one corner
# ============================================================================
# Environment: PATHS_ODB, PATHS_SPEF, PATHS_SDC, PATHS_LIBS (a file that
# lists one corner's Liberty files) and PATHS_SET, which is lockup (for the
# shift mode) or sram (for the functional mode). PATHS_SDC is the views'
# evaluated SDC of that mode and corner (build/views_work/MODE-CORNER.evaluated.sdc,
# in ps); sign-off's effective.sdc is in ns and gives meaningless slacks
# without an error. Fails if the lockup latch, an SRAM or a timed path is
# missing.

foreach lib [split [string trim [read [open $::env(PATHS_LIBS)]]]] {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

proc worst_path {label args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL release_paths: no timed path for $label"
    exit 1
  }
  set path [lindex [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
  puts [format "%-22s slack %9.1f ps  %s -> %s" $label [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set path_set $::env(PATHS_SET)
if {$path_set ni {lockup sram}} {
  puts "FAIL release_paths: PATHS_SET is $path_set, not lockup or sram"
  exit 1
}

# Scan hop out of the lockup latch
if {$path_set eq "lockup"} {
  set latch [get_cells -quiet scan_lockup_0]
  if {[llength $latch] != 1} {
    puts "FAIL release_paths: no cell scan_lockup_0"
    exit 1
  }
  worst_path "lockup hop hold" -from $latch -path_delay min
  worst_path "lockup hop setup" -from $latch -path_delay max
  exit 0
}

# Paths into and out of the SRAM macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {![llength $macros]} {
  puts "FAIL release_paths: no SRAM macro found"
  exit 1
}
worst_path "SRAM inputs hold" -to $macros -path_delay min
worst_path "SRAM inputs setup" -to $macros -path_delay max
worst_path "SRAM outputs hold" -from $macros -path_delay min
worst_path "SRAM outputs setup" -from $macros -path_delay max
