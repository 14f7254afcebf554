# ============================================================================
# port_budgets.tcl : clock arrival at each port budget's reference register
# ============================================================================

foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_EVALUATED VIEWS_ARRIVALS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEWS_ODB) $::env(VIEWS_LIBS) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file isfile $file]} {
    puts "views: no file $file"
    exit 1
  }
}

# The libraries' own warnings about output-pin timing groups are known
suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 6 $::env(VIEWS_EVALUATED)

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# The timer's own copy of the constraints names the register that each
# port delay counts from. One register per clock is expected.
set evaluated [open $::env(VIEWS_EVALUATED)]
set references [dict create]
foreach line [split [read $evaluated] \n] {
  if {![string match {set_*put_delay*-reference_pin*} $line]} continue
  if {[string match *-clock_fall* $line]} {
    puts "views: a port delay on a falling clock edge is not resolved: $line"
    exit 1
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    puts "views: unparsed port delay: $line"
    exit 1
  }
  dict set references $clock $pin 1
}
close $evaluated

sta::worst_slack_cmd max
set arrivals [open $::env(VIEWS_ARRIVALS) w]
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    puts "views: clock $clock has port delays from [dict size $pins] registers: [dict keys $pins]"
    exit 1
  }
  set pin [get_pins [dict keys $pins]]
  set edge [[sta::find_clock $clock] time rise]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      puts "views: no arrival of $clock at [get_full_name $pin]"
      exit 1
    }
    lappend times [format %.6f [sta::time_sta_ui [expr {[$path arrival] - $edge}]]]
  }
  puts $arrivals [join [list $clock [get_full_name $pin] {*}$times] \t]
  puts "views: $clock counts from [get_full_name $pin], late [lindex $times 0], early [lindex $times 1]"
}
close $arrivals
