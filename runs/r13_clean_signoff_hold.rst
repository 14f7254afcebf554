.. ============================================================================
.. r13_clean_signoff_hold.rst : clean sign-off with the last hold stage
.. ============================================================================

=======================================================
Run 13: one clean make signoff with the last hold stage
=======================================================

Run 13 is one ``make signoff`` on a fresh clone of commit c25be9c in the
folder ``run13_clean``, with an empty build folder, an empty home folder
and the flow at 8 threads. Commit c25be9c made the last hold stage
(``flow/eco_hold.tcl``) part of ``make signoff``. The flow runs to GDS, the
timing ECO follows, then the hold stage, and sign-off, the hand-off views
and the project's own checks read the hold stage's database.

Sign-off passed, but one project check failed, because the hold stage left
the macros unlocked. Run 13b is the hold stage and the sign-off stage of
commit e32d198, which fixes that, in the same work folder on run 13's ECO
database. The release run is ``signoff run signoff/hinge_slice.toml
--release`` on run 13b's final database, from the project's checkout.

1 Run 13
========

The whole ``make signoff`` took 3 h 34 min and exited 2. The flow took
56 minutes to its final database, the ECO 60 minutes and the hold stage 63.
Every database is byte-equal to the same stage of run 11 (a clone of
d8fb884 in the folder ``run11_clean``), and the hold stage's result is
byte-equal to run 12's, which the same script made on run 11's ECO
database. The MD5 sums of the databases are listed below.

======================== ================================ ================================
Result                   run13_clean (run 13)             run11_clean (runs 11 and 12)
======================== ================================ ================================
``1_synth.odb``          e5b84c54cf21f492850ab3ecf865e26b e5b84c54cf21f492850ab3ecf865e26b
``2_floorplan.odb``      a2dd8956e32dfaf401fbddeec79d0c71 a2dd8956e32dfaf401fbddeec79d0c71
``3_3_place_gp.odb``     d7e998f3b99fdca6cfe9fbcf3a5b46be d7e998f3b99fdca6cfe9fbcf3a5b46be
``3_place.odb``          b16d529bf08bc5b05ec23ce10d9bc1e6 b16d529bf08bc5b05ec23ce10d9bc1e6
``4_cts.odb``            6fa57d984a85f1f5a0857cdb957cad5a 6fa57d984a85f1f5a0857cdb957cad5a
``5_route.odb``          77ba3df23f4be0fe0f6d0270b4de4f02 77ba3df23f4be0fe0f6d0270b4de4f02
``6_final.odb``          b60bf4d66edff1ce5cb00f511b3acae8 b60bf4d66edff1ce5cb00f511b3acae8
ECO ``6_1_fill.odb``     48ce801e691d5935a7aa0ec60e616def 48ce801e691d5935a7aa0ec60e616def
hold ``6_1_fill.odb``    5ff2cb96101ab0425d17a1b8dc6fe818 5ff2cb96101ab0425d17a1b8dc6fe818
======================== ================================ ================================

The hold stage found the same two endpoints as in run 12 and routed again
to 0 violations:

::

    eco_hold: 2 endpoints under 8 ps of hold
    eco_hold: round 1, g_lane[0].u_lane.u_coefficients.u_macro/wdata_in[12] at 3.87 ps, BUFx2_ASAP7_75t_R at (50.87, 43.36), setup 600.6 ps
    eco_hold: round 1, g_lane[1].u_lane.u_coefficients.u_macro/wdata_in[12] at 5.53 ps, BUFx2_ASAP7_75t_R at (63.23, 43.36), setup 616.9 ps
    eco_hold: 0 endpoints under 8 ps of hold before routing
    eco_hold: 3 nets changed: coef_write_data\[12\], eco_hold_net_17749, eco_hold_net_07748; 1246 clock nets keep their wires, every other net routed again

Hold buffers over the whole flow are given below. The ECO's second pass
works on placement estimates.

============================== =========
Step                           Buffers
============================== =========
clock tree step                1,365
global route                   107
ECO, extracted wires           1,019
ECO, placement estimates       41
last hold stage                2
============================== =========

Sign-off in the clone gave SIGNOFF PASS with 28 checks passed. The clone has
no lock folder beside it, so its ``lock`` check was not applicable. Every
figure in sign-off's report equals run 12's, apart from the simulator's run
time.

