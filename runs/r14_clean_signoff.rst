.. ============================================================================
.. r14_clean_signoff.rst : clean sign-off of the present flow
.. ============================================================================

==========================================
Run 14: one clean make signoff of d31f19f
==========================================

Run 14 is one ``make signoff`` on a fresh clone of commit d31f19f in the
folder ``run14_clean``, with an empty build folder, an empty home folder
and the flow at 8 threads. It was started as

::

    env -i PATH="$PATH" HOME=/tmp/emptyhome14 PYTHON_EXE="$PYTHON_EXE" \
      bash -c 'mkdir -p $HOME; make signoff'

Commit d31f19f carries the fix to the last hold stage (e32d198), which now
releases only the cells that it locked itself. Since e32d198 only the
documents, the run records and two measurement scripts in ``scripts/runs/``
changed, and none of them is part of ``make signoff``. The release run is
``signoff run signoff/hinge_slice.toml --release`` on run 14's final
database, from the project's checkout.

1 Run
=====

The whole ``make signoff`` took 3 h 45 min (14:09 to 17:54) and exited 0.
The stages ended as follows, from the times of their last files:

============================================= ============ ==========
Stage                                         Ended        Took
============================================= ============ ==========
flow to ``6_final.odb``                       15:14        65 min
timing ECO, to its GDS                        16:30        76 min
last hold stage, to its GDS                   17:33        63 min
sign-off run                                  17:40        7 min
hand-off views, their checks and bad inputs   17:50        10 min
project checks and their bad inputs           17:54        5 min
============================================= ============ ==========

Every database is byte-equal to the same stage of run 13 (commit c25be9c,
folder ``run13_clean``), and the hold stage's result is byte-equal to run
13b's, which the fixed hold stage made on run 13's ECO database. The MD5
sums are below.

======================== ================================ ================================
Result                   run14_clean (run 14)             run13_clean (runs 13 and 13b)
======================== ================================ ================================
``1_synth.odb``          e5b84c54cf21f492850ab3ecf865e26b e5b84c54cf21f492850ab3ecf865e26b
``2_floorplan.odb``      a2dd8956e32dfaf401fbddeec79d0c71 a2dd8956e32dfaf401fbddeec79d0c71
``3_3_place_gp.odb``     d7e998f3b99fdca6cfe9fbcf3a5b46be d7e998f3b99fdca6cfe9fbcf3a5b46be
``3_place.odb``          b16d529bf08bc5b05ec23ce10d9bc1e6 b16d529bf08bc5b05ec23ce10d9bc1e6
``4_cts.odb``            6fa57d984a85f1f5a0857cdb957cad5a 6fa57d984a85f1f5a0857cdb957cad5a
``5_route.odb``          77ba3df23f4be0fe0f6d0270b4de4f02 77ba3df23f4be0fe0f6d0270b4de4f02
``6_final.odb``          b60bf4d66edff1ce5cb00f511b3acae8 b60bf4d66edff1ce5cb00f511b3acae8
ECO ``6_1_fill.odb``     48ce801e691d5935a7aa0ec60e616def 48ce801e691d5935a7aa0ec60e616def
hold ``6_final.odb``     b8d2b73aa09433a0ede8f4b59b71737e b8d2b73aa09433a0ede8f4b59b71737e
======================== ================================ ================================

The hold stage's DEF and netlist are byte-equal to run 13b's, and its SPEF
differs only in the date line. The GDS differs in bytes, and klayout's
layout comparison finds the two shape for shape identical. Yosys's netlist
text (``1_2_yosys.v``) differs from runs 11 and 13 in the order of the
pass-through buffers, as described in the record of run 9; the flow puts
them in net order before the first database, which is why every database
is equal.

The hold buffers over the whole flow, from the stage logs, are the same as
in run 13:

============================== =========
Step                           Buffers
============================== =========
clock tree step                1,365
global route                   107
ECO, extracted wires           1,019
ECO, placement estimates       41
last hold stage                2
============================== =========

