.. ============================================================================
.. r25_release_1_4.rst : release 1.4, reset path constraints and tree spread
.. ============================================================================

==========================================================
Runs 25 and 26: reset path constraints, tree sizing
==========================================================

Release 1.4 changes the constraints of ``rst_n`` and the clock tree step.
The path from ``rst_n`` through the gate on ``m_axis_tvalid`` is timed as a
clk path, so that the hand-off constraints carry its budget, and the cells
of the structured tree are resized after it is built, so that the spread
of ``clk`` at SS comes back within release 1.2's 60 ps. The constraint
change was tried on run 23's final database, the sizing at the tree step
on run 21's and run 25's placed databases. Run 25 was the first layout with
both and was stopped after routing. Run 26 is one ``make signoff`` of the
release's flow from a clean checkout. Every run is at 8 threads.

1 Constraints of rst_n
======================

In release 1.3 the path from ``rst_n`` to ``m_axis_tvalid`` was timed by the
reset bound, ``set_max_delay -ignore_clock_latency 941 -from`` both reset
pins. That bound drops the clock arrival of the reference register that the
output budget counts from, so the path read +232.5 ps at SS with the
project's constraints and +466.3 ps with the hand-off ones, whose output
delay is a number from the clock source. Six of the views' constraints
steps failed (run 23).

The forms below were read on run 23's final database, with sign-off's
timing checks (``signoff run --only`` with an output folder of its own) and
the views' constraints check of every mode and corner.

========================================= ============================================== ==============================
Form                                      Sign-off                                       Views' constraints check
========================================= ============================================== ==============================
Bound to register pins only; ``rst_n``    constrained fails (``rst_n`` timed for setup   30 of 30 steps pass
0 ps from the clock source, hold cut      with hold cut); sdc fails (``rst_n`` at
                                          -213.8 ps against the mean arrival)
As above, ``rst_n`` 0 ps from the mean    constrained, exceptions pass; sdc fails        30 of 30 pass, once the check
arrival, hold timed on the gate path      (a clocked input's budget must be above 0)     reads a delay without -min or
                                                                                         -max as both sides
As above, 100 ps from the mean arrival    sdc, constrained pass                          (the same file but for the
                                                                                         number)
========================================= ============================================== ==============================

The last form is the release's (commit a10918c). ``rst_n`` is a clk input
with a budget of 100 ps from the mean arrival, like the stream inputs, and
the reset bound ends at register data pins, so it meets no output budget.
With the budget at 0 ps, the path read +204.5 ps at SS with both files, and
the bound from ``rst_n`` to the synchronizer's first stage +596.6 ps with
both: OpenSTA keeps an input delay's reference arrival under
``-ignore_clock_latency``, so no other port budget meets the bound.
``ring_rst_n`` keeps its budget at the source and is timed by the bound
alone.

Timing the gate path for hold made the views' Liberty check fail hold at
``rst_n`` by +24.90 ps at SS and +13.83 ps at FF, because
``write_timing_model`` keeps one late table for a combinational arc. The
minimum view now takes that arc from the early model, and the check judges
``rst_n`` like an output, on setup in the corner's view and on hold in the
minimum view (commit cb170ca). On run 23's database all four Liberty checks
then passed, the arc within 0.00 ps, and the new bad input (the corner's
view as the minimum one) failed at +24.90 ps.

2 Tree sizing at the tree step
==============================

The structured tree reaches every ``clk`` pin through seven cells, but the
cells' loads differ. On run 23's extracted layout the earliest pins hung
below a level 2 buffer with two children (output at 153.2 ps) and the
latest below ones with eight (184.4 ps); the pins spread 65.8 ps.

The clock step (``flow/clock.tcl``) now resizes the tree's cells after it is
built, as the specification describes in section 6.2.1. Its versions were
run at the tree step on run 21's placed database (release 1.3's placement)
and on run 25's (this release's constraints), and judged on the step's own
placement estimate at SS. On run 21's database the estimate reads 67.5 ps
where run 23's extraction read 65.8 ps; on run 25's, 64.8 ps where the flow's
final report of the same run read 65.0 ps.

