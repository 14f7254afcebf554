.. ============================================================================
.. r04_first_signoff.rst : first whole sign-off run, on run 3
.. ============================================================================

======================================
Run 3 sign-off: the first whole run
======================================

Detailed routing of run 3 was repeated from its global route at 10 threads
and ended with no router violation after 61 minutes. Fill, the final report
and the GDS followed, and ``signoff run`` then judged the final database in
both modes at SS, TT and FF. The verdict was SIGNOFF FAIL, with 24 checks
passed and drc, slack, clocks, electrical and record failed.

The failing checks are listed below with the command's own lines.

=========== ==================================================================
Check       Sign-off's line
=========== ==================================================================
electrical  slew/func/SS: 8081 pins over; worst ...tap_register_0[1]/SE 170 ns (at most 0.32)
slack       hold/func/FF: -0.008389 ns, coef_write_data[12]/QN to ...u_coefficients.u_macro/wdata_in[12]; 10 of 16621 endpoints miss
clocks      slew/func/TT: 144.22 ps (at most 60), coef_write_address[4]/CLK; 3 of 7976 pins over
drc         rule/M6.W.2: 91 of 'Max. vertical width of M6 : 640nm'
drc         rule/V7.M7.EN.1: 9 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
record      runs/signoff.csv has no row for hinge_slice
=========== ==================================================================

Each has one cause.

* The functional SDC holds ``scan_en`` at 0. A port under case analysis is
  neither buffered nor repaired, so the scan enable reached its 8,081 SE
  pins as one unbuffered net. The case is now released in the port
  buffering and resizing sessions, and the net gets a port buffer and a
  tree like any other input (largest net 117 pins in run 5).
* The ten hold misses are SRAM data inputs, whose hold time is 50 ps. The
  flow repairs hold with a 5 ps margin on estimated parasitics, which left
  them 8 ps short on the extracted ones. The timing ECO on the routed
  database takes them.
* Three registers of the correlation unit's gated tree stand up to 136 um
  from their leaf buffer, because they feed all four lanes' coefficient
  macros. The timing ECO gives each register clock pin over 55 ps at SS a
  BUFx12 of its own.
* The grid dropped from M5 straight to M8, and the via stack's M6 and M7
  pads took the 1.6 um height of the M8 strap. M6 and M7 now carry straps,
  so every via joins two adjacent layers.

The other figures of the run are below. IR drop is static, with the 20 M9
pin shapes of each net as ideal supplies. The DRC deck ran on 49 of the
die's 242 windows, and its 15,863 markers in rules that stock blocks also
break were not judged.

========================= =============================
Figure                    Run 3
========================= =============================
Setup WNS, SS             +31.3 ps
Hold WNS, FF              -8.4 ps (10 endpoints)
Cell area                 7,484 um2
Wire length               288,630 um
Power, workload           79.0 mW
IR drop, VDD              1.69% (11.8 mV)
IR drop, VSS              1.07% (7.5 mV)
DRC markers judged        100 in 2 rules
========================= =============================

Function, logic and layout passed on the routed netlist: bench, coverage,
mutants, gate-level simulation from random and all-ones starts, equivalence
with the synthesized netlist, the RTL proof, structure, crossings, LVS
against the database, grid, routing, placement and macros.
