.. ============================================================================
.. r08_clean_signoff.rst : second make signoff from a clean checkout
.. ============================================================================

================================================
Run 8: second make signoff from a clean checkout
================================================

Run 8 is ``make NUM_CORES=8 signoff`` on a fresh clone of commit 379634a
(the ECO's 10% slew margin, no pending row), with an empty build folder. It
took 114 minutes and gave SIGNOFF FAIL with 25 checks passed.

The layout is not run 7's
=========================

Synthesis gave the same cell count (49,687), but the first global
placement started from a different wire length (232,267.4 um against run
7's 232,265.7 um) and the layouts parted from there: 54,237 placed cells
against 53,896, and a different clock tree (far-register buffers for two
correlation unit registers, nine lane 0 tap registers and two root
registers; 192 delay buffers). Both runs were at 8 threads from the same
flow scripts. The database checksums already differ after synthesis; the
two clones lay in folders of different names, which the databases may
hold, but the cause was not found. A run of the flow is therefore one
sample, and its margins have to cover the spread.

Stages
======

============================ ==============================================
Stage                        Result
============================ ==============================================
Global route                 no overflow, setup +8.2 ps, hold +4.5 ps,
                             13 slew violations
Detailed route               0 violations
Final report                 setup +34.5 ps, hold -10.8 ps (44 endpoints)
ECO                          0 clock pins over 55 ps, 9 slew buffers,
                             2,745 hold buffers at 13 ps, every net routed
                             again; its report: setup +33.1 ps, hold
                             -3.7 ps, 60 slew violations
Sign-off                     SIGNOFF FAIL, 25 checks passed
Project checks               all 6 pass; each fails on its bad input
============================ ==============================================

Sign-off's lines
================

::

    fail slew/func/SS: 60 pins over; worst u_fading_gen.state_sum[8]$_DFF_P_/SE 0.3845 ns (at most 0.32)
    fail hold/func/FF: -0.003145 ns (at least 0), coef_write_address[4]$_DFF_P_/QN to root_write_data[6]$_DFF_P_/SI; 1 of 16621 endpoints miss
    fail drop/VDD: 3.0041 % (at most 3), 21 mV at clkdelay_154950 (65.529, 56.97)

The same slew and hold lines stand for the shift mode and, for slew, at TT
and FF.

- Slew: the 60 pins are the SE pins of one scan enable net, 91 pins on a
  BUFx10 (``net4786``). The functional SDC holds ``scan_en`` at 0, so the
  ECO's slew repair skipped the net. The ECO now releases the case for its
  slew repair, as the placement stages do.
- Hold: a scan hop in the control registers misses by 3.1 ps after the ECO
  routed every net again; the ECO had met it at its 13 ps margin on the
  final report's extraction.
- IR drop: the worst point lies in the rows between the lane 0 and lane 1
  coefficient macros. In run 7 the worst point was at a coefficient macro,
  2.20%. The grid was not changed between the runs; the cells around that
  channel were.

============================ ===============
Figure                       Run 8
============================ ===============
Setup WNS, SS                +33.1 ps
Hold WNS, FF                 -3.1 ps
Clock pin slew, worst (TT)   37.4 ps
Port skew                    26.7 ps
Clock latency, SS            336 ps
IR drop, VDD / VSS           3.00% / 1.44%
DRC markers judged           0
Cell area                    7,724 um2
Wire length                  290,730 um
Power, workload              79.0 mW
============================ ===============

Second ECO on the same database
===============================

The ECO of commit 38bde76, which releases ``scan_en`` for its slew repair,
was run alone (``make eco-stage`` at 8 threads) on run 8's routed database.
It found 7 slew violations (10 buffers, the scan enable net among them),
inserted 2,745 hold buffers with hold at +13.0 ps in its session, and
routed every net again. The whole sign-off run on it::

    fail pending/slew/*/*: nothing fails under the pending row hinge_slice:electrical:slew/*/*: remove the row
    fail hold/func/FF: -0.002886 ns (at least 0), coef_write_address[4]$_DFF_P_/QN to root_write_data[6]$_DFF_P_/SI; 1 of 16621 endpoints miss
    fail drop/VDD: 3.003 % (at most 3), 21 mV at clkdelay_154950 (65.529, 56.97)
    SIGNOFF FAIL hinge_slice (not signed off): 26 passed; failed: electrical; open: ir, slack

The slew miss is gone, and its pending row has been removed. The hold miss
remains: the capture register sits behind a far-register clock buffer of
the root register gate's tree, 59 ps after the launch register's clock,
and the hop moved by 16 ps between the ECO's session and sign-off. The ECO
destroys and routes again every wire, clock nets included, so a clock
arrival can move after its hold repair; keeping the clock nets' wires is
the next change to try. The drop is unchanged, since the ECO does not
touch the grid or the placement around that channel.
