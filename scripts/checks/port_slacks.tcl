# ============================================================================
# port_slacks.tcl : worst slack at every port in one session
# ============================================================================
# Runs in sta or openroad. The design is CHECK_ODB, or CHECK_NETLIST linked
# as CHECK_TOP. Lines between the two "check:" markers belong to reading the
# constraints, for the caller to judge.

set check $::env(CHECK_NAME)
proc cannot {message} {
  puts "FAIL $::check - cannot run: $message"
  exit 1
}

foreach name {CHECK_LIBS CHECK_SDC CHECK_SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot "$name is not set" }
}
set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : $::env(CHECK_NETLIST)}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_SDC) $design $spef] {
  if {![file isfile $file]} { cannot "no file $file" }
}

# The libraries' own warnings about output-pin timing groups are known
if {[info commands suppress_message] ne ""} { suppress_message STA 1212 } else { suppress_msg 1212 }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
}
if {$spef ne ""} { read_spef $spef }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every query of the constraints that finds nothing is reported, also where
# the timer itself stays silent. The query is called as one plain list,
# since the timer's warnings parse the command of the frame that issued them.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command ::check_original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [eval [linsert $args 0 ::check_original_COMMAND]]
    if {![llength $found] && "-quiet" ni $args} {
      puts "check: unmatched COMMAND $args"
    }
    return $found
  }]
}

set ::clock_tree_built 1
puts "check: constraints begin"
read_sdc $::env(CHECK_SDC)
puts "check: constraints end"

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command ""
  rename ::check_original_$command $command
}

# A Liberty view carries the block's own derates, so none is applied on top
if {[info exists ::env(CHECK_UNDERATED)]} { unset_timing_derate }

if {[info exists ::env(CHECK_WRITE_SDC)]} {
  write_sdc -no_timestamp -digits 6 $::env(CHECK_WRITE_SDC)
}

# ----------------------------------------------------------------------------
# Slack at the ports
# ----------------------------------------------------------------------------
set slacks [open $::env(CHECK_SLACKS) w]
puts $slacks [join {port direction max_rise max_fall min_rise min_fall} \t]
# The supply ports of a database have no timing, and a netlist has none
set block [expr {[info commands ord::get_db_block] ne "" ? [ord::get_db_block] : "NULL"}]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  if {$block ne "NULL" && [[$block findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} continue
  set row [list [get_full_name $port] [get_property $port direction]]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend row [get_property $port $property]
  }
  puts $slacks [join $row \t]
}
close $slacks
puts "check: slacks written to $::env(CHECK_SLACKS)"
