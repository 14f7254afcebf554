.. ============================================================================
.. r05_scan_enable_grid.rst : buffered scan enable and adjacent-layer grid
.. ============================================================================

=================================================
Run 5: buffered scan enable, adjacent-layer grid
=================================================

Run 5 took the fixes that run 3's sign-off called for (run 3 sign-off
record) and repeated the flow from the power grid on the same netlist.
Run 4 had started from global placement with the scan enable fix alone and
was stopped in detailed routing once the grid fault was known.

* The scan enable is released from its case analysis in the port buffering
  and resizing sessions, and got a BUFx12 port buffer and a tree whose
  largest net has 117 pins.
* The grid has straps on M5, M6 (0.288 um) and M7 (0.544 um) under the
  M8/M9 mesh, and every via joins two adjacent layers.

Global route had no overflow (17.1% used, M2 34.4%), and detailed routing
ended with no router violation after 30 minutes at 10 threads. The whole
sign-off run then gave SIGNOFF FAIL with 25 checks passed and ir, slack,
clocks and record failed.

========================= ============== ==============
Figure                    Run 3          Run 5
========================= ============== ==============
Setup WNS, SS             +31.3 ps       +32.5 ps
Hold WNS, FF              -8.4 ps        -8.1 ps
Slew violations           8,081 pins     0
Clock pin slew, TT        144.2 ps       75.0 ps
DRC markers judged        100            0
IR drop, VDD              1.69%          3.38%
Cell area                 7,484 um2      7,480 um2
Wire length               288,630 um     286,315 um
Power, workload           79.0 mW        78.9 mW
========================= ============== ==============

The remaining misses, in the command's own lines::

    fail hold/func/FF: -0.008099 ns (at least 0), root_write_data[42]$_DFF_P_/QN to
         u_corr_unit.u_roots.u_macro/wd_in[42]; 10 of 16621 endpoints miss
    fail slew/func/TT: 74.957 ps (at most 60), g_lane[0].u_lane.tap_data[25]$_DFF_P_/CLK;
         9 of 7976 pins over
    fail drop/VDD: 3.38 % (at most 3), 23.7 mV at g_lane[2].u_lane.u_coefficients.u_macro

The drop doubled because the SRAM grid's M5 straps now reach M8 only
through the core's M6 and M7 straps, and the core's M7 pitch of 10.8 um can
miss a coefficient macro (8.36 um wide) altogether, so its current ran
along M6 to the next M7 strap. The SRAM grid now has M7 straps of its own
(0.288 um at a 4.32 um pitch) with M6-M7 and M7-M8 connections, which needs
another pass from the grid (run 6).

The nine slow clock pins are lane 0 tap registers at the far end of one
leaf net, and the hold misses are SRAM data inputs again. Both are left to
the timing ECO on the routed database, whose first form (only the changed
nets routed again among the old wires) reached 690 router violations after
two passes and then stopped on DRT-1231 at a pin of an untouched net. The
ECO now routes every net again from the incremental guides.
