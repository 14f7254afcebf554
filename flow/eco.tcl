# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
# Run through the flow's `run` target with FLOW_VARIANT set to the ECO
# variant, whose results folder holds the routed database as 6_eco_in.odb.
# Writes 6_1_fill.odb and .sdc there for the final report.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Parasitics from the routed wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_in.spef
read_spef $::env(RESULTS_DIR)/6_eco_in.spef

proc report_slack {stage} {
  puts "eco: slack $stage"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_slack before

# ----------------------------------------------------------------------------
# Net pins before the repair
# ----------------------------------------------------------------------------
# A net whose pins change or whose cells move loses its wires, so that the
# router lays it again. Every other net keeps its routing.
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
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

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
# Wires of the changed nets
# ----------------------------------------------------------------------------
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