================================ ==================== ==================== ==========
Figure (sign-off's)              Run 13               Run 11               Limit
================================ ==================== ==================== ==========
Setup WNS, SS, func              +31.5 ps             +40.3 ps             0
Hold WNS, FF, func and shift     +10.5 ps             +4.5 ps              0
Hold WNS, TT / SS                +19.6 / +26.0 ps     +20.1 / +26.8 ps     0
Port skew, clk, SS               21.0 ps              20.8 ps              47.05 ps
Clock pin slew, TT               40.1 ps              40.5 ps              60 ps
Clock arrival, clk, SS (mean)    332.8 ps             332.8 ps             -
Static drop, VDD / VSS           2.20% / 1.44%        2.20% / 1.44%        3%
Router violations, DRC markers   0, 0                 0, 0                 0
Placed cells                     49,261               49,259               -
Standard-cell area               7,362.6 um2          7,362.5 um2          -
Wire length                      307,630 um           307,544 um           -
Power, workload, TT              78.9 mW              78.9 mW              -
================================ ==================== ==================== ==========

The worst hold endpoint at FF is the scan hop into ``m_axis_tdata[97]``
(SI) at +10.5 ps in both modes, then functional paths into the fading
generator's coefficient registers at +10.9 ps.
``scripts/runs/release_paths.tcl`` on run 13b's final database with
sign-off's extraction gives the paths below, the same as on run 12's.

::

    shift FF  lockup hop hold        slack    4882.0 ps  scan_lockup_0/Q -> fifo_read_data[45]$_DFFE_PP_/SI
    func  FF  SRAM inputs hold       slack      12.6 ps  u_delay_line.request_vector[8]$_DFF_P_/QN -> u_delay_line.u_bank_even.u_macro/addr_in[7]
    func  SS  SRAM outputs setup     slack      44.3 ps  u_fading_gen.u_state_even.u_macro/rd_out[36] -> u_fading_gen.g_interpolate[1].difference[11]$_DFF_P_/D

After sign-off the same ``make signoff`` built the hand-off views and ran
their checks and the project's own checks:

* views: 50 checks pass (LEF size, pins, supply and obstructions; each
  Liberty view and minimum view against flat timing port by port, worst gap
  +0.60 ps at FF; every hand-off SDC read alone, in both modes at SS, TT and
  FF). On their bad inputs, 0 of 4 missed their fault. Every view equals
  the one built from run 12's database with the same scripts, the SPEF
  apart from its date line and the GDS shape for shape (klayout's layout
  comparison).
* project checks: 1 of 6 failed. The final floorplan check found the nine
  macros not fixed:

  ::

      FAIL macro_orientation 9 faults e.g. g_lane[0].u_lane.u_coefficients.u_macro not fixed; ...

  The hold stage locks every placed cell so that only its new buffers move,
  and afterwards released every locked instance, including the nine macros
  and 2,049 tap cells that came in LOCKED. The other five checks passed (the
  four-state reset run, the scan shift simulation of all eight chains, the
  SLVT share of 9.5%, the lane registers on their sites and the lane
  placement rebuilt from a fresh netlist), and 0 of 5 bad inputs were
  missed. Sign-off's own placement check does not judge placement status,
  and run 12 had been judged by sign-off alone, which is why the fault was
  not seen before.

2 Run 13b: the hold stage again, with the fix
=============================================

Commit e32d198 releases only the cells that the hold stage itself locked,
and adds ``make signoff-stage``, which is the part of ``make signoff`` after
the flow: sign-off, the views and their checks, and the project's checks.
In run 13's work folder, with e32d198 checked out, ``make eco-hold-stage``
and then ``make signoff-stage`` ran on run 13's ECO database, which is
byte-equal to runs 10 and 11.

The hold stage took 63 minutes and routed to 0 violations through the
same passes as in run 13 (13,479, 1,293, ..., 5, 5, 0). Its database's MD5
sum is b8d2b73aa09433a0ede8f4b59b71737e. Its DEF equals run 13's apart from the placement status of the 2,058 instances that the fix
keeps locked (the nine macros and 2,049 tap cells, written FIXED), and its
SPEF equals run 13's apart from the date line. Every figure of sign-off's
report equals run 13's, apart from the simulator's run time, so the table of
section 1 holds for run 13b too.

* sign-off: SIGNOFF PASS, 28 checks passed (lock not applicable in the
  clone).
* views: 50 checks pass, and 0 of 4 bad inputs were missed. Every view
  equals run 13's, the SPEF apart from its date line and the GDS shape for
  shape.
* project checks: 0 of 6 failed, among them the final floorplan check
  (``PASS macro_orientation 0 faults (9 macros)``) and the scan shift
  simulation of all eight chains. On their bad inputs, 0 of 5 missed their
  fault.

Both stages together took 1 h 31 min and exited 0.


3 Release run
=============

``runs/signoff.csv`` was recorded from run 13's final database, from the
project's checkout (``--record``, 28 checks passed, record not applicable
while recording). Run 13's own sign-off in the clone had passed its record
check (19 of 19) against run 11's recorded figures. A first release run on
run 13's database gave SIGNOFF PASS with 29 checks, before the project check
found the unlocked macros. The release run on run 13b's database,
``signoff run signoff/hinge_slice.toml --release`` with ``-D flow`` set to
run 13's work folder, took 12 minutes and gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  slack        36 of 36 items passed, 322 s
    PASS  clocks       16 of 16 items passed, 617 s
    PASS  ir           2 of 2 items passed, 629 s
    PASS  drc          3 of 3 items passed, 634 s
    PASS  mutants      2 of 2 items passed, 678 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.03146 hold_slack_ns=0.010517 ...
    SIGNOFF PASS hinge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 22 checks passed as well. The design-rule deck ran on 49 of the
die's 242 windows, as sign-off samples them. The mutant draw is release
1.0's, with the same eight survivors (verification record, section 3).

4 Not run or left open
======================

* No ``make signoff`` of e32d198 from a clean checkout had run by the end
  of this record. Up to the ECO its flow is c25be9c's, and only the hold
  stage's placement status changed after it. Run 14 (its own record) is
  that run, of commit d31f19f.
* The slice has not been placed in a top, so hold under a top's flat timing
  is not measured. The 5.5 ps left above the +5 ps aim is the margin for it.
* The hold stage keeps the clock wires but reroutes every data net, so
  setup fell from +40.3 to +31.5 ps between runs 11 and 13. It stays met.
* The ECO's and the hold stage's detailed routes take about an hour each.
