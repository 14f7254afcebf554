# ============================================================================
# lane_placement.tcl : bit-ordered lane register columns
# ============================================================================
# Each lane's multiplier-output, accumulator and output registers stand in
# columns of 30 bits, bit 0 to the south, in flow order from west to east.
# The columns have the same x in every lane and are centred on the lane's
# stripe. The registers are found by name after the scan swap and fixed
# (FIRM is the database's name for the FIXED status of DEF).

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set plan [floorplan_plan]
set core_left   [dict get $plan core_left]
set core_bottom [dict get $plan core_bottom]
set lane_left   [expr {[dict get $plan lane_left] + [dict get $plan halo]}]
set lane_width  [expr {[dict get $plan core_right] - $lane_left}]

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------
# A register array can come out of synthesis as NAME[element][bit] or as
# one flat vector, NAME[k], with element 0 in the top bits.
set register_width 30
set names {product_re_sum product_re_carry product_im_sum product_im_carry acc_re acc_im lane_out_re lane_out_im}
set pattern {^g_lane\[(\d+)\]\.u_lane\.(?:u_multiplier\.)?([a-z_]+)\[(\d+)\](?:\[(\d+)\])?\$}

set found [dict create]
foreach inst [$block getInsts] {
  if {![regexp $pattern [plain_name $inst] -> lane name first second]} continue
  if {$name ni $names} continue
  dict lappend found [list $lane $name] [list $inst $first $second]
}

set registers [dict create]
dict for {key bits} $found {
  lassign $key lane name
  set top [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 1}]]
  set elements [expr {$top / $register_width + 1}]
  foreach bit $bits {
    lassign $bit inst first second
    if {$second ne ""} {
      dict set registers [list $lane $name $first $second] $inst
    } elseif {$elements == 1} {
      dict set registers [list $lane $name 0 $first] $inst
    } else {
      set element [expr {$elements - 1 - $first / $register_width}]
      dict set registers [list $lane $name $element [expr {$first % $register_width}]] $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# One column for each register (or array element) of lane 0, in flow order:
# multiplier output, accumulator, output register. The accumulator columns
# run from its last stage, which feeds the adder together with the
# multiplier output, to its first stage, which the adder loads together with
# the output register, so the adder sits between its inputs and outputs.
# Real and imaginary columns alternate.
proc elements {registers name} {
  return [lsort -integer -unique [lmap key [dict keys $registers [list 0 $name * *]] {lindex $key 2}]]
}

set columns {}
foreach name {product_re_sum product_re_carry product_im_sum product_im_carry} {
  foreach element [elements $registers $name] { lappend columns [list $name $element 0] }
}
foreach element [lsort -integer -decreasing [elements $registers acc_re]] {
  foreach name {acc_re acc_im} { lappend columns [list $name $element 1] }
}
foreach element [elements $registers lane_out_re] {
  foreach name {lane_out_re lane_out_im} { lappend columns [list $name $element 2] }
}
foreach name $names {
  if {![llength [elements $registers $name]]} {
    utl::error FLW 920 "lane_placement: no register $name found in lane 0"
  }
}

# The columns start at 40% of the lane width, so the multiplier and the
# operand registers have room to the west and the reduction to the east.
# The gap after the multiplier output holds the adder's carry-save row.
set column_pitch 2.16
set group_gaps   {0 4.32 0}
set first_x      [expr {$lane_left + 0.40 * $lane_width}]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
set row_height 0.27
set site_width 0.054
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend taps [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
  }
}

# The first x at or after x where a cell of the given width overlaps no tap
# in the rows between bottom and top
proc clear_of_taps {x width bottom top taps} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach tap $taps {
      lassign $tap left right y
      if {$y < $bottom - 0.01 || $y > $top + 0.01} continue
      if {$x < $right - 0.001 && $x + $width > $left + 0.001} {
        set x $right
        set moved 1
      }
    }
  }
  return $x
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set lanes      [dict get $plan lanes]
set lane_top   [dict get $plan lane_top]
set lane_pitch [dict get $plan lane_pitch]
set span       [expr {$register_width * $row_height}]
set flop_width [lindex [master_size SDFHx1_ASAP7_75t_L] 0]

set placed 0
set missing 0
set record {}
set x $first_x
set previous_group 0
foreach column $columns {
  lassign $column name element group
  if {$group != $previous_group} {
    set x [expr {$x + [lindex $group_gaps $group]}]
    set previous_group $group
  }
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set x [clear_of_taps $x $flop_width $core_bottom $lane_top $taps]

  for {set lane 0} {$lane < $lanes} {incr lane} {
    set centre [expr {$lane_top - ($lane + 0.5) * $lane_pitch}]
    set first_row [expr {round(($centre - $span / 2 - $core_bottom) / $row_height)}]
    for {set bit 0} {$bit < $register_width} {incr bit} {
      set key [list $lane $name $element $bit]
      if {![dict exists $registers $key]} {
        incr missing
        continue
      }
      set inst [dict get $registers $key]
      set y [expr {$core_bottom + ($first_row + $bit) * $row_height}]
      set x_dbu [ord::microns_to_dbu $x]
      set y_dbu [ord::microns_to_dbu $y]
      $inst setOrient [dict get $row_orient $y_dbu]
      $inst setLocation $x_dbu $y_dbu
      $inst setPlacementStatus FIRM
      lappend record [format "%-56s %10.3f %10.3f %s" [plain_name $inst] $x $y [$inst getOrient]]
      incr placed
    }
  }
  set x [expr {$x + $column_pitch}]
}

# The list of placed registers, to compare one build with the next
set file [open $::env(REPORTS_DIR)/lane_placement.txt w]
puts $file [join [lsort $record] \n]
close $file

puts "lane_placement: $placed registers fixed in [llength $columns] columns of $lanes lanes, $missing bits absent from the netlist"
