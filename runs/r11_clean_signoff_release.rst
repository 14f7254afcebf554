.. ============================================================================
.. r11_clean_signoff_release.rst : clean sign-off, release run and hold stage
.. ============================================================================

======================================================================
Runs 11 and 12: one clean make signoff, the release run and hold stage
======================================================================

Run 11 is one ``make signoff`` on a fresh clone of commit d8fb884 in the
folder ``run11_clean``, with an empty build folder and the flow at 8
threads. The release run is ``signoff run signoff/hinge_slice.toml
--release`` on run 11's final database. Run 12 is the last hold stage
(``flow/eco_hold.tcl`` with the settings of ``make eco-hold``) on a copy of
run 10's ECO database and extraction, which equal run 11's: the database
byte for byte (48ce801e), the SPEF apart from its date line. Sign-off
judged its result.

1 Run 11: one make signoff from a clean checkout
================================================

The whole ``make signoff`` took 3 h 2 min (182 min wall, 1,037 min of CPU),
while run 12 and the probes of section 3 shared the machine, and exited 0.
Every database from synthesis to the ECO's result is byte-equal to run 10's
(``exp_c``), which was made from run 9's placed database with the same flow
scripts. Run 9's clock tree database differs, because its clock tree script
was older.

==================== ================================== ================================== ==================================
Result               run11_clean (run 11)               exp_c (run 10)                     run9_clean (run 9)
==================== ================================== ================================== ==================================
``1_synth.odb``      e5b84c54cf21f492850ab3ecf865e26b   e5b84c54cf21f492850ab3ecf865e26b   e5b84c54cf21f492850ab3ecf865e26b
``2_floorplan.odb``  a2dd8956e32dfaf401fbddeec79d0c71   a2dd8956e32dfaf401fbddeec79d0c71   a2dd8956e32dfaf401fbddeec79d0c71
``3_3_place_gp.odb`` d7e998f3b99fdca6cfe9fbcf3a5b46be   d7e998f3b99fdca6cfe9fbcf3a5b46be   d7e998f3b99fdca6cfe9fbcf3a5b46be
``3_place.odb``      b16d529bf08bc5b05ec23ce10d9bc1e6   b16d529bf08bc5b05ec23ce10d9bc1e6   b16d529bf08bc5b05ec23ce10d9bc1e6
``4_cts.odb``        6fa57d984a85f1f5a0857cdb957cad5a   6fa57d984a85f1f5a0857cdb957cad5a   dbd3c514a0284288609521c0cc712b1d
``5_route.odb``      77ba3df23f4be0fe0f6d0270b4de4f02   77ba3df23f4be0fe0f6d0270b4de4f02   57e96f4debf30a6e32fcdfed65af9fde
``6_final.odb``      b60bf4d66edff1ce5cb00f511b3acae8   b60bf4d66edff1ce5cb00f511b3acae8   c65eeb296087f89de7ac6d003cabb754
ECO ``6_1_fill.odb`` 48ce801e691d5935a7aa0ec60e616def   48ce801e691d5935a7aa0ec60e616def   -
==================== ================================== ================================== ==================================

So at 8 threads the flow repeats exactly: run 11's clone reproduced run
10's databases byte for byte through detailed routing and the ECO, and run
9's clone, in a folder of another name, through detailed placement. No stage varied, so
no spread of WNS, hold or drop over repeated runs could be measured, and the
margins are not sized from one.

Sign-off in the clone gave SIGNOFF PASS with 28 checks passed. The clone has
no lock folder beside it, so its ``lock`` check had nothing to compare and
was not applicable. The same database judged from the project's own
checkout, with the lock in place, gave 29 (section 2). After sign-off the
same ``make signoff`` built the hand-off views and ran their checks and the
project's own checks:

* views: 42 checks pass (LEF size, pins, supply and obstructions; each
  Liberty view's ports, setup, hold and clock-to-output against flat timing,
  worst gap +0.60 ps at FF; every hand-off SDC read alone, its clocks,
  constraints, port delays and port budgets, in both modes at SS, TT and
  FF). On their bad inputs, 0 of 3 missed their fault.
* project checks: 0 of 6 failed (four-state reset, the scan shift simulation
  of all eight chains, SLVT share 9.5%, utilization, pin sides and macro
  orientation, lane registers on their sites, lane placement rebuilt from a
  fresh netlist). On their bad inputs, 0 of 5 missed their fault.

