# ============================================================================
# clock.tcl : SRAM clocks, branch balance and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock network queries
# ----------------------------------------------------------------------------
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The sinks, clock gates and leaf buffers below a net, through buffers and
# inverters but not through clock gates
proc clock_fanout {net} {
  set sinks {}
  set gates {}
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend gates $inst
      } elseif {[is_clock_buffer $inst]} {
        # The tree builder's dummy loads have no output net
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend sinks $iterm
        set drives_sink 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_sink && $driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return [dict create sinks $sinks gates $gates leaves $leaves]
}

proc iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin [iterm_pin $iterm]
    if {$pin eq ""} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getBBox] ne "NULL"} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_roots {}
foreach port {clk ring_clk} {
  lappend clock_roots [[$block findBTerm $port] getNet]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside the nearest leaf buffer
# of the ungated register tree, fed from the same net, so the macro is
# clocked at the level of the registers around it. Hung on the leaf net
# itself, two coefficient macros (four pins of about 25 fF each) took the
# slew of their leaf's registers to 145 ps. Placed at the macro, the buffer
# would lengthen the level above it.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set sram_buffers 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set location [iterm_location $iterm]

  set best ""
  set best_distance 0
  foreach leaf [dict get [clock_fanout [$block findNet $net_name]] leaves] {
    set leaf_distance [distance $location [iterm_location [$leaf getFirstOutput]]]
    if {$best eq "" || $leaf_distance < $best_distance} {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "clock: no register tree leaf under $net_name for $inst_name/$pin_name"
  }

  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$sram_buffers"]
  set output [odb::dbNet_create $block "clknet_sram_$sram_buffers"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [input_net $best]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  puts [format "clock: %s/%s beside %s, %.1f um away" $inst_name $pin_name [$best getName] \
          [ord::dbu_to_microns $best_distance]]
  incr sram_buffers
}
global_connect
puts "clock: $sram_buffers SRAM clock pins hung on the register tree"

# ----------------------------------------------------------------------------
# Far leaf sinks
# ----------------------------------------------------------------------------
# The tree builder can leave a leaf buffer far from most of its registers.
# In run 6 one leaf of the delay line's gated tree drove nine lane 0 tap
# registers 52 to 74 um away: 62 to 66 ps of clock pin slew at the slow
# corner on this estimate, 70 to 76 ps once routed. A buffer that the
# routed-database ECO put beside each of them hid that wire from its own
# timing session, which left one hold miss. Here the registers of a leaf
# net that are over the bar get one BUFx12 of their own at their centre,
# so that placement, routing and every later timing repair see it. The next
# worst register clock pins read 37 ps on this estimate and 48 ps routed.
# The buffer is fed from the leaf buffer's own input net, beside the leaf
# rather than below it, so its registers stay at the leaf level. Hung below
# the leaf in run 9, it put one stream port register 55 ps late, and port
# skew failed (58.7 ps against 47).
set far_sink_slew 45.0
estimate_parasitics -placement

set far_groups [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $far_sink_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  dict lappend far_groups [[$iterm getNet] getName] $pin
}

set far_buffers 0
dict for {net_name pins} $far_groups {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [iterm_location [sta::sta_to_db_pin $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
  set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set leaf_net [$block findNet $net_name]
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {![is_clock_buffer $leaf]} {
    utl::error FLW 941 "clock: far registers of $net_name have no leaf buffer above them"
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_far_$far_buffers"]
  set output [odb::dbNet_create $block "clknet_far_$far_buffers"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [input_net $leaf]
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  puts [format "clock: %d registers of %s behind clkbuf_far_%d at (%.1f, %.1f)" \
          [llength $pins] $net_name $far_buffers $x $y]
  incr far_buffers
}
global_connect
puts "clock: $far_buffers leaf buffers for far registers"

# ----------------------------------------------------------------------------
# Structured tree: sizes for equal arrival
# ----------------------------------------------------------------------------
# The structure gives every clock pin of clk the same number of cells, but
# not the same load on each: in run 23 a distribution buffer with two
# children had its clock pins 30 ps ahead of one with eight, and the pins
# spread 65.8 ps. Here the distribution buffers, the clock gates, the
# stand-in gates, the middle buffers and the leaf buffers are resized, one
# level at a time from the root down and then once more, so that the mean
# arrival of the clock pins below each comes near the mean arrival of all
# clk pins at the slow corner, as it was before any change. Each pass moves
# every cell that is off by more than CLOCK_BALANCE_TOLERANCE along a ladder
# of its own kind, by as many steps as its last step's effect asks for, and
# then times the tree once. A cell stops where a step takes it past the
# mean, at the nearer of the two sizes, or at the ladder's end; after the
# last pass, a cell still moving takes the size that came nearest. A size
# whose output slew on this estimate exceeds CLOCK_BALANCE_SLEW, or
# CLOCK_BALANCE_SINK_SLEW at the clock pins that a leaf drives, is not
# taken, and a resized cell that ends over its bound takes stronger sizes
# until it is within it. No cell is added.
proc balance_walk {net} {
  # instance name -> {depth {sink pins}}, through buffers and clock gates
  set nodes [dict create]
  set all {}
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net above
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {![is_clock_buffer $inst]} {
        set pin [iterm_pin $iterm]
        if {$pin eq ""} continue
        lappend all $pin
        foreach name $above {
          dict with nodes $name { lappend sinks $pin }
        }
        continue
      }
      set name [$inst getName]
      dict set nodes $name [dict create depth [expr {[llength $above] + 1}] sinks {}]
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [concat $above [list $name]]]
      }
    }
  }
  return [list $nodes $all]
}

proc balance_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc balance_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [iterm_pin $iterm]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The ladder index of the size tried whose mean came nearest the target
proc balance_best {tried target} {
  set best ""
  foreach value [dict values $tried] {
    if {$best eq "" || abs([lindex $value 1] - $target) < abs([lindex $best 1] - $target)} {
      set best $value
    }
  }
  return [lindex $best 0]
}

if {$::env(CLOCK_TREE) eq "structured"} {
  # Ladders from the weakest to the strongest drive. BUFx24 is slower than
  # BUFx16f at every load of this tree (distribution level 1, eight children
  # over 58 um: 4 ps later), and the SRAM leaves that start as BUFx24 keep it.
  set balance_ladders [list \
    [lmap size {2 3 4f 6f 8 10 12 12f 16f} {string cat BUFx $size _ASAP7_75t_SL}] \
    [lmap size {2p67DC 4DC 5p33DC 6p67DC 8DC} {string cat ICGx $size _ASAP7_75t_SL}]]
  set balance_slew_limit $::env(CLOCK_BALANCE_SLEW)
  set balance_sink_slew_limit $::env(CLOCK_BALANCE_SINK_SLEW)
  set balance_tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  estimate_parasitics -placement
  lassign [balance_walk [[$block findBTerm clk] getNet]] balance_nodes balance_pins
  set arrivals [lsort -real [lmap pin $balance_pins {get_property $pin arrival_max_rise}]]
  set target [balance_mean $balance_pins]
  puts [format "clock: balance, %d clk pins before: min %.1f mean %.1f max %.1f ps on this estimate" \
          [llength $arrivals] [lindex $arrivals 0] $target [lindex $arrivals end]]
  set resized [dict create]
  foreach {round depth} {1 4 1 5 1 6 1 7 2 4 2 5 2 6 2 7} {
    set slew_limit [expr {$depth == 7 ? $balance_sink_slew_limit : $balance_slew_limit}]
    # name -> {ladder index tried {index mean ...} step effect done}
    set state [dict create]
    foreach name [lsort -dictionary [dict keys $balance_nodes]] {
      if {[dict get $balance_nodes $name depth] != $depth} continue
      if {![llength [dict get $balance_nodes $name sinks]]} continue
      set master [[[$block findInst $name] getMaster] getName]
      foreach ladder $balance_ladders {
        set index [lsearch -exact $ladder $master]
        if {$index >= 0} {
          dict set state $name [dict create ladder $ladder index $index start $index tried {} effect 0.0 done 0]
          break
        }
      }
    }
    for {set pass 0} {$pass < 10} {incr pass} {
      set moved 0
      dict for {name entry} $state {
        dict with entry {}
        if {$done} continue
        set inst [$block findInst $name]
        set mean [balance_mean [dict get $balance_nodes $name sinks]]
        set slew [balance_slew $inst]
        set gap [expr {$mean - $target}]
        # A size over the slew bound, taken on the last pass, is undone
        if {$index != $start && $slew > $slew_limit} {
          set index [lindex [lindex [dict values $tried] end] 0]
          dict set state $name index $index
          dict set state $name done 1
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $index]]
          incr moved
          continue
        }
        set previous [expr {[dict size $tried] ? [lindex [dict values $tried] end] : ""}]
        dict set state $name tried [dict replace $tried $pass [list $index $mean]]
        if {abs($gap) <= $balance_tolerance} {
          dict set state $name done 1
          continue
        }
        # Past the mean: keep the nearer of the last two sizes
        if {$previous ne ""} {
          lassign $previous old_index old_mean
          set old_gap [expr {$old_mean - $target}]
          if {$gap * $old_gap < 0} {
            if {abs($old_gap) < abs($gap)} {
              set index $old_index
              $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $index]]
              incr moved
            }
            dict set state $name index $index
            dict set state $name done 1
            continue
          }
          if {$index != $old_index && ($mean - $old_mean) / ($index - $old_index) < -0.5} {
            dict set state $name effect [expr {($mean - $old_mean) / ($index - $old_index)}]
          }
        }
        # Late pins take a stronger size, early pins a weaker one
        set effect [dict get $state $name effect]
        if {$effect < -0.5} {
          set steps [expr {int(round(-$gap / $effect))}]
          set steps [expr {max(-3, min(3, $steps))}]
          if {$steps == 0} { set steps [expr {$gap > 0 ? 1 : -1}] }
        } else {
          set steps [expr {$gap > 0 ? 1 : -1}]
        }
        set next [expr {max(0, min([llength $ladder] - 1, $index + $steps))}]
        if {$next == $index} {
          # At the ladder's end: the size that came nearest
          set best [balance_best [dict get $state $name tried] $target]
          if {$best != $index} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $best]]
            incr moved
          }
          dict set state $name index $best
          dict set state $name done 1
          continue
        }
        dict set state $name index $next
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
        incr moved
      }
      if {!$moved} break
      # A resized cell's nets lose their estimate, so the whole design is
      # estimated again before the next pass is timed
      estimate_parasitics -placement
    }
    # A cell still moving when the passes end takes the size that came
    # nearest the mean
    set settled 0
    dict for {name entry} $state {
      dict with entry {}
      if {$done || ![dict size $tried]} continue
      set best [balance_best $tried $target]
      if {$best != $index} {
        dict set state $name index $best
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $ladder $best]]
        incr settled
      }
    }
    if {$settled} {
      estimate_parasitics -placement
    }
    set changed 0
    dict for {name entry} $state {
      dict with entry {}
      if {$index == $start} continue
      dict set resized $name [list $ladder $slew_limit]
      incr changed
      puts [format "clock: balance round $round level %d %-46s %-24s -> %-24s mean %6.1f ps (target %.1f)" $depth $name \
              [lindex $ladder $start] [lindex $ladder $index] \
              [balance_mean [dict get $balance_nodes $name sinks]] $target]
    }
    puts [format "clock: balance round %d level %d: %d of %d cells resized in %d passes, clk pins now mean %.1f ps" \
            $round $depth $changed [dict size $state] [expr {$pass + 1}] [balance_mean $balance_pins]]
  }
  # The slew of a cell depends on the sizes above and below it too, so a
  # resized cell over its bound now takes the next stronger size until it
  # is within it
  for {set pass 0} {$pass < 4} {incr pass} {
    set stronger 0
    dict for {name entry} $resized {
      lassign $entry ladder slew_limit
      set inst [$block findInst $name]
      if {[balance_slew $inst] <= $slew_limit} continue
      set index [lsearch -exact $ladder [[$inst getMaster] getName]]
      if {$index >= [llength $ladder] - 1} continue
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
      puts [format "clock: balance, %s over its slew bound, now %s" $name [lindex $ladder [expr {$index + 1}]]]
      incr stronger
    }
    if {!$stronger} break
    estimate_parasitics -placement
  }
  set arrivals [lsort -real [lmap pin $balance_pins {get_property $pin arrival_max_rise}]]
  puts [format "clock: balance, clk pins after: min %.1f mean %.1f max %.1f ps on this estimate" \
          [lindex $arrivals 0] [balance_mean $balance_pins] [lindex $arrivals end]]
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder balances the clock gates' inputs against the ungated
# registers, so every gated register arrives later by the gate and the tree
# below it. Each branch (a clock gate, or the top buffer of the ungated
# register tree) gets a chain of delay buffers at its input until its
# registers' mean arrival at the slow corner meets the latest branch of its
# clock. The target is fixed before any buffer goes in. The first pass adds
# one buffer to each short branch to measure its stage delay.
estimate_parasitics -placement

