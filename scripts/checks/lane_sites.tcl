# ============================================================================
# lane_sites.tcl : lane registers still on their assigned sites
# ============================================================================

foreach name {CHECK_ODB LANE_LIST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL lane_sites - cannot run: $name names no file"
    exit 1
  }
}
read_db $::env(CHECK_ODB)

set instances [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

# Each line of the list holds the register, x and y in microns and the
# orientation that the lane placement gave it
set listing [open $::env(LANE_LIST)]
set registers 0
set problems {}
foreach line [split [read $listing] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 4} {
    puts "FAIL lane_sites - cannot run: unparsed line '$line'"
    exit 1
  }
  lassign $line name x y orient
  incr registers
  if {![dict exists $instances $name]} {
    lappend problems "$name is gone"
    continue
  }
  set inst [dict get $instances $name]
  lassign [$inst getLocation] inst_x inst_y
  set place [format "%.3f %.3f %s" [ord::dbu_to_microns $inst_x] [ord::dbu_to_microns $inst_y] [$inst getOrient]]
  set faults {}
  if {$place ne [format "%.3f %.3f %s" $x $y $orient]} {
    lappend faults "at $place, assigned $x $y $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "[$inst getPlacementStatus], not FIXED"
  }
  if {[llength $faults]} {
    lappend problems "$name [join $faults {, }]"
  }
}
close $listing

set database [file rootname [file tail $::env(CHECK_ODB)]]
if {!$registers} {
  puts "FAIL lane_sites - cannot run: $::env(LANE_LIST) lists no register"
  exit 1
}
if {[llength $problems]} {
  puts "FAIL lane_sites [llength $problems]/$registers in $database - e.g. [join [lrange $problems 0 2] {; }]"
  exit 1
}
puts "PASS lane_sites $registers/$registers registers on their sites and FIXED in $database"