The hold stage buffered the same two coefficient macro inputs as in runs 12,
13 and 13b, and its detailed route ended with 0 violations.

2 Sign-off
==========

Sign-off in the clone gave SIGNOFF PASS with 28 checks passed. The clone has
no lock folder beside it, so its ``lock`` check was not applicable. Its
``report.json`` equals run 13b's apart from the checks' run times, the
simulator's run time and the input hashes of the GDS and of Yosys's netlist
text, both explained above.

================================ ==================== ==========
Figure (sign-off's)              Run 14               Limit
================================ ==================== ==========
Setup WNS, SS, func              +31.5 ps             0
Hold WNS, FF, func and shift     +10.5 ps             0
Port skew, clk, SS               21.0 ps              47.05 ps
Clock pin slew, TT               40.1 ps              60 ps
Static drop, VDD / VSS           2.20% / 1.44%        3%
Router violations, DRC markers   0, 0                 0
Placed cells                     49,261               -
Standard-cell area               7,362.6 um2          -
Wire length                      307,630 um           -
Power, workload, TT              78.9 mW              -
================================ ==================== ==========

``scripts/runs/release_paths.tcl`` on run 14's final database, with
sign-off's extraction and the views' evaluated SDC of each mode and corner,
gives the same paths as on run 13b's:

::

    shift FF  lockup hop hold        slack    4882.0 ps  scan_lockup_0/Q -> fifo_read_data[45]$_DFFE_PP_/SI
    func  FF  SRAM inputs hold       slack      12.6 ps  u_delay_line.request_vector[8]$_DFF_P_/QN -> u_delay_line.u_bank_even.u_macro/addr_in[7]
    func  SS  SRAM outputs setup     slack      44.3 ps  u_fading_gen.u_state_even.u_macro/rd_out[36] -> u_fading_gen.g_interpolate[1].difference[11]$_DFF_P_/D

A first attempt passed sign-off's own ``effective.sdc`` files, which are in
ns, to the script, and got meaningless slacks (-105 ps on the lockup hop)
with no error. The script's header now names the SDC that it needs.

3 Views and project checks
==========================

The same ``make signoff`` then built the hand-off views and ran the checks:

* views: 50 checks pass in 11 steps, worst gap of a Liberty view against
  flat timing +0.60 ps, and 0 of 4 bad inputs missed their fault. The LEF,
  netlists, Liberty views, minimum views and hand-off SDC files are
  byte-equal to run 13b's, and the port delay table of
  ``scripts/runs/sdc_table.py`` is the same.
* project checks: 0 of 6 failed, among them the final floorplan check
  (``PASS macro_orientation 0 faults (9 macros)``), the scan shift
  simulation of all eight chains and the lane placement rebuilt from a
  fresh netlist. On their bad inputs, 0 of 5 missed their fault.

``make picture`` on run 14's final database gives a ``runs/layout.png``
byte-equal to the committed one.

4 Release run
=============

``signoff run signoff/hinge_slice.toml --release`` with ``-D flow`` set to
run 14's work folder, from the project's checkout, took 7 minutes and gave
SIGNOFF PASS with 29 checks passed (lock 2 of 2, record 19 of 19 against
``runs/signoff.csv``, mutants 2 of 2). The mutant draw and its eight
survivors are those of releases 1.0 and 1.1 (verification record, section
3).

5 Not run or left open
======================

* The slice has not been placed in a top, so hold under a top's flat timing
  is not measured. The 5.5 ps above the +5 ps aim is the margin for it.
* Clock latency is 333 ps at SS, and the SRAM clock pins see up to 84 ps of
  slew at SS, held only to the macros' Liberty limit.
* The ECO's and the hold stage's detailed routes take about an hour each.
* The design-rule deck ran on 49 of the die's 242 windows, as sign-off
  samples them.