=========== =============== ============================================================== ========================= ============
Trial       Placement       Sizing                                                         Pins after, min-mean-max  Hold buffers
=========== =============== ============================================================== ========================= ============
(none)      run 21          release 1.3                                                    211.9-250.6-279.4 (67.5)  1,033
1           run 21          one size a cell, nets not estimated again after a swap         217.4-254.1-274.4 (57.0)  935
2           run 21          passes, target the mean as each level starts, stop at no gain  217.4-254.6-272.9 (55.5)  843
3           run 21          as 2, go on at no gain; a cell's slew unchecked at the end     229.0-259.9-284.6 (55.6)  912
4           run 21          as 3, one target for all levels, slew repaired at the end      227.4-255.6-270.2 (42.8)  762
run 25      run 25          as 4                                                           212.0-253.7-276.8 (64.8)  784
5           run 25          as 4, BUFx2 and BUFx3 added, BUFx24 kept                       221.1-254.3-276.8 (55.7)  822
run 26      run 25          as 5, BUFx24 dropped, level 2 buffers at six children          219.1-250.6-273.9 (54.8)  609
=========== =============== ============================================================== ========================= ============

Trial 1 read wrong arrivals: a resized cell's nets lose their estimate, and
the step read them without wires until the whole design was estimated
again (with a level 2 buffer resized, a clock gate below it read 175.0 ps
before the estimate and 184.4 ps after it). Each later trial
estimates the design once a pass. In trial 3 a middle buffer ended at
BUFx4f with 68.1 ps of output slew and made the latest pin; trial 4 gives
every resized cell over its bound a stronger size at the end. A trial with
six children at both distribution levels stopped with FLW-0959, since the
root then had more level 1 buffers than it may drive.

On run 25's placement the tree started wider (205.2 to 287.4 ps) than on
run 21's, and trial 4's sizing left 64.8 ps. Its earliest pin sat below a
BUFx4f stand-in and a leaf with one register, both at the ladder's weakest
size, and its latest below two BUFx16f with eight children each. BUFx24
read 4 ps later than BUFx16f on the level 1 buffer of that branch, so it
never gives a later branch time back; BUFx2 and BUFx3 slow the light ones.
Run 26's tree step on its own placement (byte-equal to run 25's) read the
same 219.1-250.6-273.9 ps as its trial.

3 Run 25
========