set branches {}
foreach root $clock_roots {
  set fanout [clock_fanout $root]
  foreach gate [dict get $fanout gates] {
    set sinks [dict get [clock_fanout [[$gate findITerm GCLK] getNet]] sinks]
    lappend branches [list [$root getName] [$gate findITerm CLK] $sinks]
  }
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
    set below [clock_fanout [[[$iterm getInst] getFirstOutput] getNet]]
    if {[llength [dict get $below gates]] || ![llength [dict get $below sinks]]} continue
    lappend branches [list [$root getName] $iterm [dict get $below sinks]]
  }
}

proc branch_means {branches} {
  return [lmap branch $branches {mean_arrival [lindex $branch 2]}]
}

proc branch_report {branches means title} {
  foreach branch $branches mean $means {
    puts [format "clock: %-14s %-8s %7.1f ps %5d sinks  %s" $title [lindex $branch 0] $mean \
            [llength [lindex $branch 2]] [[[lindex $branch 1] getInst] getName]]
  }
}

set means [branch_means $branches]
branch_report $branches $means "before"

set targets [dict create]
foreach branch $branches mean $means {
  set clock [lindex $branch 0]
  if {![dict exists $targets $clock] || $mean > [dict get $targets $clock]} {
    dict set targets $clock $mean
  }
}

