# ============================================================================
# scan_chains.tcl : scan chains and netlist of a database
# ============================================================================

foreach name {CHECK_ODB CHECK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL scan_chains - $name is not set"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc plain {inst} { return [string map {\\ ""} [$inst getName]] }

# ----------------------------------------------------------------------------
# Next element of a chain
# ----------------------------------------------------------------------------
# Breadth first from a net through buffers and inverters, up to the first
# scan input, lockup latch or the chain's scan_out port. Returns the kind,
# the instance or port, and the number of inverters passed.
proc next_element {net port} {
  set queue [list [list $net 0]]
  set seen [dict create]
  for {set index 0} {$index < [llength $queue] && $index < 512} {incr index} {
    lassign [lindex $queue $index] net inverters
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return [list port $port $inverters] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} { return [list flop $inst $inverters] }
      if {[string match DLL* $master] && $pin eq "D"} { return [list latch $inst $inverters] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "A"} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list $output $inverters]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list $output [expr {$inverters + 1}]]
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}

set chains {}
set failed 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set latches {}
  set inverters 0
  while 1 {
    set element [next_element $net "scan_out\[$chain\]"]
    if {![llength $element]} {
      set last [expr {[llength $order] ? [lindex $order end] : "scan_in\[$chain\]"}]
      puts "FAIL scan_chains - chain $chain breaks after $last"
      set failed 1
      break
    }
    lassign $element kind inst passed
    incr inverters $passed
    if {$kind eq "port"} break
    if {$kind eq "latch"} {
      lappend latches [plain $inst]
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend order [plain $inst]
    if {[llength $order] > $flops} {
      puts "FAIL scan_chains - chain $chain loops"
      set failed 1
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $chain $order $latches $inverters]
}
if {![llength $chains]} {
  puts "FAIL scan_chains - no scan_in port"
  exit 1
}
if {$failed} {
  exit 1
}

# One line a chain: index, flops, inverters outside the flops, lockup
# latches, then the flops from scan_in to scan_out
set file [open $::env(CHECK_DIR)/chains.txt w]
foreach entry $chains {
  lassign $entry chain order latches inverters
  puts $file "$chain [llength $order] $inverters [llength $latches] [join $order { }]"
}
close $file

# ----------------------------------------------------------------------------
# Netlist for simulation
# ----------------------------------------------------------------------------
write_verilog $::env(CHECK_DIR)/netlist.v
puts "scan_chains: [llength $chains] chains, [tcl::mathop::+ {*}[lmap entry $chains {llength [lindex $entry 1]}]] of $flops scan flops"
