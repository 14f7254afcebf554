# ============================================================================
# clock_tree.tcl : structured tree of clk, built before the tree step
# ============================================================================
# Every clock pin of clk is reached through the same number of cells, so
# the branches are balanced by the structure and no delay cells are added:
#
#   pin - trunk - root - distribution 1 - distribution 2 - gate - leaf - sink
#   pin - trunk - root - distribution 1 - gate - middle - leaf - sink
#
# A gate with more than CLOCK_GATE_FANOUT leaves, or leaves wider than
# CLOCK_GROUP_SPAN, gets the middle level and is fed one level higher. The
# ungated registers and the SRAMs get a buffer in place of a gate. The tree
# builder then builds ring_clk's tree alone (CTS_ARGS).

set block [ord::get_db_block]

foreach name {CLOCK_LEAF_SINKS CLOCK_LEAF_SPAN CLOCK_GATE_FANOUT CLOCK_DIST_FANOUT CLOCK_DIST2_FANOUT
              CLOCK_GROUP_SPAN CLOCK_TRUNK_STEP CLOCK_LEAF_CELL CLOCK_SRAM_CELL
              CLOCK_TREE_CELL CLOCK_ROOT_CELL CLOCK_GATE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "clock_tree: $name is not set"
  }
}
# Hook scripts are sourced inside a procedure, so what the procedures below
# share is global
set ::ct_leaf_sinks  $::env(CLOCK_LEAF_SINKS)
set ::ct_leaf_cell   $::env(CLOCK_LEAF_CELL)
set ::ct_leaf_span   [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
set group_span  [ord::microns_to_dbu $::env(CLOCK_GROUP_SPAN)]
set sram_cell   $::env(CLOCK_SRAM_CELL)
set gate_cells  $::env(CLOCK_GATE_CELLS)
set gate_fanout $::env(CLOCK_GATE_FANOUT)
set dist_fanout $::env(CLOCK_DIST_FANOUT)
set dist2_fanout $::env(CLOCK_DIST2_FANOUT)
set trunk_step  [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP)]
set tree_cell   $::env(CLOCK_TREE_CELL)
set root_cell   $::env(CLOCK_ROOT_CELL)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# A node is {name x y}: an instance name, or an iterm as INST/PIN, with the
# point that its driver should reach.
proc iterm_point {iterm} {
  set box [$iterm getBBox]
  if {$box eq "NULL"} {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {nodes} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Nodes split into groups of at most 'size' nodes, each within 'span'
# (width plus height of its box, in database units): the group count is
# fixed first, then the nodes are halved along the longer side of their
# box, in proportion to the groups on each side, and a group that is still
# wider than 'span' is halved again. Ties break by name, so the result does
# not depend on the order of the input.
proc groups_of {nodes size span} {
  set count [expr {([llength $nodes] + $size - 1) / $size}]
  return [split_nodes $nodes $count $span]
}

proc half_perimeter {nodes} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_nodes {nodes count span} {
  if {$count <= 1} {
    if {[llength $nodes] <= 1 || [half_perimeter $nodes] <= $span} {
      return [list $nodes]
    }
    set count 2
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    set axis 1
    set other 2
  } else {
    set axis 2
    set other 1
  }
  # Tcl's sort is stable: by name, then the other axis, then this one
  set sorted [lsort -dictionary -index 0 $nodes]
  set sorted [lsort -integer -index $other $sorted]
  set sorted [lsort -integer -index $axis $sorted]
  set first_count [expr {$count / 2}]
  set first_size [expr {int(round(double([llength $nodes]) * $first_count / $count))}]
  set first [lrange $sorted 0 [expr {$first_size - 1}]]
  set second [lrange $sorted $first_size end]
  return [concat [split_nodes $first $first_count $span] \
                 [split_nodes $second [expr {$count - $first_count}] $span]]
}

# A new clock buffer at a point, driving a new net
proc clock_buffer {master_name name point} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "clock_tree: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "clknet_[string range $name 3 end]"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lassign $point x y
  # The location is the cell's lower left corner
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate
proc clock_input {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

# Connects the nodes of a group (instances or iterms) to a driver's output
proc hang {driver nodes} {
  set block [ord::get_db_block]
  set net [output_net $driver]
  foreach node $nodes {
    set name [lindex $node 0]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set iterm [clock_input $inst]
    } else {
      set iterm [$block findITerm $name]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 952 "clock_tree: no pin or cell $name"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc inst_node {inst} {
  set box [$inst getBBox]
  return [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_node {iterm} {
  return [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}[iterm_point $iterm]]
}

proc move_to {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# The clock net and its loads
# ----------------------------------------------------------------------------
set port [$block findBTerm clk]
set root_net [$port getNet]
set gates {}
set free_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      utl::error FLW 953 "clock_tree: clk reaches [$inst getName] on [[$iterm getMTerm] getName]"
    }
    lappend gates $inst
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend free_sinks $iterm
  } else {
    utl::error FLW 954 "clock_tree: clk reaches [$inst getName]/[[$iterm getMTerm] getName], not a clock pin"
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

proc gate_sinks {gate} {
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master] || [regexp {^(BUF|INV)} $master]} {
      utl::error FLW 955 "clock_tree: [$gate getName] drives [[$iterm getInst] getName]; nested gates are not built"
    }
    lappend sinks $iterm
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
set ::ct_counter [dict create leaf 0 middle 0 gate 0 dist2 0 dist1 0 trunk 0]
proc next_name {kind} {
  set index [dict get $::ct_counter $kind]
  dict incr ::ct_counter $kind
  return "clk${kind}_$index"
}

# Leaf buffers over a list of sink iterms; returns their nodes
proc build_leaves {sinks} {
  set nodes [lmap iterm $sinks {iterm_node $iterm}]
  set leaves {}
  foreach group [groups_of $nodes $::ct_leaf_sinks $::ct_leaf_span] {
    set buffer [clock_buffer $::ct_leaf_cell [next_name leaf] [centre $group]]
    hang $buffer $group
    lappend leaves [inst_node $buffer]
  }
  return $leaves
}

# Gated registers
set raised {}
set level_gates {}
set gate_report {}
foreach gate $gates {
  set sinks [gate_sinks $gate]
  if {![llength $sinks]} {
    utl::error FLW 956 "clock_tree: [$gate getName] drives no clock pin"
  }
  set leaves [build_leaves $sinks]
  if {[llength $leaves] > $gate_fanout || [half_perimeter $leaves] > $group_span} {
    set children {}
    foreach group [groups_of $leaves $gate_fanout $group_span] {
      set buffer [clock_buffer $tree_cell [next_name middle] [centre $group]]
      hang $buffer $group
      lappend children [inst_node $buffer]
    }
    set high 1
  } else {
    set children $leaves
    set high 0
  }
  # The gate's own net now drives only its children
  hang $gate $children
  move_to $gate [centre $children]
  # Sized for what it drives. A DC gate drives about like a BUFx8, where
  # ICGx1 takes 130 ps into 23 fF at SS. A raised gate's middle buffers lie
  # far apart, so it always takes the larger size.
  set fanout [llength $children]
  set size [lindex $gate_cells [expr {$fanout <= 2 && !$high ? 0 : 1}]]
  set master [[ord::get_db] findMaster $size]
  if {$master eq "NULL"} {
    utl::error FLW 957 "clock_tree: no master $size"
  }
  $gate swapMaster $master
  lappend gate_report [format "clock_tree: %-46s %4d sinks %3d leaves %2d %s %s" [$gate getName] \
                         [llength $sinks] [llength $leaves] $fanout \
                         [expr {$high ? "middle buffers" : "leaves"}] $size]
  if {$high} {
    lappend raised [inst_node $gate]
  } else {
    lappend level_gates [inst_node $gate]
  }
}
foreach line $gate_report { puts $line }

# Ungated registers, and the SRAMs, each on a leaf of its own
set free_leaves [build_leaves $free_sinks]
set block_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$net_name ne [$root_net getName]} {
    utl::error FLW 958 "clock_tree: $inst_name/$pin_name was on $net_name, not on clk"
  }
  dict lappend block_pins $inst_name [[$block findInst $inst_name] findITerm $pin_name]
}
foreach inst_name [lsort [dict keys $block_pins]] {
  set pins [dict get $block_pins $inst_name]
  set nodes [lmap iterm $pins {iterm_node $iterm}]
  set buffer [clock_buffer $sram_cell [next_name leaf] [centre $nodes]]
  hang $buffer $nodes
  lappend free_leaves [inst_node $buffer]
  puts "clock_tree: $inst_name, [llength $pins] clock pins on [$buffer getName]"
}

# Stand-in gates for the ungated leaves
foreach group [groups_of $free_leaves $gate_fanout $group_span] {
  set buffer [clock_buffer $tree_cell [next_name gate] [centre $group]]
  hang $buffer $group
  lappend level_gates [inst_node $buffer]
}

# ----------------------------------------------------------------------------
# Distribution, root and trunk
# ----------------------------------------------------------------------------
set level2 {}
foreach group [groups_of $level_gates $dist2_fanout $group_span] {
  set buffer [clock_buffer $root_cell [next_name dist2] [centre $group]]
  hang $buffer $group
  lappend level2 [inst_node $buffer]
}
set level1 {}
foreach group [groups_of [concat $level2 $raised] $dist_fanout [expr {2 * $group_span}]] {
  set buffer [clock_buffer $root_cell [next_name dist1] [centre $group]]
  hang $buffer $group
  lappend level1 [inst_node $buffer]
}
if {[llength $level1] > $dist_fanout} {
  utl::error FLW 959 "clock_tree: [llength $level1] level 1 buffers for one root"
}
set root [clock_buffer $root_cell clkroot [centre $level1]]
hang $root $level1

# Trunk: from the pin straight down, then across to the root. Its first
# buffer stands at the pin, the others at equal steps toward the root.
lassign [iterm_point [$root findITerm A]] root_x root_y
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set down [expr {abs($pin_y - $root_y)}]
set across [expr {abs($pin_x - $root_x)}]
set length [expr {$down + $across}]
set steps [expr {max(1, int(ceil(double($length) / $trunk_step)))}]
set previous $root
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
  # Distance from the pin along the path
  set along [expr {$length * $step / $steps}]
  if {$along <= $down} {
    set x $pin_x
    set y [expr {$pin_y + ($root_y > $pin_y ? $along : -$along)}]
  } else {
    set x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($along - $down)}]
    set y $root_y
  }
  set buffer [clock_buffer $root_cell [next_name trunk] [list $x $y]]
  hang $buffer [list [inst_node $previous]]
  set previous $buffer
}
# The port's net now drives the first cell of the trunk alone
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
[clock_input $previous] connect $root_net
global_connect

puts [format "clock_tree: %d leaves, %d middle, %d stand-in gates, %d gates (%d raised), %d + %d distribution, root, %d trunk" \
        [dict get $::ct_counter leaf] [dict get $::ct_counter middle] [dict get $::ct_counter gate] [llength $gates] \
        [llength $raised] [llength $level2] [llength $level1] [dict get $::ct_counter trunk]]
puts [format "clock_tree: trunk %.1f um from the pin at (%.1f, %.1f) to the root at (%.1f, %.1f)" \
        [ord::dbu_to_microns $length] [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] \
        [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

set ::sram_clock_pins {}
