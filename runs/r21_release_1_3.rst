.. ============================================================================
.. r21_release_1_3.rst : release 1.3, stream valid under reset and hold reserve
.. ============================================================================

======================================================
Runs 21 to 23: stream valid under reset, hold reserve
======================================================

Release 1.3 changes the RTL once and the hold repair after routing. The
stream output's valid is low while ``rst_n`` is low (specification section
6.4), and hold at FF keeps 6 ps for a chip top's flat timing (section 6.5).
Run 21 is one ``make signoff`` of the new RTL with the raised hold margins.
Run 22 repeats its last hold stage with the extraction read for each
corner, and run 23 adds the scripted DRC stage on run 22's database. Each
was restarted from the stage that changed, on the databases of the run
before it, at 8 threads.

1 Run 21
========

Run 21 is one ``make signoff`` on a fresh clone of commit 234f9e9, with an
empty build folder and an empty home folder, started at 14:09 as

::

    HOME=<empty folder> make signoff

Commit 234f9e9 holds the gate on ``m_axis_tvalid`` (a39ade4), the
FIFO crossing names that synthesis now gives (fb76ac7), and the hold
margins of the ECO (15 ps on extracted wires, 10 ps on estimates) and of
the last hold stage (10 ps). The stages ended as follows, from the times of
their last files.

============================================= ============ ==========
Stage                                         Ended        Took
============================================= ============ ==========
flow to ``6_final.odb``                       14:50        41 min
timing ECO                                    15:21        31 min
last hold stage                               15:51        30 min
sign-off run                                  16:05        14 min
============================================= ============ ==========

Global route ended with 0 overflow and no setup violation. The ECO read
+95.4 ps of setup and -3.65 ps of hold before its repairs and inserted
2,267 and 33 hold buffers in its two passes. The last hold stage read
+8.91 ps of hold at FF and buffered one endpoint.

Sign-off gave SIGNOFF FAIL with 26 checks passed:

::

    FAIL  drc          3 of 4 items passed, 629 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between
            two V1 instances ... : 23nm' at (146.62, 64.97)
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 232, recorded as 228 (within 0.02)
            fail setup_slack_ns: 0.1064, recorded as 0.053013 (within 0.0188)

Hold read +2.6 ps at FF. The views failed their Liberty setup checks at
``rst_n`` (27.71 ps at SS), and their constraints checks at ``rst_n`` and
``m_axis_tvalid``. The first three findings are mended below; the last is
open (section 5).

1.1 Hold at FF read once
------------------------

The last hold stage loads the slow and the fast corner and read the ECO's
extraction once. In that view the worst hold at FF was +8.91 ps. Timed
again with the same database, constraints and extraction, but with
``read_spef -corner`` for each corner, the worst was +2.98 ps, at the scan
input of ``u_config_regs.g_tap[6].g_biquad[2].coefficient_value[10]``.
The project's new check of the reserve, which times one corner a session
as sign-off does, read the same +2.98 ps on the ECO's database. Sign-off
read +2.6 ps on the final one. The stage now reads the extraction for each
corner (commit 1fa9b7a). The ECO still reads it once, so its view at FF is
optimistic by up to 6 ps (section 5).

1.2 Liberty view of the new arc
-------------------------------

The view's setup slack at ``rst_n`` read 27.71 ps (SS) and 12.69 ps (FF)
under flat timing. The worst path from ``rst_n`` is the new combinational
one to ``m_axis_tvalid``. ``write_timing_model`` counts the output buffer
into the arc on top of the annotated 10 fF load, which
``scripts/views/anchor_outputs.py`` took off the clock-to-output arcs only.
It now moves the combinational arc the same way (commit 97e0868). The SS
view rebuilt on run 21's database read a worst gap of +0.00 ps.

2 Run 22
========

Run 22 is ``make eco-hold-stage`` and ``make signoff-stage`` of commit
1fa9b7a on a copy of run 21's flow folder up to the ECO, from 15:40; its
checkout moved to 97e0868 before the views were built. The stage read
+2.98 ps at FF and buffered 21 endpoints (22 buffers), then read +10.17 ps
before routing. Sign-off read hold +9.91 ps at FF and setup +105.3 ps, and
failed on the same V1.S.2 marker and on the record. The Liberty views
passed every check (worst gap 2.22 ps).

2.1 V1 corner spacing
---------------------