# The structured tree is balanced by its structure: its branches are
# reported and get no delay buffers.
set delay_cell BUFx2_ASAP7_75t_L
set inserted 0
set stages [lrepeat [llength $branches] 15.0]
set passes [expr {$::env(CLOCK_TREE) eq "structured" ? 0 : 4}]
for {set pass 0} {$pass < $passes} {incr pass} {
  set counts {}
  foreach branch $branches mean $means stage $stages {
    set deficit [expr {[dict get $targets [lindex $branch 0]] - $mean}]
    set count [expr {max(0, int(floor($deficit / $stage + 0.5)))}]
    if {$pass == 0} {
      set count [expr {min($count, 1)}]
    }
    lappend counts $count

    set entry [lindex $branch 1]
    set location [lmap value [iterm_location $entry] {ord::dbu_to_microns $value}]
    set pin [iterm_pin $entry]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
        -buffer_name clkdelay_$inserted -net_name clknet_delay_$inserted
      incr inserted
    }
  }
  if {[tcl::mathop::+ {*}$counts] == 0} break

  estimate_parasitics -placement
  set previous $means
  set means [branch_means $branches]
  if {$pass == 0} {
    set stages [lmap old $previous new $means count $counts stage $stages {
      expr {$count ? max(8.0, $new - $old) : $stage}
    }]
  }
}
branch_report $branches $means "after"
puts "clock: $inserted delay buffers at branch inputs"

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_order.tcl]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built. The constraints are read again now, then timing is
# repaired and the design legalized, which the CTS step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
