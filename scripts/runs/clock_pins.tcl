# ============================================================================
# clock_pins.tcl : SRAM clock pin slew and tree arrivals, one corner
# ============================================================================
# Environment: CLOCK_ODB, CLOCK_SPEF, CLOCK_SDC and CLOCK_LIBS (a file that
# lists the corner's Liberty files). Prints the slew and arrival at every
# SRAM clock pin and the spread of the late clock arrivals per clock.

foreach lib [split [string trim [read [open $::env(CLOCK_LIBS)]]]] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    puts [format "sram_clock %-50s slew %6.1f ps  arrival %6.1f ps" [get_full_name $pin] \
            [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
    incr found
  }
}
if {$found == 0} {
  puts "FAIL clock_pins: no SRAM clock pin found"
  exit 1
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    puts "FAIL clock_pins: no clock pin on $clock"
    exit 1
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "tree %-8s %5d clock pins (registers and SRAMs)  arrival min %6.1f mean %6.1f max %6.1f ps" $clock \
          [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
}
