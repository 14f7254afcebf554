.. ============================================================================
.. r27_release_1_5.rst : release 1.5, FF Liberty view, third tree layout, DRC stage
.. ============================================================================

======================================================================
Runs 27 to 29: FF Liberty view, SRAM leaves in the sizing, DRC stage
======================================================================

Release 1.5 keeps release 1.4's RTL, constraints and flow up to the last
hold stage, changes how the Liberty views are written, and lets the DRC
stage route again the nets of pins that lose their access points. The FF views of release 1.4 read the setup
of a falling ``s_axis_tvalid`` 3.59 ps better than flat timing, over the
views check's 3 ps bound. The cause was traced on run 26's final database
and mended in the views script, and the views check then passed all eleven
steps on that database. Run 27 was the third layout aimed at the ``clk``
spread, with BUFx16f SRAM leaves that join the tree sizing, and was
stopped after routing. Runs 28 and 29 are ``make signoff`` of commit
c79ac3b from a clean checkout. Run 28 ended with its machine's shutdown.
Run 29 stopped in the DRC stage, which was mended and run again on its
database from that stage on. Every run is at 8 threads.

1 The FF Liberty view at s_axis_tvalid
======================================

A view is written by ``write_timing_model`` on delays that were written
out as SDF, scaled by the derates (``scripts/views/derate_sdf.py``) and
annotated back. The worst falling path from ``s_axis_tvalid`` at FF, to
``u_delay_line.vector_number[3]``, reads +344.330 ps in flat timing of the
routed netlist. With the SDF annotated and the derates set aside, as the
model is written, the same path read +350.266 ps and the port's worst
falling path +347.918 ps, the view's figure. The difference is one cell,
an XNOR2x2 whose B to Y arc read 23.388 ps in place of 29.324 ps.

The XNOR2 cells of the library have a default arc between each pair of
pins beside their two conditional arcs. The SDF writer gives the default
arc as an entry without a condition, and puts it between the two
conditional ones:

::

    (COND ~A
     (IOPATH B Y (23.264142::24.733894) (26.467505::27.927747)))
    (IOPATH B Y (23.264142::24.733894) (20.625900::22.274283))
    (COND A
     (IOPATH B Y (20.134667::21.962288) (20.489610::22.060201)))

An entry without a condition applies to every arc between its pins, so the
reader gave the default arc's fall delay to the ``~A`` arc that had been
set just before it. ``derate_sdf.py`` now writes the entries without a
condition first in each block, so that every conditional entry then sets
its own arc (commit 6fa6bcc). Cells without a default arc, such as OA22,
get the same treatment; their entry without a condition holds the worst
conditional arc, which the reader cannot place (warning 191), as before.
The unit test ``make -C tests/unit derate_sdf`` checks the order and the
scaled values on a case in the writer's order, and an unclosed block that
must fail. It fails on the previous script.

On run 26's final database the views and their checks then gave:

::

    PASS views_liberty_FF_setup 248 arcs, worst gap -0.00 ps at ring_in_data[12] rise
    PASS views_liberty_FF_min_setup 248 arcs, worst gap -0.00 ps at ring_in_data[12] rise
    view checks: 0 of 11 failed
    view checks on bad inputs: 0 of 5 missed their fault

Every Liberty step's worst gap is 0.00 ps at SS and FF, where release 1.4
read up to 3.59 ps at FF and 0.01 ps at SS.

2 Run 27: SRAM leaves in the sizing
===================================

In run 26 the latest ``clk`` pin is the odd delay-line macro's, below its
BUFx24 leaf, and on the tree step's estimate BUFx24 reads 1.5 to 4.6 ps
later than BUFx16f at every SRAM leaf. Run 27 is ``make signoff`` of commit
6fa6bcc, whose SRAM leaves start as BUFx16f (``CLOCK_SRAM_CELL``) and so
join the sizing, on a fresh clone from 02:31. Its placed database is
byte-equal to run 26's (3_place 691809c4). At the tree step the sizing took
one SRAM leaf down, the odd fading-state macro's (BUFx16f to BUFx8), and
the other eight stayed at the ladder's top. The estimate read the same
extremes as run 26's, 219.1 to 273.9 ps with a mean of 250.6 ps, since
these are register pins. Global route ended with 0 overflow, detailed
routing with 0 violations.

