# ============================================================================
# eco_drc.tcl : pin access vias clear of the clock gates' own V1 cuts
# ============================================================================
# Run through the flow's `run` target in the hold variant, after
# eco_hold.tcl, on its 6_1_fill.odb, which it writes again.
#
# The CLK and GCLK pins of the DC clock gates (ICGx*DC) carry V1 cuts and an
# M2 bar of their own. The router may drop a pin access via onto the pin's
# M1 beside one of those cuts, since both belong to the same net, and the
# deck's V1 corner spacing (V1.S.2, 23 nm) then fails: in runs 21 and 22,
# clknet_dist2_11 at the CLK pin of u_fading_gen.g_pair[7].u_gate.u_cell,
# 9 nm apart. Every such via is found here, V1 is blocked around the pin's
# own cuts, the net is routed again and the blockages are removed.
#
# Routing among the old wires can stop on a pin of an untouched net that
# has lost its access points (DRT-1231; run 29, two SE pins of scan flops).
# The Makefile then runs this script again on the same input with those
# pins listed in ECO_DRC_PINS, one a line as the router names them, and
# their nets are routed again with the moved ones.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set v1    [$tech findLayer V1]
if {$v1 eq "NULL"} {
  error "eco_drc: no layer V1"
}
# A via whose cut lies closer than this to one of the pin's own cuts, in x
# and in y, and is not that cut, is moved
set near  [ord::microns_to_dbu 0.040]
# The blockage reaches this far around each of the pin's own cuts
set guard [ord::microns_to_dbu 0.045]

# Cut boxes of a master pin's V1 shapes, placed as the instance is
proc pin_cuts {inst mterm} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  set cuts {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $::v1} continue
      set xs [list [$geometry xMin] [$geometry xMax]]
      set ys [list [$geometry yMin] [$geometry yMax]]
      switch $orient {
        R0     { }
        MX     { set ys [lmap y $ys {expr {$h - $y}}] }
        MY     { set xs [lmap x $xs {expr {$w - $x}}] }
        R180   { set xs [lmap x $xs {expr {$w - $x}}]; set ys [lmap y $ys {expr {$h - $y}}] }
        default { error "eco_drc: [$inst getName] has orientation $orient" }
      }
      lappend cuts [list [expr {$x0 + [tcl::mathfunc::min {*}$xs]}] [expr {$y0 + [tcl::mathfunc::min {*}$ys]}] \
                         [expr {$x0 + [tcl::mathfunc::max {*}$xs]}] [expr {$y0 + [tcl::mathfunc::max {*}$ys]}]]
    }
  }
  return $cuts
}

# Cut boxes of the V1 vias that a net's wire drops
proc wire_cuts {net} {
  set wire [$net getWire]
  set cuts {}
  if {$wire eq "NULL"} {
    return $cuts
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op != $::odb::dbWireDecoder_TECH_VIA} continue
    lassign [$decoder getPoint] x y
    foreach via_box [[$decoder getTechVia] getBoxes] {
      if {[$via_box getTechLayer] ne $::v1} continue
      lappend cuts [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                         [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
    }
  }
  return $cuts
}

proc gap {a_min a_max b_min b_max} {
  return [expr {max(0, max($b_min - $a_max, $a_min - $b_max))}]
}

# ----------------------------------------------------------------------------
# Vias beside a pin's own cuts
# ----------------------------------------------------------------------------
set moved [dict create]
set blockages {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG*DC_* [[$inst getMaster] getName]]} continue
  incr gates
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set own [pin_cuts $inst [$iterm getMTerm]]
    if {![llength $own]} continue
    set clash 0
    foreach cut [wire_cuts $net] {
      lassign $cut ax0 ay0 ax1 ay1
      foreach pin_cut $own {
        lassign $pin_cut bx0 by0 bx1 by1
        if {$cut eq $pin_cut} continue
        if {[gap $ax0 $ax1 $bx0 $bx1] < $near && [gap $ay0 $ay1 $by0 $by1] < $near} {
          puts [format "eco_drc: %s, V1 at (%.3f, %.3f) beside the own cut of %s/%s at (%.3f, %.3f)" \
            [$net getName] [ord::dbu_to_microns $ax0] [ord::dbu_to_microns $ay0] \
            [$inst getName] [[$iterm getMTerm] getName] [ord::dbu_to_microns $bx0] [ord::dbu_to_microns $by0]]
          set clash 1
        }
      }
    }
    if {$clash} {
      dict set moved [$net getName] $net
      foreach pin_cut $own {
        lassign $pin_cut bx0 by0 bx1 by1
        lappend blockages [odb::dbObstruction_create $block $v1 \
          [expr {$bx0 - $guard}] [expr {$by0 - $guard}] [expr {$bx1 + $guard}] [expr {$by1 + $guard}]]
      }
    }
  }
}
puts "eco_drc: $gates DC clock gates, [dict size $moved] nets with a via beside a pin's own cut"

# Nets of the pins that lost their access points in an earlier attempt
set lost [dict create]
if {[info exists ::env(ECO_DRC_PINS)] && [file exists $::env(ECO_DRC_PINS)]} {
  foreach line [split [string trim [read [open $::env(ECO_DRC_PINS)]]] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    set slash [string last / $line]
    # The database keeps the escapes of the netlist's names, as the router
    # prints them
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
      error "eco_drc: no instance for the listed pin $line"
    }
    set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_drc: no net on the listed pin $line"
    }
    dict set lost [[$iterm getNet] getName] [$iterm getNet]
  }
  puts "eco_drc: [dict size $lost] nets of pins that lost their access points routed again: [join [dict keys $lost] {, }]"
}

# ----------------------------------------------------------------------------
# Those nets routed again around the blockages
# ----------------------------------------------------------------------------
if {[dict size $moved]} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  dict for {name net} [dict merge $lost $moved] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/6_eco_drc_drc.rpt
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  if {[file exists $report]} {
    set violations [regexp -all -line {^\s*violation type} [read [open $report]]]
    if {$violations} {
      error "eco_drc: detailed routing left $violations violations, see $report"
    }
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  # The same search on the result must find nothing
  set left 0
  dict for {name net} $moved {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match ICG*DC_* [[$inst getMaster] getName]]} continue
      foreach cut [wire_cuts $net] {
        lassign $cut ax0 ay0 ax1 ay1
        foreach pin_cut [pin_cuts $inst [$iterm getMTerm]] {
          lassign $pin_cut bx0 by0 bx1 by1
          if {$cut ne $pin_cut && [gap $ax0 $ax1 $bx0 $bx1] < $near && [gap $ay0 $ay1 $by0 $by1] < $near} {
            incr left
          }
        }
      }
    }
  }
  if {$left} {
    error "eco_drc: $left vias still beside a pin's own cut after routing"
  }
  puts "eco_drc: [dict size $moved] nets routed again: [join [dict keys $moved] {, }]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