The marker lies between two V1 cuts of ``clknet_dist2_11``: the pin access
via that the router dropped on the M1 of the CLK pin of
``u_fading_gen.g_pair[7].u_gate.u_cell`` (``ICGx5p33DC_ASAP7_75t_SL``), and
one of the V1 cuts that the pin itself carries in the cell's LEF, 9 nm away
at the corner against 23 nm. The router does not count a via against a cut
of the same net. Clock nets keep their wires in the ECO and the hold stage,
so the via is the main route's.

``flow/eco_drc.tcl`` (commit 8b51244), run after the last hold stage, looks
at every pin of the 105 DC clock gates for a V1 of its net within 40 nm of
one of the pin's own cuts. It found three, in three clock nets, two of them
outside the 49 windows that the deck reads: ``clknet_dist2_20`` at the CLK
pin of ``u_config_regs.g_tap[3].g_biquad[1].u_gate.u_cell``,
``clknet_dist2_11``, and ``clknet_dist1_5`` at the CLK pin of
``u_fading_gen.u_step_gate.u_cell``. It blocks V1 within 45 nm of those pins'
own cuts, routes the three nets again, removes the blockages and finds no
such via afterwards.

3 Run 23
========

Run 23 is ``make eco-drc-stage`` of commit 8b51244 on a copy of run 22's
flow folder, from 16:33, then ``signoff run --record`` on its final
database, the views with their checks and the project's checks. Detailed
routing of the three nets ended with 0 violations. Sign-off gave SIGNOFF
PASS with 27 checks passed and wrote ``runs/signoff.csv``:

::

    PASS  drc          3 of 3 items passed, 418 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hinge_slice: 27 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record

Hold read +8.56 ps at FF in both modes, at the hop from
``u_config_regs.g_tap[6].g_biquad[4].coefficient_value[8]`` into the D pin
of ``u_fading_gen.coefficients[552]``, and setup +103.5 ps at SS. Rerouting
the three clock nets moved hold from run 22's +9.91 ps and the latest
``clk`` pin by 0.3 ps.

The views passed their LEF check and all four Liberty checks (worst gap
2.22 ps at FF). The six hand-off SDC checks failed, each only on ``rst_n``
and, in shift, ``m_axis_tvalid``: +232.5 ps with the project's constraints
against +466.3 ps with the hand-off ones at SS (section 5). The four bad
inputs of the views were all found. The project's checks:

::

    PASS scan_shift_0 997 cycles, inverted, 1 lockup latch
    ...
    PASS scan_shift_7 996 cycles, true
    PASS slvt_share 9.9% (4892 of 49306 cells end in _SL, ...)
    PASS hold_reserve 8.56 ps at FF, func mode, at u_fading_gen.coefficients[552]$_DFF_P_/D
    PASS hold_reserve 11.46 ps at FF, shift mode, at u_fading_gen.clear_address[5]$_SDFFE_PN0P_/SI
    PASS utilization 53.8% (core 215.46 x 107.73 um, starting utilization 53.8%)
    PASS pin_sides 0 faults
    PASS macro_orientation 0 faults (9 macros)
    PASS lane_sites 1568/1568 registers on their sites and FIXED in 6_final
    PASS lane_rebuild 1568 registers on the same sites
    project checks: 0 of 7 failed

The hold check agrees with sign-off in the functional mode. In shift it
reads +11.46 ps where sign-off reads +8.56 ps at the same D-pin hop as in
the functional mode; the difference was not traced.

Each project check failed on its bad input (0 of 6 missed); the new one
read -48.91 ps at FF with every hold buffer of the flow removed.

On run 21's final database, before the mend of section 1.1, the hold
check reads +2.58 ps in the functional mode and fails, where sign-off read
+2.585 ps. That run showed that with the functional mode failing the
recipe stopped before the shift mode; it now times both modes in any case
(``flow/checks.mk``), and on run 21 reads +11.03 ps in shift. On run 23 the
corrected recipe reads +8.56 and +11.46 ps, as above.

4 Release 1.3
=============

Release 1.3 is run 23's final database. Its figures against release 1.2
are below, at SS unless named; the tree figures come from
``scripts/runs/clock_tree.tcl`` and ``scripts/runs/clock_pins.tcl`` with
sign-off's extraction and the views' constraints, over the 7,393 register
and 13 SRAM clock pins of ``clk``.

