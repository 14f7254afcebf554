.. ============================================================================
.. r06_sram_straps_eco.rst : SRAM M7 straps and the timing ECO
.. ============================================================================

=========================================
Run 6: SRAM M7 straps and the timing ECO
=========================================

Run 6 repeated the flow from the power grid with M7 straps over each SRAM
(run 5 record). Detailed routing ended with no router violation after 36
minutes at 8 threads, and the final report gave +36.0 ps of setup at SS.
Sign-off's power, drc and ir checks on that database passed, with a static
drop of 2.20% on VDD and 1.44% on VSS, down from 3.38% in run 5.

The timing ECO then ran on the final database. Its first round buffered 8
register clock pins, inserted 1,004 hold buffers at an 8 ps margin and
routed every net again (0 router violations). The whole sign-off run on it
gave SIGNOFF FAIL with 24 checks passed.

=========== ==================================================================
Check       Sign-off's line
=========== ==================================================================
routing     opens: 2 of 52144 signal nets open: eco_clock_net_79366 ..., eco_clock_net_09359 ...
lvs         opens: the same 2 nets
parasitics  SS: 2 of 51904 loaded nets have no or partial parasitics: the same 2 nets
slack       hold/func/FF: -0.001312 ns, g_lane[0].u_lane.input_data[60]/QN to g_lane[0].u_lane.tap_data[60]/D; 2 of 16621 endpoints miss
=========== ==================================================================

The two open nets belong to clock buffers that went in before the
incremental global route started, so they got no guides. The hold misses
sit behind those buffers, whose new nets carry no extracted parasitics in
the ECO session, so their clock arrival was read early. The second round
inserts the buffers after the incremental route starts and uses a 13 ps
hold margin (2,850 hold buffers). It routed with no router violation, and
the whole sign-off run on it gave SIGNOFF FAIL with 27 checks passed and
only slack failed::

    fail hold/func/FF: -0.001652 ns (at least 0), g_lane[0].u_lane.input_data[60]$_DFFE_PP_/QN
         to g_lane[0].u_lane.tap_data[60]$_DFF_P_/D; 1 of 16621 endpoints miss

The miss did not move with the margin, because the ECO session does not see
the clock buffer's net at all. Setup was +36.5 ps at SS, clock pin slew
54.5 ps, port skew 26.1 ps, IR drop 2.20%, DRC and LVS clean, wire length
289,407 um and cell area 7,690 um2.

============================ ===============
Figure, first ECO round      Run 6
============================ ===============
Setup WNS, SS                +37.5 ps
Hold WNS, FF                 -1.3 ps
Clock pin slew, worst        56.6 ps
Port skew                    26.1 ps
IR drop, VDD                 2.20%
Cell area                    7,556 um2
Wire length                  287,273 um
Power, workload              79.0 mW
============================ ===============

The project checks passed on this database: four-state reset, scan shift
through all eight chains, SLVT share 9.0%, utilization, pin sides, macro
orientation, lane registers on their sites and the lane rebuild. Each also
failed on its bad input.