Measured with ``scripts/runs/clock_tree.tcl`` on the routed database of
the final report, with the flow's extraction, against run 26's database
at the same stage:

================================================ ======================= =======================
Figure at SS, flow's extraction                  Run 26 (BUFx24 leaves)  Run 27 (BUFx16f)
================================================ ======================= =======================
``clk`` min / mean / max                         212.6 / 244.3 / 273.2   212.4 / 245.0 / 282.7
Max minus min                                    60.6 ps                 70.3 ps
Register pins, max                               268.7 ps                274.5 ps
Lane 0 coefficient macro, arrival / slew         269.0 / 45.0 ps         282.7 / 78.6 ps
Odd delay-line macro, arrival                    273.2 ps                268.5 ps
SRAM clock pin slew, at most                     46.4 ps                 78.6 ps
Setup / hold at the final report                 +96.4 / -10.3 ps        +101.3 / -13.5 ps
================================================ ======================= =======================

The odd delay-line macro came 4.7 ps earlier, as the tree step's estimate
had shown, but the lane 0 coefficient macro's leaf net, whose macro's
nearest legal site lies east of the lane 1 macro, was routed with 722 ohm
where run 26's had 330 ohm, and its pins came 13.7 ps later with 78.6 ps
of slew, over the 60 ps aimed at for SRAM clock pins. The ECO and the last
hold stage keep the clock wires, so the run was stopped at 03:29, and the
SRAM leaves went back to BUFx24 (commit e4ae72b). This is the third layout
that missed the 60 ps spread; ``signoff/pending`` keeps the row with run
26's 61.7 ps.

3 Runs 28 and 29: make signoff of commit c79ac3b
=================================================

Run 28 was started at 03:29 on a fresh clone of commit c79ac3b, with an
empty build folder and an empty home folder. Its placed database was
byte-equal to run 26's (3_place 691809c4). Its tree step's database was not
(4_cts f60d5e70 against ffe71630), though the DEF written from the two was
the same. The machine was shut down during the run, and its folder was lost
with it.

Run 29 is the same ``make signoff`` of commit c79ac3b on a fresh clone,
started at 04:10 as

::

    HOME=<empty folder> make signoff

A CI run beside it (``.ci/run`` on another clone) took the first 15
minutes. The placed database and the tree step's are byte-equal to run
28's (3_place 691809c4, 4_cts f60d5e70). The tree step read the same
figures as runs 26 and 27: the sizing estimate 219.1 / 250.6 / 273.9 ps
min / mean / max, setup +75.5 ps and hold +3.8 ps, with 609 hold buffers.
Global route added 157 hold buffers and ended with 0 overflow, and
detailed routing with 0 violations and 299,925 um of wire. The final report
of the routed database read +95.3 ps of setup and -10.7 ps of hold, where
run 26's read +96.4 and -10.3 ps. The ECO found 66 hold endpoints and 2
slew violations under its margins and inserted 5 slew buffers and 3,039
and 1 hold buffers; the last hold stage buffered 4 endpoints (9.28 to
9.98 ps) and routed every data net again with 0 violations.

3.1 The DRC stage
-----------------

The DRC stage found the one via that it looks for, beside the own cut of a
DC clock gate on ``clknet_dist2_23``, as in run 26, and routed that net
again among the old wires. The router then stopped with DRT-1231 on two
pins of nets that the stage had not touched:

