# ============================================================================
# setup.tcl : floorplan geometry shared by the flow scripts
# ============================================================================
# Every position is derived from the core box, the macro masters and the
# number of lanes (the count of coefficient macros), so one set of scripts
# serves TAPS 6, 8 and 10. Lengths are in microns.

# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 910 "no master $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# An instance name without the escapes that the netlist reader adds
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Instances of a master, as {instance number} pairs sorted by the first
# bracketed number in the instance name (the lane for the coefficient macros)
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set number 0
    regexp {\[(\d+)\]} [plain_name $inst] -> number
    lappend found [list $inst $number]
  }
  return [lsort -integer -index 1 $found]
}

# ----------------------------------------------------------------------------
# Floorplan plan
# ----------------------------------------------------------------------------
# Returns a dict with the core box, the keep-outs, the macro columns and the
# lane stripes. Stripe J runs from lane_top - (J+1)*lane_pitch to
# lane_top - J*lane_pitch, lane 0 to the north.
proc floorplan_plan {} {
  set core [[ord::get_db_block] getCoreArea]
  set plan [dict create \
    core_left   [microns [$core xMin]] \
    core_bottom [microns [$core yMin]] \
    core_right  [microns [$core xMax]] \
    core_top    [microns [$core yMax]]]

  # Keep-out around every macro, and the channel between two macros, wide
  # enough that no row is left in it
  set halo $::env(FLOORPLAN_HALO)
  set channel [expr {2 * $halo}]
  dict set plan halo $halo
  dict set plan channel $channel

  lassign [master_size fakeram_256x128] delay_width delay_height
  lassign [master_size fakeram_256x64] band_width band_height
  lassign [master_size fakeregfile_64x64] coefficient_width coefficient_height

  # Delay line, two macros side by side at the west edge
  set delay_right [expr {[dict get $plan core_left] + 2 * $delay_width + $channel}]
  dict set plan delay_top [expr {[dict get $plan core_bottom] + $delay_height}]
  dict set plan delay_right $delay_right

  # North band: roots and fading macros side by side, flush with the north edge
  set band_macros [llength [instances_of fakeram_256x64]]
  set band_bottom [expr {[dict get $plan core_top] - $band_height}]
  dict set plan band_bottom $band_bottom
  dict set plan band_left [expr {$delay_right + $channel}]
  dict set plan band_right [expr {$delay_right + $band_macros * ($band_width + $channel)}]

  # Lanes below the band, with the coefficient macros in ceil(LANES/2) columns
  set lanes [llength [instances_of fakeregfile_64x64]]
  set columns [expr {($lanes + 1) / 2}]
  set lane_top [expr {$band_bottom - $channel}]
  dict set plan lanes $lanes
  dict set plan columns $columns
  dict set plan lane_top $lane_top
  dict set plan lane_pitch [expr {($lane_top - [dict get $plan core_bottom]) / $lanes}]
  dict set plan coefficient_left [expr {$delay_right + $channel}]
  dict set plan lane_left [expr {$delay_right + $channel + $columns * ($coefficient_width + $channel)}]

  return $plan
}
