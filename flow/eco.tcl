# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
# Run through the flow's `run` target with FLOW_VARIANT set to the ECO
# variant, whose results folder holds the routed database as 6_eco_in.odb
# with its constraints and extracted parasitics beside it. Writes
# 6_1_fill.odb and .sdc there for the final report.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
# The final report's extraction is read rather than extracting here, since
# extraction reorders the wires of the database that is to be routed again.
read_spef $::env(RESULTS_DIR)/6_eco_in.spef

# The port budgets count from the mean clock arrival, so the constraints are
# read again on the extracted tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

proc report_slack {stage} {
  puts "eco: slack $stage"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

report_slack before

# ----------------------------------------------------------------------------
# Net pins before the repair
# ----------------------------------------------------------------------------
# Kept to count the nets that the repair changed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

set signature [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set signature [$net getName] [net_signature $net]
}

# Existing cells stay where they are, so only new and resized ones move
remove_fillers
set locked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] [[$inst getMaster] getName]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# A register far out on a leaf net of a small gated tree sees the whole wire
# (150 ps of slew on one such pin). Each register clock pin over the bar
# gets a BUFx12 of its own right beside it, which restores a sharp edge.
# SRAM clock pins keep their own buffers from the clock tree step. The
# buffers go in after the incremental global route starts, so that their
# nets are routed (two were left open otherwise). The clock tree step
# already buffers far registers (clock.tcl), so this is a fallback: the
# wires around a buffer inserted here have no extracted parasitics in this
# session, which reads its register's clock early (a 1.65 ps hold miss in
# run 6).
set clock_slew $::env(ECO_CLOCK_SLEW)
set clock_buffers 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  puts [format "eco: clock pin %s at %.1f ps" [get_full_name $pin] $slew]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
    -buffer_name eco_clock_buffer_$clock_buffers -net_name eco_clock_net_$clock_buffers
  incr clock_buffers
}
puts "eco: $clock_buffers clock pins buffered"

# Routing every net again moves slews a little: in run 7, three pins that
# this repair had left just under the slow corner's 320 ps ended 0.01 to
# 1.3% over it. The margin keeps them clear.
# The functional SDC holds scan_en at 0, and a net under case analysis gets
# no slew repair: in run 8 one scan enable net of 91 SE pins on a BUFx10
# ended at 384 ps. The case is released for this repair only.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# The extracted parasitics stay on a net that the repair has changed. A hold
# buffer takes the capture pin off its driver's net, whose old wire then
# still loads the driver in this session, so the path reads slow: in run 8's
# second ECO one scan hop read +19.4 ps here and -3.1 ps at sign-off, with
# 13 fF left on a net that had 4 fF. Hold is therefore repaired again on
# placement estimates of every net, which see the new nets as they are. The
# clock wires are estimated on M5, as in the clock tree step.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_slack "on placement estimates"
repair_timing -hold -hold_margin $::env(ECO_ESTIMATE_HOLD_MARGIN)

# A resized cell may now overlap its neighbours, so it is free to move too
dict for {name master} $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}

detailed_placement

dict for {name master} $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# ----------------------------------------------------------------------------
# Hold slack as this session sees it
# ----------------------------------------------------------------------------
# Kept to compare with sign-off's extraction endpoint by endpoint, which
# sets the hold margin above
report_checks -path_delay min -corner BC -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 40 -format end > $::env(REPORTS_DIR)/6_eco_hold_endpoints.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Routing only the changed nets among the old wires converged slowly (863
# violations after the first pass, 690 after the second) and then stopped
# on pins of untouched nets that had lost their access points (DRT-1231).
# Every signal net is therefore routed again from the new guides. The clock
# nets keep their wires unless the repair changed them: routed again, they
# moved the arrivals under the hold repair (a hop went from +13 ps here to
# -2.9 ps at sign-off in run 8).
global_route -end_incremental

set changed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set same [expr {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]}]
  if {!$same} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {$same && [$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
}
puts "eco: $changed nets changed, $kept clock nets keep their wires, every other net routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
