# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================
# The flops are cut into eight chains of equal length, one per vertical
# strip of the block. A chain runs south down the west half of its strip and
# back north up the east half, so both of its ends lie near the north pins.
# Chain 0 is the strip that holds the centroid of the ring_clk flops. It
# opens with those flops, so that scan_in[0] is timed against ring_clk, and a
# lockup latch (DLLx1, clocked by ring_clk) hands over to its clk flops. No
# chain ends on a synchronizer's first stage.

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set ring_flops {}
set clk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  set entry [list $inst [microns [lindex $location 0]] [microns [lindex $location 1]]]
  switch -- $port {
    clk      { lappend clk_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default  { utl::error FLW 930 "scan_stitch: no clock port found behind [$inst getName]" }
  }
}

# ----------------------------------------------------------------------------
# Chain contents
# ----------------------------------------------------------------------------
set total [expr {[llength $clk_flops] + [llength $ring_flops]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}

# The strip that takes the ring flops holds their centroid
set by_x [lsort -real -index 1 $clk_flops]
set ring_x [expr {[tcl::mathop::+ {*}[lmap entry $ring_flops {lindex $entry 1}]] / max(1, [llength $ring_flops])}]
set ring_strip 0
set start 0
for {set strip 0} {$strip < $chains} {incr strip} {
  if {$start < [llength $by_x] && $ring_x >= [lindex $by_x $start 1]} { set ring_strip $strip }
  incr start [lindex $lengths $strip]
}
lset lengths $ring_strip [expr {[lindex $lengths $ring_strip] - [llength $ring_flops]}]

set orders {}
set start 0
for {set strip 0} {$strip < $chains} {incr strip} {
  set flops [lrange $by_x $start [expr {$start + [lindex $lengths $strip] - 1}]]
  incr start [lindex $lengths $strip]
  set half [expr {[llength $flops] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set up   [lsort -real -index 2 [lrange $flops $half end]]
  set order [lmap entry [concat $down $up] {lindex $entry 0}]

  # A synchronizer's first stage must not end the chain
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match *stage1* [[lindex $order $index] getName]]} break
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  lappend orders $order
}

# The ring strip becomes chain 0, the others follow from west to east
set orders [linsert [lreplace $orders $ring_strip $ring_strip] 0 [lindex $orders $ring_strip]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The net on a pin, made if the pin has none
proc pin_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # Ring flops and the lockup latch first, in chain 0
  if {$chain == 0 && [llength $ring_flops]} {
    set ring_order [lmap entry [lsort -real -index 1 $ring_flops] {lindex $entry 0}]
    foreach inst $ring_order {
      [$inst findITerm SI] connect $net
      set net [pin_net $inst QN "scan_net_[$inst getId]"]
    }
    set last_ring [lindex $ring_order end]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last_ring findITerm CLK] getNet]
    set net [odb::dbNet_create $block "scan_lockup_net_$chain"]
    [$latch findITerm Q] connect $net
    $latch setLocation {*}[[lindex $order 0] getLocation]
    $latch setPlacementStatus PLACED
  }

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN "scan_net_[$inst getId]"]
  }

  # scan_out is tied low in the RTL. The tie cell, or the buffer behind it,
  # is replaced by a buffer from the chain's last flop.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set tie_net ""
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set tie_net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    if {$tie_net ne "" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
}

global_connect

puts "scan_stitch: [llength $ring_flops] ring_clk and [llength $clk_flops] clk flops in $chains chains"
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [llength [lindex $orders $chain]]
  if {$chain == 0} { incr length [llength $ring_flops] }
  puts "scan_stitch: chain $chain holds $length flops"
}