::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.tap_data\[45\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_refresh_ctrl.pass_delays\[25\]$_DFF_P_/SE does not have access point
    Error: eco_drc.tcl, 171 DRT-1231

Both are scan enable pins, on ``net4856`` and ``net4868``. The ECO and the
last hold stage route every data net again, since the ECO's first form,
which routed its changed nets among the old wires, stopped the same way;
the DRC stage keeps every other wire, and in run 26 it had routed the same
net clean. The stage now runs its script again on the
same input when routing stops on pins without access points, with those
pins' nets routed again beside the moved one, up to three times, and keeps
the log of each failed attempt (commit cc57d1f). The script writes its
database only when it ends well, so each attempt starts from the last hold
stage's database.

Run 29 was taken on from the DRC stage with commit cc57d1f, as

::

    HOME=<empty folder> make eco-drc-stage
    HOME=<empty folder> make signoff-stage

The first attempt stopped on the same two pins, and the second, with
``net4856`` and ``net4868`` routed again beside ``clknet_dist2_23``, ended
with 0 violations (40, 12 and 3 after its first three iterations). The
final report read +100.0 ps of setup at SS.

3.2 Sign-off, views and project checks
--------------------------------------

Sign-off gave SIGNOFF PASS with 28 checks passed, the record among them:

::

    PASS  drc          3 of 3 items passed, 596 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hinge_slice: 28 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults

The lock is not applicable in a clone, which has no copy of it beside the
checkout; the release run below compares it. Setup read +100.0 ps at SS
(``u_corr_unit.accumulator_im[22]`` to ``coef_write_data[15]``) and hold
+9.56 ps at FF in both modes, at the hop from
``u_config_regs.g_tap[6].delay_value[4]`` into
``u_refresh_ctrl.pass_delays[58]``. The path from ``rst_n`` through the
gate to ``m_axis_tvalid`` read +105.6 ps of setup at SS.

The views passed all eleven check steps and found all five bad inputs:

::

    PASS views_liberty_FF_setup 248 arcs, worst gap +0.00 ps at ring_in_data[15] fall
    PASS views_sdc_func-SS_port_budgets 281 ports with the same setup and hold slack
      (largest difference 0.0005 ps)
    view checks: 0 of 11 failed
    view checks on bad inputs: 0 of 5 missed their fault

Every Liberty step's worst gap reads 0.00 ps at SS and FF. The project's
checks passed, and each found the fault in its bad input:

::

    with reset:    RESET X PASS
    without reset: RESET X FAIL
    PASS scan_shift_0 997 cycles, inverted, 1 lockup latch
    PASS slvt_share 9.9% (4888 of 49556 cells end in _SL, 10772 _L, 33896 _R; ...)
    PASS hold_reserve 9.56 ps at FF, func mode, at u_refresh_ctrl.pass_delays[58]$_DFF_P_/D
    PASS hold_reserve 13.77 ps at FF, shift mode, at u_fading_gen.clear_address[5]$_SDFFE_PN0P_/SI
    PASS utilization 53.8% (core 215.46 x 107.73 um, starting utilization 53.8%)
    PASS pin_sides 0 faults
    PASS macro_orientation 0 faults (9 macros)
    PASS lane_sites 1568/1568 registers on their sites and FIXED in 6_final
    PASS lane_rebuild 1568 registers on the same sites
    project checks: 0 of 7 failed
    project checks on bad inputs: 0 of 6 missed their fault

All eight scan chains shift (996 to 997 flops). ``make signoff-stage``
exited 0 at 08:15.

3.3 The tree
------------

Measured with ``scripts/runs/clock_tree.tcl`` on the final database with
sign-off's SS extraction, over the 7,393 register and 13 SRAM clock pins:

::

    arrival 7406 clock pins (13 SRAM)  min 212.8 mean 245.3 max 276.6 ps  spread 63.8 ps
    arrival register  7393 clock pins  min 212.8 mean 245.3 max 270.6 ps
    arrival sram        13 clock pins  min 239.2 mean 265.1 max 276.6 ps
    slew register pins max  43.7 ps
    slew sram     pins max  46.4 ps  u_fading_gen.u_state_even.u_macro/clk

The tree step is run 28's, whose DEF equals run 26's, and routing moved
the figures: the register pins now span 57.8 ps against 59.5 ps, and the
odd delay-line macro, still the latest pin, reads 276.6 ps against
275.2 ps, so the spread is 63.8 ps against run 26's 61.7 ps. The lane 0
coefficient macro reads 43.8 ps (``wclk``) and 45.0 ps (``rclk``) of slew
(``scripts/runs/clock_pins.tcl``). The spread stays in ``signoff/pending``
with run 26's figure as the best of the three layouts.

4 Release 1.5
=============

Release 1.5 is run 29's final database. Its figures against release 1.4
are below, at SS unless named; the tree figures come from
``scripts/runs/clock_tree.tcl`` with sign-off's extraction.

=============================================== ====================== ======================
Figure                                          Release 1.4 (run 26)   Release 1.5 (run 29)
=============================================== ====================== ======================
Setup WNS                                       +99.3 ps               +100.0 ps
Hold, FF, both modes                            +9.85 ps               +9.56 ps
View check steps passed                         9 of 11                11 of 11
Liberty views, worst gap to flat timing         3.59 ps (FF setup)     0.00 ps
``rst_n`` to ``m_axis_tvalid``, setup           +106.6 ps              +105.6 ps
``clk`` mean late arrival                       245.4 ps               245.3 ps
``clk`` max minus min                           61.7 ps                63.8 ps
``clk`` max minus min, register pins            59.5 ps                57.8 ps
Sign-off's clock arrival, SS / FF               226.2 / 154.7 ps       226.1 / 154.6 ps
SRAM clock pin slew                             46.5 ps                46.4 ps
Clock pin slew, TT                              34.0 ps                35.9 ps
Port skew, ``clk``                              16.5 ps                18.1 ps
Static drop, VDD and VSS                        2.20%, 1.68%           2.20%, 1.68%
Clock network power, TT                         3.877 mW               3.877 mW
Total power, TT, workload                       78.516 mW              78.510 mW
Cells at synthesis, placed                      49,730, 49,570         49,730, 49,556
Cell area                                       7,358 um2              7,357 um2
Hold buffers, all steps                         3,823                  3,810
Routed wire                                     301,872 um             301,841 um
=============================================== ====================== ======================

The hold buffers of run 29 are 609 at the tree step, 157 at global route,
3,039 and 1 in the ECO and 4 in the last hold stage.

The release run, ``signoff run signoff/hinge_slice.toml --release`` from
the project's checkout at commit cc57d1f with ``-D flow=`` set to run 29's
flow folder, gave SIGNOFF PASS with 29 checks passed, the lock and the
record among them:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 630 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hinge_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Its mutant draw is that of releases 1.0 to 1.4, 27 of 30 and 15 of 20
caught, with the same eight survivors. ``runs/signoff.csv`` keeps run 26's
figures, against which run 29's record check passed.

5 Not run or open
=================

* No clean ``make signoff`` of the landing commit has run. Run 29 is one of
  commit c79ac3b, taken on from the DRC stage with commit cc57d1f; the
  stages before the DRC stage are the same in both commits, and the landing
  commit differs from cc57d1f only in documents, records,
  ``signoff/pending`` and the layout picture.
* The ``clk`` tree spreads 63.8 ps at SS in run 29 and 61.7 ps in run 26,
  the best of three layouts, over the 60 ps aimed at (section 3.3 and
  ``signoff/pending``).
* The ECO still reads its extraction once with both corners loaded.
* The project's hold check reads +13.77 ps in shift where sign-off reads
  +9.56 ps; not traced.
* The DRC stage's retry has run on run 29's database alone; no bad input
  drives it, since the error comes from the router on a real layout.