========================================== ================ ==================
Figure (sign-off's)                        Run 11           Limit
========================================== ================ ==================
Setup WNS, SS, func                        +40.3 ps         0
Hold WNS, FF, func and shift               +4.5 ps          0 (aim +5 ps)
Hold WNS, TT / SS                          +20.1 / +26.8 ps 0
Port skew, clk, SS                         20.8 ps          47.05 ps
Clock pin slew, TT                         40.5 ps          60 ps
Clock arrival, clk, SS / TT / FF (mean)    332.8 / 243.7 /  -
                                           194.3 ps
Static drop, VDD / VSS                     2.20% / 1.44%    3%
Router violations, DRC markers judged      0, 0             0
Placed cells, standard-cell area           49,259, 7,362.5  -
                                           um2
Wire length                                307,544 um       -
Power, workload, TT                        78.9 mW          -
========================================== ================ ==================

The worst hold endpoint at FF is ``g_lane[0].u_lane.u_coefficients.u_macro/
wdata_in[12]``, from ``coef_write_data[12]``, at +4.5 ps, and lane 1's same
pin follows at +6.2 ps. The next, in both modes, is the scan hop into
``m_axis_tdata[97]`` at +10.0 ps.
The ECO inserted 1,019 hold buffers on extracted wires and 41 on placement
estimates, after 1,311 at the clock tree step.

2 Release run
=============

``signoff run signoff/hinge_slice.toml --release`` from the project's
checkout, with ``-D flow`` set to run 11's work folder, read run 11's final
database and gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  slack        36 of 36 items passed, 208 s
    PASS  ir           2 of 2 items passed, 447 s
    PASS  clocks       16 of 16 items passed, 460 s
    PASS  drc          3 of 3 items passed, 489 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hinge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 22 checks passed as well (excerpt above). The design-rule deck ran
on 49 of the die's 242 windows, as sign-off samples them. ``runs/signoff.csv``
was then recorded from the same database in a run of its own
(``--record``), since sign-off does not record in a release run.

3 Hold at FF: the +5 ps aim
===========================

Run 11 meets hold by +4.5 ps, 0.5 ps short of the +5 ps aimed at for a chip
top's flat timing. Three attempts were made at the cause, each read on run
11's (run 10's) databases.

