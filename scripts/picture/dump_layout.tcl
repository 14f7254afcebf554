# ============================================================================
# dump_layout.tcl : instance and pin boxes for the layout picture
# ============================================================================
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

# Die
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

# Instances, by kind and unit
set units {
  g_lane          lane
  u_corr_unit     correlation
  u_fading_gen    fading
  u_ring_if       ring
  u_config_fifo   configuration
  u_config_regs   configuration
  u_output_reduce output
  m_axis          output
  u_stream_in     input
  u_delay_line    input
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    set kind fixed
  }
  set unit other
  foreach {pattern group} $units {
    if {[string match "*$pattern*" $name]} {
      set unit $group
      break
    }
  }
  set box [$inst getBBox]
  puts $out "$kind $unit [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    }
  }
}
close $out
