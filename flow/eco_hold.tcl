# ============================================================================
# eco_hold.tcl : last hold repair on the routed, extracted database
# ============================================================================
# Run through the flow's `run` target with FLOW_VARIANT set to the hold
# variant, whose results folder holds the timing ECO's final database as
# 6_eco_in.odb with its constraints and its own extraction beside it. Writes
# 6_1_fill.odb and .sdc there for the final report.
#
# The timing ECO repairs hold on a view in which the nets that it changes
# have stale or estimated wires, so a few endpoints end lower at sign-off
# than it saw them: in run 10 the lane 0 and lane 1 coefficient macros'
# wdata_in[12] read +11.1 and +13.4 ps in the ECO and +4.5 and +6.2 ps at
# sign-off. This stage reads the extracted wires of every net, and gives
# each endpoint under the margin a delay buffer right beside its pin, so
# that the driver net keeps its wire up to that point and the new net is a
# stub. The clock nets keep their wires. Every other net is routed again
# from its guides, as in the ECO: routed among the kept wires, the three
# changed nets of run 12's first trial left 408, 397 and 395 violations
# after three passes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set margin $::env(ECO_FINAL_HOLD_MARGIN)
set setup_room $::env(ECO_FINAL_SETUP_ROOM)
set buffer_cell $::env(ECO_FINAL_HOLD_BUFFER)

# Every corner reads the extraction. Read once with both corners loaded, the
# fast corner saw hold up to 6 ps better than a session that reads it for
# each corner, as sign-off's single-corner runs do: on run 21's ECO database
# 8.91 ps against 2.98 ps at the worst endpoint.
set corners [sta::scenes]
if {![llength $corners]} {
  error "eco_hold: no timing corner is defined"
}
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

proc report_slack {stage} {
  puts "eco_hold: slack $stage"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  puts "eco_hold: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Endpoints under the margin, the worst over every corner, as
# {pin slack} pairs in ps
proc hold_ends {bar} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $bar] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}

report_slack before
set before [hold_ends $margin]
puts "eco_hold: [llength $before] endpoints under $margin ps of hold"

set signature [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signature [$net getName] [net_signature $net]
  }
}

# Existing cells stay where they are, so only the new buffers move. Only
# the cells locked here are released afterwards, since the macros and taps
# come in LOCKED and must stay so.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# One delay buffer beside each endpoint pin, again while it stays under
# ----------------------------------------------------------------------------
set inserted 0
set skipped {}
for {set round 1} {$round <= 3} {incr round} {
  set ends [hold_ends $margin]
  if {$ends eq {}} {
    break
  }
  foreach end $ends {
    lassign $end name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # An output port: its hold is the top's budget, not a pin to delay
      lappend skipped "$name (port)"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_room} {
      lappend skipped [format "%s (setup %.1f ps)" $name $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_hold_buffer_$inserted -net_name eco_hold_net_$inserted
    puts [format "eco_hold: round %d, %s at %.2f ps, %s at (%.2f, %.2f), setup %.1f ps" \
      $round $name $slack $buffer_cell $x $y $setup]
    incr inserted
  }
}
puts "eco_hold: $inserted buffers inserted"
foreach name [lsort -unique $skipped] {
  puts "eco_hold: left under the margin: $name"
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

report_slack "after the buffers, before routing"
set after [hold_ends $margin]
puts "eco_hold: [llength $after] endpoints under $margin ps of hold before routing"
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 40 -format end > $::env(REPORTS_DIR)/6_eco_hold_final_endpoints.rpt

# ----------------------------------------------------------------------------
# Routing: the clock nets keep their wires, every other net is routed again
# ----------------------------------------------------------------------------
global_route -end_incremental

set changed {}
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set same [expr {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]}]
  if {!$same} {
    lappend changed $name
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
puts "eco_hold: [llength $changed] nets changed: [join $changed {, }]; $kept clock nets keep their wires, every other net routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_hold_drc.rpt \
  -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
