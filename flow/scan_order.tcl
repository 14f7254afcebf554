# ============================================================================
# scan_order.tcl : scan chains reordered by clock leaf after the tree
# ============================================================================
# The chains are stitched at global placement, before the tree exists, so
# many hops run between registers of two leaf buffers. Such a hop is a bare
# QN-to-SI wire whose hold slack at the fast corner is about 15 ps less the
# skew between the two leaves (59 ps on run 8's failing hop). Here each
# chain keeps its flops, its ends and its lockup latch, and its flops are
# regrouped so that registers of one leaf net follow each other. The leaf
# groups keep the order in which the chain first ran through them.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# The scan source of an input pin, back through buffers: a flop's QN, the
# lockup latch's Q or a scan input port
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return [list none ""]
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DLL* $master]} {
      return [list cell $inst]
    }
    if {![string match BUF* $master]} {
      return [list none ""]
    }
    lappend ::scan_path_buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

set ::scan_path_buffers {}
set successor [dict create]
set heads [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set pin SI
    lappend flops $inst
  } elseif {[string match DLL* $master]} {
    set pin D
  } else {
    continue
  }
  lassign [scan_source [$inst findITerm $pin]] kind source
  switch -- $kind {
    cell { dict set successor $source $inst }
    port { dict set heads $source $inst }
    default { utl::error FLW 960 "scan_order: no scan source found for [$inst getName]/$pin" }
  }
}

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc count_leaf_changes {segments} {
  set changes 0
  foreach segment $segments {
    for {set index 1} {$index < [llength $segment]} {incr index} {
      if {[leaf_net [lindex $segment $index]] ne [leaf_net [lindex $segment [expr {$index - 1}]]]} {
        incr changes
      }
    }
  }
  return $changes
}

# Each chain is cut at its lockup latch into segments of flops
set segments {}
set chained 0
dict for {port head} $heads {
  set segment {}
  set inst $head
  while {1} {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend segments $segment
      set segment {}
    } else {
      lappend segment $inst
      incr chained
    }
    if {![dict exists $successor $inst]} break
    set inst [dict get $successor $inst]
  }
  lappend segments $segment
}
if {$chained != [llength $flops]} {
  utl::error FLW 961 "scan_order: $chained of [llength $flops] scan flops found on the chains"
}
set before [count_leaf_changes $segments]

# ----------------------------------------------------------------------------
# Order by leaf net
# ----------------------------------------------------------------------------
# The first and last flops stay in place, so the scan ports, the lockup
# latch and the chain's last stage (never a synchronizer's first) keep
# their neighbours.
proc leaf_order {segment} {
  set count [llength $segment]
  if {$count < 3} {
    return $segment
  }
  set first [lindex $segment 0]
  set last [lindex $segment end]

  set groups [dict create]
  set index 0
  foreach inst $segment {
    set key [leaf_net $inst]
    if {$key eq [leaf_net $first] && $key eq [leaf_net $last]} {
      set key [expr {$index < $count / 2 ? "head" : "tail"}]
    } elseif {$key eq [leaf_net $first]} {
      set key head
    } elseif {$key eq [leaf_net $last]} {
      set key tail
    }
    dict lappend groups $key [list $index $inst]
    incr index
  }

  set middle {}
  dict for {key members} $groups {
    if {$key in {head tail}} continue
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend middle [list [expr {double($total) / [llength $members]}] $members]
  }

  set order {}
  foreach group [concat [list [list 0 [dict get $groups head]]] [lsort -real -index 0 $middle] \
                   [list [list 0 [dict get $groups tail]]]] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitching again
# ----------------------------------------------------------------------------
set rewired 0
set ordered {}
foreach segment $segments {
  set order [leaf_order $segment]
  lappend ordered $order
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set previous [lindex $order [expr {$index - 1}]]
    if {[lindex [scan_source [$inst findITerm SI]] 1] eq $previous} continue
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect [[$previous findITerm QN] getNet]
    incr rewired
  }
}

# Buffers that served only the old hops drive nothing now
set removed 0
set pending [lsort -unique $::scan_path_buffers]
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    if {[$block findInst [$inst getName]] eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input eq "NULL"} continue
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
  }
  set pending $next
}

set after [count_leaf_changes $ordered]
puts "scan_order: [llength $segments] segments, $rewired hops stitched again, $removed buffers removed"
puts "scan_order: hops between two leaf nets $before before, $after after"
