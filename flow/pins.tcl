# ============================================================================
# pins.tcl : pin sides from the data flow
# ============================================================================
# The stream enters on the west edge above the delay line, which blocks M4
# along its height, and leaves on the east edge. Clocks, resets, the ring and
# scan use the north edge east of the band macros. Buses keep bit order.

source [file join [file dirname [info script]] setup.tcl]

set plan [floorplan_plan]
set halo [dict get $plan halo]

# Port names of a bus in bit order
proc bus_ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list [$bterm getName] $bit]
    }
  }
  return [lmap entry [lsort -integer -index 1 $bits] {lindex $entry 0}]
}

# ----------------------------------------------------------------------------
# West: stream input
# ----------------------------------------------------------------------------
set bottom [expr {[dict get $plan delay_top] + $halo}]
set top    [dict get $plan core_top]
set_io_pin_constraint -group -order -region left:${bottom}-${top} \
  -pin_names [concat s_axis_tvalid [bus_ports s_axis_tdata]]

# ----------------------------------------------------------------------------
# East: stream output
# ----------------------------------------------------------------------------
set bottom [dict get $plan core_bottom]
set_io_pin_constraint -group -order -region right:${bottom}-${top} \
  -pin_names [concat m_axis_tvalid [bus_ports m_axis_tdata]]

# ----------------------------------------------------------------------------
# North: clocks, resets, ring and scan
# ----------------------------------------------------------------------------
set left  [expr {[dict get $plan band_right] + $halo}]
set right [dict get $plan core_right]
set_io_pin_constraint -region top:${left}-${right} -pin_names [concat \
  clk rst_n ring_clk ring_rst_n scan_en \
  [bus_ports ring_in_data] ring_in_frame [bus_ports ring_out_data] ring_out_frame \
  [bus_ports scan_in] [bus_ports scan_out]]
