# ============================================================================
# macros.tcl : SRAM placement from the data flow
# ============================================================================
# Every macro keeps R0 or MY so that its M4 pins stay on a vertical face.
# All of them are mirrored (MY) here, which turns the pins east, toward the
# logic that they serve. A macro's y is a multiple of the M4 track pitch, so
# its pins are on track: rounded up at the south edge, down at the north one.

source [file join [file dirname [info script]] setup.tcl]

set plan [floorplan_plan]
set channel     [dict get $plan channel]
set core_left   [dict get $plan core_left]
set core_bottom [dict get $plan core_bottom]
set core_top    [dict get $plan core_top]
set track       0.048
set bottom_y    [expr {ceil($core_bottom / $track - 1e-6) * $track}]

# ----------------------------------------------------------------------------
# Delay line
# ----------------------------------------------------------------------------
# Both banks stand at the west edge, even bank outermost.
lassign [master_size fakeram_256x128] width height
set x $core_left
foreach inst [lsort [lmap entry [instances_of fakeram_256x128] {[lindex $entry 0] getName}]] {
  place_macro -macro_name $inst -location [list $x $bottom_y] -orientation MY
  set x [expr {$x + $width + $channel}]
}

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------
# Roots, then the even and odd fading-state macros, flush with the north
# edge. Sorting by name gives that order.
lassign [master_size fakeram_256x64] width height
set x [dict get $plan band_left]
set y [expr {floor(($core_top - $height) / $track + 1e-6) * $track}]
foreach inst [lsort [lmap entry [instances_of fakeram_256x64] {[lindex $entry 0] getName}]] {
  place_macro -macro_name $inst -location [list $x $y] -orientation MY
  set x [expr {$x + $width + $channel}]
}

# ----------------------------------------------------------------------------
# Coefficient macros
# ----------------------------------------------------------------------------
# Lanes 0 to columns-1 take the top row and the others the bottom row, so
# column C holds lanes C and C+columns. A macro alone in its column is
# centred on its lane stripe.
lassign [master_size fakeregfile_64x64] width height
set columns    [dict get $plan columns]
set lane_top   [dict get $plan lane_top]
set lane_pitch [dict get $plan lane_pitch]
set lanes      [dict get $plan lanes]

foreach entry [instances_of fakeregfile_64x64] {
  lassign $entry inst lane
  set column [expr {$lane % $columns}]
  set x [expr {[dict get $plan coefficient_left] + $column * ($width + $channel)}]

  if {$column + $columns >= $lanes && $lane < $columns} {
    set centre [expr {$lane_top - ($lane + 0.5) * $lane_pitch}]
    set y [expr {min(max($centre - $height / 2, $bottom_y), $lane_top - $height)}]
  } elseif {$lane < $columns} {
    set y [expr {$lane_top - $height}]
  } else {
    set y $bottom_y
  }
  set y [expr {floor($y / $track + 1e-6) * $track}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}
