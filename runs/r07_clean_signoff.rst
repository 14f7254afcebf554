.. ============================================================================
.. r07_clean_signoff.rst : one make signoff from a clean checkout
.. ============================================================================

==============================================
Run 7: one make signoff from a clean checkout
==============================================

Run 7 is ``make NUM_CORES=8 signoff`` on a fresh clone of commit 8e09a43,
with an empty build folder: synthesis to GDS, the timing ECO, the whole
sign-off run and the project's own checks, in 116 minutes.

Change against run 6
====================

The clock tree step now gives the registers of a leaf net whose clock pin
slew exceeds 45 ps at the slow corner (placement estimate) one BUFx12 at
their centre, ahead of the branch balance and the timing repair. In run 6
the ECO had buffered such registers on the routed database, where its own
session could not see the new wires, and one of them missed hold by
1.65 ps. A copy of run 6's placement was taken through the new tree step
first: it put the nine lane 0 tap registers behind one buffer. That copy
was stopped after routing once the clean run was ahead of it.

Stages
======

============================ ==============================================
Stage                        Result
============================ ==============================================
Synthesis to placement       10 minutes; global placement setup +38.9 ps
Clock tree                   3 far-register buffers (correlation unit
                             coefficient and root-pair clocks), 175 delay
                             buffers at branch inputs
Global route                 no overflow, setup +13.2 ps, hold +4.5 ps
Detailed route               42 minutes, 0 violations after 6 iterations
Final report                 setup +37.2 ps, hold -7.9 ps (24 endpoints)
ECO                          0 clock pins over 55 ps, 6 slew buffers,
                             2,990 hold buffers at 13 ps, every net routed
                             again (43 minutes); its report: setup
                             +33.9 ps, hold +7.4 ps
Sign-off                     SIGNOFF FAIL, 26 checks passed
Project checks               all pass; each fails on its bad input
============================ ==============================================

Sign-off
========

Two checks failed. Hold at FF was met, so the pending row for it failed as
stale::

    fail pending/hold/*/FF: nothing fails under the pending row hinge_slice:slack:hold/*/FF: remove the row

Three pins ended over the slow corner's slew limit after the ECO routed
every net again::

    fail slew/func/SS: 3 pins over; worst root_write_data[0]$_DFF_P_/D 0.3242 ns (at most 0.32), _44757_/A1 0.32 ns (at most 0.32)

The ECO's slew repair had no margin. Commit 379634a gives it 10% and
removes the hold row from the pending list.

Second ECO on the same database
===============================

The ECO of commit 379634a was then run alone (``make eco-stage`` at 6
threads) on run 7's routed database. It found 6 slew violations (10
buffers), inserted 2,990 hold buffers and routed every net again; its
report gave setup +34.7 ps and hold +7.7 ps with no slew violation. The
whole sign-off run on it gave::

    SIGNOFF PASS hinge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================ ================
Figure                       Run 7, ECO 2
============================ ================
Setup WNS, SS                +34.7 ps
Hold WNS, FF                 +8.1 ps
Clock pin slew, worst (TT)   41.2 ps
Port skew                    26.8 ps
Clock latency, SS            321 ps
IR drop, VDD / VSS           2.20% / 1.45%
DRC markers judged           0
Cell area                    7,699 um2
Wire length                  289,223 um
Power, workload              78.9 mW
============================ ================

This pass came from the flow in two steps (``make signoff`` at commit
8e09a43, then ``make eco-stage`` at 379634a), not from one ``make
signoff``. Run 8 repeats the whole command at 379634a.

============================ ===============
Figure                       Run 7
============================ ===============
Setup WNS, SS                +33.9 ps
Hold WNS, FF                 +7.3 ps
Clock pin slew, worst (TT)   40.2 ps
Port skew                    26.4 ps
Clock latency, SS            320 ps
IR drop, VDD / VSS           2.20% / 1.44%
DRC markers judged           0
Cell area                    7,699 um2
Wire length                  289,221 um
Power, workload              78.9 mW
SLVT share                   8.7%
============================ ===============
