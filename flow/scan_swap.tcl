# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================
# The flow's own scan insertion does not serve ASAP7, so each DFFHQN (or
# DFFLQN) becomes the SDFH (or SDFL) of the same drive and Vt. SE goes to
# scan_en now and SI is left open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[regexp {^DFF(ASRHQN|[HL]Qx)} $master_name]} {
    utl::error FLW 902 "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