=============================================== ====================== ======================
Figure                                          Release 1.2 (run 17)   Release 1.3 (run 23)
=============================================== ====================== ======================
Setup WNS                                       +53.0 ps               +103.5 ps
Hold, FF, both modes                            +5.7 ps                +8.56 ps
``m_axis_tvalid`` while ``rst_n`` is low         high at up to 3 edges  low
``clk`` mean late arrival                       248.9 ps               232.2 ps
``clk`` max minus min                           56.5 ps                65.8 ps
Sign-off's clock arrival, SS / FF               229.7 / 159.7 ps       213.8 / 146.6 ps
SRAM clock pin slew                             80.3 ps                48.9 ps
Clock pin slew, TT                              33.4 ps                37.4 ps
Port skew, ``clk``                              19.7 ps                22.8 ps
Static drop, VDD and VSS                        2.20%, 1.71%           2.20%, 1.58%
Clock network power, TT                         4.275 mW               4.321 mW
Total power, TT, workload                       78.877 mW              78.949 mW
Cells at synthesis, placed                      49,687, 47,650         49,730, 49,306
Cell area                                       7,246 um2              7,353 um2
SLVT share                                      10.8%                  9.9%
Hold buffers, all steps                         1,929                  3,562
Routed wire                                     304,028 um             303,751 um
=============================================== ====================== ======================

The hold buffers of run 23 are 207 at the tree step, 1,033 at global
route, 2,267 and 33 in the ECO's two passes and 22 in the last hold stage.
The ECO's margins rose from 13 and 8 ps to 15 and 10 ps, which accounts for
most of the rise.

The release run, ``signoff run signoff/hinge_slice.toml --release`` from
the project's checkout at commit 5f997f5 with ``-D flow=`` set to run 23's
flow folder, gave SIGNOFF PASS with 29 checks passed, the lock (3 of 3)
and the record (19 of 19) among them:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 486 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hinge_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Its mutant draw is that of releases 1.0 to 1.2, with the same eight
survivors. A second release run, with ``signoff/pending`` as committed in
commit 102a329 (the SRAM clock slew row taken out, the rows of section 5
added), also gave SIGNOFF PASS with 29 checks passed, the lock and the
record among them.

4.1 Run 24
----------

Run 24 is ``make eco-hold`` of commit 09f9207 on a fresh clone, with an
empty build folder and an empty home folder, from 17:38 at 8 threads. Every
database it wrote is byte-equal to the one of runs 21 to 23 at the same
step: 1_synth c72268c5, 3_place ffbaa5d7, 4_cts 81efbd76, 5_route d74dc9a7,
6_final 9e0e2ebe and the ECO's 595c9393 as in run 21,
the last hold stage's 6_1_fill 5eac916b as in run 22, and the final database after the DRC stage 7c343bf0 as in run 23.
Its sign-off, views and project checks were not run.

5 Not run or open
=================

* No clean ``make signoff`` of the landing commit has run. Run 23's final
  database is the product of three runs, each restarted from the stage
  that changed; run 24 rebuilt the databases from a clean checkout
  (section 4.1), without sign-off. Between commit 234f9e9 and the landing commit the RTL,
  constraints, ``flow/config.mk``, ``flow/eco.tcl`` and every script before
  the ECO are unchanged; ``flow/eco_hold.tcl``, ``flow/eco_drc.tcl``, the
  Makefile's stages after the ECO, the views' anchor script, the project
  checks, the record and the documents differ.
* The hand-off constraints time the path from ``rst_n`` to
  ``m_axis_tvalid`` with 231 ps more slack at SS than the project's
  constraints (views check ``views_sdc_*_port_budgets``, failed in runs 22
  and 23). The reset bound is a ``set_max_delay -ignore_clock_latency``,
  which also drops the clock arrival of the output budget's reference
  register, and plain port delays cannot express that. Timing the path as
  a plain clk path in the project's constraints needs a new layout run.
* The ECO reads its extraction once with both corners loaded, so its hold
  view at FF is optimistic by up to 6 ps. The last hold stage no longer
  relies on it.
* The ``clk`` tree spreads 65.8 ps, over the 60 ps that release 1.2 aimed
  at; no attempt was made in this release.
* The shift-mode difference of the project's hold check against sign-off
  (+11.46 against +8.56 ps) was not traced.