Run 25 is ``make signoff`` of commit a10918c (the new constraints and the
sizing of trial 4) on a fresh clone with an empty home folder, from 21:09.
Global route ended with 0 overflow and detailed routing with 0 violations.
It was stopped in the ECO, once its final report had routed and extracted
the layout, since its tree step had already shown a spread close to
release 1.3's. Measured on that database with the flow's extraction, the
``clk`` pins read 201.6 to 266.6 ps at SS, mean 240.2 ps, a spread of
65.0 ps (release 1.3's run 21 read 65.6 ps at the same stage).

4 Run 26
========

Run 26 is one ``make signoff`` of commit 4507797 on a fresh clone, with an
empty build folder and an empty home folder, started at 21:57 as

::

    HOME=<empty folder> make signoff

Run 25 and the trials of section 2 ran beside it, the last until 00:15,
so its stages took longer than release 1.3's. Its placed database is byte-equal
to run 25's (3_place 691809c4) and its tree step's to trial "run 26" of
section 2 (4_cts ffe71630). Global route ended with 0 overflow and no setup
violation, and detailed routing with 0 violations. The ECO found 52 hold endpoints and 2 slew violations under its margins
and inserted 3,052 and 2 hold buffers; the last hold stage buffered 3 endpoints, and the DRC stage found
one via beside a DC clock gate's own cut (``clknet_dist2_23``) and routed
that net again.

Sign-off gave SIGNOFF FAIL with 27 checks passed, on the record alone:

::

    PASS  drc          3 of 3 items passed, 956 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 228, recorded as 232 (within 0.02)
    SIGNOFF FAIL hinge_slice (not signed off): 27 passed; failed: record;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults

The reset bound now ends at register pins, so it excepts 228 endpoints
where release 1.3's excepted 232. ``signoff run --record`` on the same final
database, from the project's checkout, gave SIGNOFF PASS with 28 checks
passed and wrote ``runs/signoff.csv`` (commit 3094017):

::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hinge_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Setup read +99.3 ps at SS and hold +9.85 ps at FF in both modes, at the hop
from ``u_config_regs.g_tap[3].delay_value[7]`` into
``u_refresh_ctrl.pass_delays[34]``. The path from ``rst_n`` through the
gate to ``m_axis_tvalid`` is now timed as a clk path. It reads +106.6 ps of
setup at SS and +102.1 ps of hold at FF, alike with the hand-off
constraints.

The views passed 9 of their 11 check steps. All six hand-off constraints
steps passed, each port's slack alike within 0.002 ps, as did the LEF and
both SS Liberty checks. Both FF Liberty checks failed on one arc:

::

    FAIL views_liberty_FF_setup 248 arcs, worst gap +3.59 ps at s_axis_tvalid fall
      (view slack minus flat), over 3.0 ps: s_axis_tvalid fall +3.59 ps
    PASS views_liberty_FF_combinational 2 arcs, worst gap +0.00 ps at rst_n fall

Release 1.3's view read +2.22 ps on the same arc; the cause is not traced.
The five bad inputs of the views were all found.

The scan shift check could not run, since it had no model for the
clock gate sizes ICGx2p67DC, ICGx4DC and ICGx6p67DC that the sizing now
takes, and its bad input counted as found because the recipe matched the
cannot-run line. With the three models added and the recipe asking for a
failed chain (commit ce2b1cf), the check on run 26's final database passes
all eight chains (996 to 997 flops) and fails chain 2 on its bad input.
The other project checks passed:

::

    with reset:    RESET X PASS
    PASS slvt_share 9.9% (4888 of 49570 cells end in _SL, 10773 _L, 33909 _R; ...)
    PASS hold_reserve 9.85 ps at FF, func mode, at u_refresh_ctrl.pass_delays[34]$_DFF_P_/D
    PASS hold_reserve 14.25 ps at FF, shift mode, at u_fading_gen.clear_address[5]$_SDFFE_PN0P_/SI
    PASS utilization 53.8% (core 215.46 x 107.73 um, starting utilization 53.8%)
    PASS pin_sides 0 faults
    PASS macro_orientation 0 faults (9 macros)
    PASS lane_sites 1568/1568 registers on their sites and FIXED in 6_final
    PASS lane_rebuild 1568 registers on the same sites
    project checks: 1 of 7 failed

4.1 The tree
------------

Measured with ``scripts/runs/clock_tree.tcl`` on the final database with
sign-off's SS extraction, over the 7,393 register and 13 SRAM clock pins:

::

    arrival 7406 clock pins (13 SRAM)  min 213.5 mean 245.4 max 275.2 ps  spread 61.7 ps
    arrival register  7393 clock pins  min 213.5 mean 245.3 max 273.0 ps
    arrival sram        13 clock pins  min 241.1 mean 264.1 max 275.2 ps
    slew register pins max  42.7 ps
    slew sram     pins max  46.5 ps  u_fading_gen.u_state_even.u_macro/clk

The register pins span 59.5 ps; the SRAM pins sit late, and the odd
delay-line macro is the latest at 275.2 ps. Its path runs from the root over
44.5 ps of wire to a level 1 buffer at the west edge, back east to a
stand-in gate and west again to the macro's BUFx24 leaf (32.4 ps). The
SRAM leaves start as BUFx24 and are outside the sizing ladders. On the tree
step's estimate they read 1.5 to 4.6 ps later with BUFx24 than with BUFx16f
at every SRAM, with 0.6 to 3.7 ps less slew. A trial with BUFx16f SRAM
leaves, which then join the sizing (commit 4507797 with
``CLOCK_SRAM_CELL = BUFx16f_ASAP7_75t_SL``), read the SRAM pins 248.7 to
271.1 ps at the tree step against run 26's 245.2 to 273.6 ps, with 64.0 ps
of SRAM slew on the estimate against 60.5 ps, and was stopped in detailed
routing.

The earliest pin is a register below a BUFx2 middle buffer and a leaf
with one register, the weakest useful sizes.

5 Release 1.4
=============

Release 1.4 is run 26's final database. Its figures against release 1.3
are below, at SS unless named; the tree figures come from
``scripts/runs/clock_tree.tcl`` with sign-off's extraction.

=============================================== ====================== ======================
Figure                                          Release 1.3 (run 23)   Release 1.4 (run 26)
=============================================== ====================== ======================
Setup WNS                                       +103.5 ps              +99.3 ps
Hold, FF, both modes                            +8.56 ps               +9.85 ps
Hand-off constraints steps passed               0 of 6                 6 of 6
``rst_n`` to ``m_axis_tvalid``, project / view  +232.5 / +466.3 ps     alike (clk path)
``clk`` mean late arrival                       232.2 ps               245.4 ps
``clk`` max minus min                           65.8 ps                61.7 ps
``clk`` max minus min, register pins            65.8 ps                59.5 ps
Sign-off's clock arrival, SS / FF               213.8 / 146.6 ps       226.2 / 154.7 ps
SRAM clock pin slew                             48.9 ps                46.5 ps
Clock pin slew, TT                              37.4 ps                34.0 ps
Port skew, ``clk``                              22.8 ps                16.5 ps
Static drop, VDD and VSS                        2.20%, 1.58%           2.20%, 1.68%
Clock network power, TT                         4.321 mW               3.877 mW
Total power, TT, workload                       78.949 mW              78.516 mW
Cells at synthesis, placed                      49,730, 49,306         49,730, 49,570
Cell area                                       7,353 um2              7,358 um2
Hold buffers, all steps                         3,562                  3,823
Routed wire                                     303,751 um             301,872 um
=============================================== ====================== ======================

The hold buffers of run 26 are 609 at the tree step, 157 at global route,
3,052 and 2 in the ECO and 3 in the last hold stage. Release 1.3's were
1,033 at the tree step and 207 at global route (its documents had the two
swapped), 2,267 and 33 in the ECO and 22 in the last stage.

The release run, ``signoff run signoff/hinge_slice.toml --release`` from
the project's checkout at commit 3094017 with ``-D flow=`` set to run 26's
flow folder, gave SIGNOFF PASS with 29 checks passed, the lock and the
record among them:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 690 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hinge_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Its mutant draw is that of releases 1.0 to 1.3, 27 of 30 and 15 of 20
caught, with the same eight survivors.

6 Not run or open
=================

* The ``clk`` tree spreads 61.7 ps at SS, over the 60 ps aimed at (section
  4.1). Two layouts were tried; the third, with BUFx16f SRAM leaves, was
  stopped in detailed routing.
* The FF Liberty view's setup arc of a falling ``s_axis_tvalid`` reads
  3.59 ps better than flat timing, over the check's 3 ps bound; not traced.
* No clean ``make signoff`` of the landing commit has run. Run 26 is one
  of commit 4507797; the landing commit keeps its RTL, constraints, flow
  and sign-off configuration, renews ``runs/signoff.csv``, and adds the
  scan check's clock gate models and its stricter bad-input recipe.
* The ECO still reads its extraction once with both corners loaded.
* The project's hold check reads +14.25 ps in shift where sign-off reads
  +9.85 ps; not traced.
