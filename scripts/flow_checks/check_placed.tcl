# ============================================================================
# check_placed.tcl : placed design against the floorplan and scan targets
# ============================================================================
# Run in openroad from the project root. The flow's settings arrive in the
# environment (see the Makefile's flow-check target). Every check prints one
# PASS or FAIL line, and the script exits 1 on any failure or on a check
# that cannot run.

set failures 0
proc result {name problems {detail ""}} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name: [llength $problems] found, e.g. [join [lrange $problems 0 4] {; }]"
  } else {
    puts "PASS $name $detail"
  }
}

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc plain {name} { return [string map {\\ ""} $name] }

foreach name {FLOW_RESULTS FLOW_SDC FLOW_PLATFORM_TCL FLOW_LIBS FLOW_HALO FLOW_UTILIZATION FLOW_ASPECT FLOW_MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

# ============================================================================
# Design
# ============================================================================
source $::env(FLOW_PLATFORM_TCL)
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/3_3_place_gp.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo $::env(FLOW_HALO)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ============================================================================
# Constraints
# ============================================================================
# Every object query in the SDC must find something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
  lappend unmatched "read_sdc: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename checked_$command $command
}
result "constraints match objects" $unmatched

# Unconstrained endpoints and the rest of check_setup
set problems {}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  foreach object [lrange $error 1 end] {
    lappend problems "[lindex $error 0] $object"
  }
}
result "check_setup" $problems

# ============================================================================
# Macros
# ============================================================================
set grid [$tech getManufacturingGrid]
set problems {}
foreach inst $macros {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend problems "$name not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "$name overlaps [plain [$other getName]]"
    }
  }
}
result "macros legal, R0 or MY" $problems "([llength $macros] macros)"

# Keep-outs: no row, and no fixed or legalized cell, within the halo of a
# macro. Global placement alone does not keep cells on rows.
set keep_out [ord::microns_to_dbu $halo]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keep_out + 1}]
  set y0 [expr {[$box yMin] - $keep_out + 1}]
  set x1 [expr {[$box xMax] + $keep_out - 1}]
  set y1 [expr {[$box yMax] + $keep_out - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      lappend problems "row [$row getName] within the halo of [plain [$inst getName]]"
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    if {![$cell isFixed] && ![string match TAPCELL* [[$cell getMaster] getName]]} continue
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
      lappend problems "[plain [$cell getName]] within the halo of [plain [$inst getName]]"
    }
  }
}
result "macro keep-outs of $halo um" $problems

# ============================================================================
# Supply
# ============================================================================
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
result "supply pins connected" $problems

# The grid and the macros, whose pins must reach it. Cells are left out,
# because global placement has not put them on the rails yet. M8 and M9
# carry no resistance in the platform, and the checker needs one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message] || $message == 0} {
    lappend problems "$net: $message"
  }
}
result "power grid connected" $problems

# ============================================================================
# Floorplan
# ============================================================================
# Starting utilization, from the synthesized netlist: standard cells and
# macros over the core
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(FLOW_RESULTS)/1_synth.odb
set start_area 0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * $start_area / ([$core dx] * double([$core dy]))}]
set problems {}
if {abs($utilization - $::env(FLOW_UTILIZATION)) > 1.0} {
  lappend problems [format "starting utilization %.1f%%, target %s%%" $utilization $::env(FLOW_UTILIZATION)]
}
if {abs($core_width / $core_height - $::env(FLOW_ASPECT)) > 0.02} {
  lappend problems [format "core %.2f x %.2f um is not %s:1 west to east" $core_width $core_height $::env(FLOW_ASPECT)]
}
result "outline" $problems [format "(core %.2f x %.2f um, starting utilization %.1f%%)" $core_width $core_height $utilization]

# Pin sides: stream in west, stream out east, everything else north
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[string match s_axis_* $name]} {
    set side west
  } elseif {[string match m_axis_* $name]} {
    set side east
  } else {
    set side north
  }
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {![llength $boxes]} {
    lappend problems "$name unplaced"
    continue
  }
  set box [lindex $boxes 0]
  set found [dict get [dict create \
    west  [expr {[$box xMin] == [$die xMin]}] \
    east  [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}]] $side]
  if {!$found} {
    lappend problems "$name not on the $side edge"
  }
}
result "pin sides" $problems

# Layers: signal pins no higher than the top routing layer, and the supply
# straps on M8 and M9
set top_routing [[$tech findLayer $::env(FLOW_MAX_ROUTING_LAYER)] getRoutingLevel]
set problems {}
if {$top_routing > 7} {
  lappend problems "signals may route up to $::env(FLOW_MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} { lappend problems "$name has no $layer straps" }
  }
  foreach layer [dict keys $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > 9} { lappend problems "$name on $layer" }
  }
}
result "routing layers" $problems "(signals M1 to $::env(FLOW_MAX_ROUTING_LAYER), supply straps on M8 and M9)"

# ============================================================================
# Scan chains
# ============================================================================
# The clock port behind a clock pin
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The next scan element behind a net (an SI pin, a lockup latch or the
# scan_out port), searched through the buffer and inverter trees on it
proc next_element {net port} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return [list port $port] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} { return [list flop $inst] }
      if {[string match DLL* $master] && $pin eq "D"} { return [list latch $inst] }
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return {}
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}

set problems {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend problems "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous ""
  set previous_domain ""
  set latched 0
  while 1 {
    set element [next_element $net "scan_out\[$chain\]"]
    lassign $element kind inst
    if {$kind eq ""} {
      lappend problems "chain $chain breaks after [expr {$previous eq {} ? {scan_in} : [plain [$previous getName]]}]"
      break
    }
    if {$kind eq "port"} {
      if {$previous ne "" && [string match *stage1* [$previous getName]]} {
        lappend problems "chain $chain ends on the synchronizer stage [plain [$previous getName]]"
      }
      break
    }
    if {$kind eq "latch"} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$previous_domain eq "ring_clk" && $domain eq "clk" && !$latched} {
      lappend problems "chain $chain passes from ring_clk to clk at [plain [$inst getName]] without a lockup latch"
    }
    if {$previous_domain eq "clk" && $domain eq "ring_clk"} {
      lappend problems "chain $chain passes back from clk to ring_clk at [plain [$inst getName]]"
    }
    set previous_domain $domain
    set latched 0
    set previous $inst
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$length > $flops} {
      lappend problems "chain $chain loops"
      break
    }
  }
  lappend lengths $length
  incr stitched $length
}
if {$stitched != $flops} {
  lappend problems "$stitched of $flops scan flops are on the chains"
}
set mean [expr {double($stitched) / 8}]
foreach length $lengths {
  if {abs($length - $mean) > 0.1 * $mean} {
    lappend problems "chain of $length flops, mean [format %.1f $mean]"
  }
}
result "scan chains" $problems "(lengths $lengths)"

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: all passed"