**Placement estimates for every net (run 10, in run 11's flow).** The
ECO's second hold pass reads every net on placement estimates, with the
margin at 8 ps. The two worst endpoints read +11.1 and +13.4 ps there and
+4.5 and +6.2 ps at sign-off. ``scripts/runs/hold_gap.py`` on run 11: mean
gap +0.3 ps, 1% of endpoints lose more than 6.8 ps, worst -22.6 ps.

**Estimates for the changed nets only.** A probe ran the ECO up to its
second pass on run 10's input database and replaced the extracted wires of
the 2,024 nets that the first pass had changed with placement estimates
(``est::estimate_parasitic_net``), keeping the other nets' extraction. The
timing did not move: the worst hold stayed at +13.00 ps, and the lane 0 pin
read +28.30 ps before and after. In this OpenROAD the estimates do not
replace parasitics that ``read_spef`` has set, so the mixed view cannot be
built that way. The same probe shows the cause in full: the flop's QN net
``_07939_`` carries 19.9 fF of its old wire in the session (2.05 fF at
sign-off), so the path reads 24 ps slow there.

**A last hold stage on the routed, extracted database (run 12).**
``flow/eco_hold.tcl`` reads the ECO's final database with the ECO's own
extraction, finds the endpoints under 8 ps, and puts a ``BUFx2_ASAP7_75t_R``
beside each pin if its setup slack exceeds 60 ps. It found two, read at
+3.87 and +5.53 ps, with 601 and 617 ps of setup, and after the two buffers
no endpoint was under 8 ps.

* Routing only the three changed nets among the kept wires did not
  converge: 408, 397 and 395 violations after the first three passes, 10 to
  13 minutes each. That trial was stopped and reverted.
* With the clock nets' wires kept and every other net routed again, as in
  the ECO, detailed routing ended at 0 violations in 66 minutes, while run
  11 shared the machine. The whole stage took 73 minutes.

Sign-off of run 12's database, from the project's checkout with ``-D
variant=hold``, gave SIGNOFF PASS with 29 checks passed:

============================ ============ ============
Figure                       Run 11       Run 12
============================ ============ ============
Setup WNS, SS                +40.3 ps     +31.5 ps
Hold WNS, FF, both modes     +4.5 ps      +10.5 ps
Hold WNS, TT / SS            +20.1 / 26.8 +19.6 / 26.0
Port skew, clk, SS           20.8 ps      21.0 ps
Clock pin slew, TT           40.5 ps      40.1 ps
Static drop, VDD             2.20%        2.20%
Placed cells                 49,259       49,261
Wire length                  307,544 um   307,630 um
============================ ============ ============

Its worst hold endpoint at FF is ``m_axis_tdata[97]$_DFFE_PP_/SI`` at
+10.5 ps, a scan hop, in both modes. The two macro pins that the buffers
serve are no longer among the worst four. The stage's own hold view against sign-off,
endpoint by endpoint:

::

    endpoints under 40 ps in the ECO session: 11663
    sign-off minus session: mean +1.2 ps, median +1.0 ps, worst -6.1 ps, best +14.1 ps
    1% of endpoints lose more than 1.5 ps
    5% of endpoints lose more than 0.4 ps
    g_lane[1].u_lane.product_im_sum[0]$_DFF_P_/SI   session 23.7  sign-off 17.6  gap -6.1

So the stage's 8 ps margin is the 5 ps aim plus 3 ps for routing the data
nets again, against a measured 1% tail of 1.5 ps and a worst of 6.1 ps on
an endpoint with 17.6 ps. Setup fell by 8.8 ps with the new routing of every
data net and stays met.

``make eco-hold-stage`` of the committed Makefile and script, run
afterwards in run 11's own work folder, took 72 minutes and gave a final
database byte-equal to run 12's (5ff2cb96101ab0425d17a1b8dc6fe818), with
the same router violation counts in every pass (13,479, 1,293, 777, 9, 5, 5,
0).

The stage is committed as ``make eco-hold`` and is not part of
``make signoff``, because no ``make signoff`` from a clean checkout has run
with it. The release database is therefore run 11's, at +4.5 ps.

4 Clock tree of run 11
======================

``scripts/runs/clock_pins.tcl`` on run 11's final database with sign-off's
extraction, functional SDC, each corner alone. The arrivals are late
arrivals with the SDC's 5% late derate, over every register and SRAM clock
pin of each clock.

======== ======== ================================ ================================ ================================
Clock    Pins     SS min / mean / max, ps          TT min / mean / max, ps          FF min / mean / max, ps
======== ======== ================================ ================================ ================================
clk      7,402    332.6 / 357.4 / 392.2            240.7 / 261.2 / 298.1            188.8 / 208.0 / 245.8
ring_clk 583      114.9 / 120.6 / 124.1            83.1 / 88.0 / 91.1               65.6 / 70.0 / 72.9
======== ======== ================================ ================================ ================================

The SRAM clock pins' slew is at most 84.2 ps at SS, on the even
fading-state macro (``u_fading_gen.u_state_even.u_macro/clk``), then
67.7 ps on the roots macro. Sign-off's 60 ps clock-pin check covers the
7,976 register and latch clock pins. The SRAM pins are held to the macros'
Liberty limit by the electrical check, which passes.

5 Minimum Liberty views
=======================

``write_timing_model`` keeps one clock-to-output table an edge, from the
late delays. Run 11's views read output hold up to 75.4 ps better than flat
timing at SS (``m_axis_tdata[3]`` fall) and 42.1 ps at FF, which the Liberty
check printed and did not judge. ``make views`` now also writes
``hinge_slice_SS_min.lib`` and ``hinge_slice_FF_min.lib``: a second model on
the early delays alone (``derate_sdf.py`` with ``early``) gives each
output's clock-to-output and transition tables (616 tables of 154 outputs),
which ``scripts/views/merge_early.py`` puts into the corner's view in place
of the late ones. The input arcs stay those of the corner's view.

``make views views-check views-check-bad`` of the present scripts on run
11's final database and sign-off's extraction wrote every view, the others
byte-equal to those of run 11's ``make signoff``, and passed 50 checks. The
minimum views' output hold matches flat timing with a worst gap of -0.00 ps
at SS and +0.00 ps at FF (308 arcs each). On bad inputs, 0 of 4 checks
missed their fault, the new one being the SS minimum view with the
clock-to-output of ``m_axis_tdata[0]`` moved by 10 ps.
