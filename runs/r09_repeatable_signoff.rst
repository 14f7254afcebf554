.. ============================================================================
.. r09_repeatable_signoff.rst : repeatable flow, scan order, grid and hold
.. ============================================================================

=====================================================
Run 9: a repeatable flow, scan order by leaf and grid
=====================================================

Run 9 is one ``make signoff`` on a fresh clone of commit bb6bc5b in a folder
of its own, with an empty build folder and the flow at 8 threads. It carries
the changes below, each made after reading the cause in run 8's reports.

1 Repeatability
===============

Three clones of one commit were synthesized side by side. Their
``1_1_yosys_canonicalize.rtlil`` files were equal, and their ``1_2_yosys.v``
files differed in about 2,000 lines, all in the block of BUFx2 cells that
Yosys's ``insbuf`` adds for pass-through wires (2,322 of them). The cells and
connections were the same as sets, but each run gave them another order and
so other names. With ``YOSYS_MAX_THREADS=1`` two clones in folders of the
same name length gave equal netlists, and a third with a longer name did not,
so the order follows memory addresses and not only threads.

The cause is removed after synthesis, where OpenROAD first reads the
netlist. ``flow/synth_order.tcl`` (the flow's ``POST_SYNTH_TCL``) takes the
BUFx2 cells out and makes them again in the order of the nets they drive,
under the same set of names. Two netlists that differed in that block then
gave byte-equal ``1_synth.odb`` files. The flow's thread count is fixed at 8
in the Makefile.

The table below gives the MD5 sums of two clones of bb6bc5b, run 9 in
``run9_clean`` and a second one in ``r10_second_checkout``, taken through
global placement. ``exp_a``, a flow folder of commit e0d44cc plus the clock
tree scripts of d971ce9, gave the same placed and clock tree databases as run
9.

==================== ================================== ==================================
Result               run9_clean                         r10_second_checkout
==================== ================================== ==================================
``1_2_yosys.v``      5ad8a1e877591aa2c3447f7462bf2a45   8a8cd430d17f028739915a14202e661e
``1_synth.odb``      e5b84c54cf21f492850ab3ecf865e26b   e5b84c54cf21f492850ab3ecf865e26b
``2_floorplan.odb``  a2dd8956e32dfaf401fbddeec79d0c71   a2dd8956e32dfaf401fbddeec79d0c71
``3_3_place_gp.odb`` d7e998f3b99fdca6cfe9fbcf3a5b46be   d7e998f3b99fdca6cfe9fbcf3a5b46be
==================== ================================== ==================================

The netlist text still differs in the order of the pass-through buffers,
which sign-off's equivalence check reads as the same design. Every database
from synthesis on is equal. Run 9's ``3_place.odb`` and ``4_cts.odb`` equal
those of ``exp_a`` (b16d529b and dbd3c514). Later stages were not compared
across clones in this run.

2 Scan order by clock leaf
==========================

The chains are stitched at global placement by location, before any clock
tree, so in run 8 5,393 of about 7,970 hops ran between registers of two
different leaf nets. A hop is a bare QN-to-SI wire with about 15 ps of hold
slack at FF before skew, so each such hop needs hold buffers, and the one
that failed sign-off ran from a leaf of the correlation unit's coefficient
gate to a far-register buffer of the root gate, 59 ps later.

``flow/scan_order.tcl`` now runs in the clock tree step, after the branch
balance and before timing repair. It keeps each chain's flops, its two ends
and its lockup latch, and regroups the flops so that the registers of one
leaf net follow each other, with the groups in the order in which the chain
first ran through them. The lengths stay 996 to 997 flops.

============================== ============= =============
Clock tree step                Run 8         Run 9
============================== ============= =============
Hops between two leaf nets     5,393         1,120
Hold endpoints under 5 ps      3,462         738
Hold buffers inserted          4,367         1,311
Setup WNS after repair         +3.2 ps       +17.8 ps
============================== ============= =============

Run 8's hop count was read by the same script on run 8's clock tree database
(5,355 in run 9 before the regrouping).

The far-register buffers stay. A trial with
``-sink_clustering_size 16 -sink_clustering_max_diameter 25`` in place of the
default clustering by buffer capacitance gave the same far groups (eight of
nine), and setup after repair fell from +17.8 to +6.9 ps. The far registers
belong to small gated trees whose registers are spread across the block (the
correlation unit's 30 coefficient registers, from x = 39 to 171 um, sit near
the lane macros they write). The tree builder stops such a tree at its second
level with up to 15 sinks a branch, and a lone register far from the branch
point is left there whatever the clustering. The clock tree step buffers
them, as before.

3 Static IR drop
================

Run 8's worst VDD point (3.003%) was ``clkdelay_154950`` at (65.5, 57.0).
The drop map and the cells there showed one cause, not the two that the
scripts suggested. Near the point the clock buffers draw 110 uW, almost all
of it in four SRAM clock buffers of about 21 uW each and the leaf buffer
that they stand beside, all on the row at y = 57.0. The 179 delay buffers
at branch inputs stand at most three in one place, and the ones near the
point draw 6.7 uW. The point lies at the west end of an 8.7 um channel
between the lane 1 coefficient macro and the next M5 strap at x = 73.9 um.
The macro's halo cut the strap that would have fed the channel, so its VDD
rails were fed from the east end only.

The core's M5 straps are now at a 5.4 um pitch, so every channel holds a
strap of each net. The same routed database, with only the grid built again
and sign-off's ``ir`` check alone, read:

=============== =========== ===========
Worst drop      Old grid    M5 at 5.4
=============== =========== ===========
VDD             3.003%      2.20%
VSS             1.44%       1.44%
VDD at the spot 3.0%        0.8%
=============== =========== ===========

The worst VDD point is then inside the coefficient macros (2.2%), as in run
7. The delay buffers were left as they are.

4 Shift-mode constraints
========================

The shift SDC dropped hold between ``ring_clk`` and ``clk`` in both
directions, which also dropped the lockup latch hop that chain 0 needs. The
exception now names the functional D pins of the other domain's registers.
On run 8's database with this SDC at FF, the only hold path from ``ring_clk``
to ``clk`` is the lockup hop, from ``scan_lockup_0`` to the first clk flop's
SI, met by 4,854 ps (the latch holds for half of the 10 ns shift period), and
the shift mode's worst hold is +13.1 ps.

5 The ECO's hold gap
====================

The ECO now keeps the wires of every clock net that its repair leaves
unchanged (1,261 on run 8's database), so clock arrivals do not move after
hold repair. Run alone on run 8's database, its detailed route took about 50
minutes against 40 with every net routed again, and ended at 0 violations.

It also writes its own view of the hold endpoints under 40 ps, which
``scripts/runs/hold_gap.py`` compares with sign-off's table endpoint by
endpoint. On run 8's database:

::

    endpoints under 40 ps in the ECO session: 11632
    sign-off minus session: mean +1.5 ps, median +1.2 ps, worst -22.5 ps, best +46.1 ps
    1% of endpoints lose more than 2.0 ps
    5% of endpoints lose more than 0.6 ps
    root_write_data[6]$_DFF_P_/SI   session 19.4  sign-off -3.1  gap -22.5
    fifo_read_data[30]$_DFFE_PP_/SI session 18.4  sign-off  2.9  gap -15.4
    fifo_read_data[15]$_DFFE_PP_/SI session 15.1  sign-off  0.7  gap -14.4

So the clock wires were not the cause of run 8's miss. A probe on the routed
database with the ECO's input parasitics showed the QN net of
``coef_write_address[4]`` at 13.3 fF, with 75 ps of slew and 52 ps of delay,
where sign-off's extraction has 4.2 fF and 39 ps. The hold buffer that the
repair put in front of the SI pin took the load off that net, but the net
kept its old extracted wire in the session. Every such net reads slow in the
ECO, so the few with a long old wire are optimistic by up to 22 ps.

6 Run 9's result
================

Run 9 took the flow to the final database and through the ECO, whose
version in bb6bc5b keeps the clock wires but has no second hold pass. The
whole ``make signoff`` took 2 h 40 min while other runs shared the machine,
of which the ECO's detailed route took 68 minutes against 40 with every net
routed again in run 8. Sign-off gave
SIGNOFF FAIL with 24 checks passed.

::

    fail pending/hold/*/FF: nothing fails under the pending row hinge_slice:slack:hold/*/FF: remove the row
    fail port_skew/func/SS/clk: 0.058687 ns (at most 0.04705), g_lane[0].u_lane.input_data[11]$_DFFE_PP_/CLK at 0.3897, mean 0.331; 1 of 256 port registers over
    fail pending/drop/VDD: nothing fails under the pending row hinge_slice:ir:drop/VDD: remove the row
    fail cell_area_um2: 7365.1, recorded as 7698.9 (within 154)
    fail wire_length_um: 3.0795e+05, recorded as 2.8922e+05 (within 5.78e+03)
    fail excepted_endpoints: 228, recorded as 229 (within 0.02)

Hold and drop now pass, so their pending rows failed as stale. The record
check failed because the figures moved from run 7's. The one real miss is
port skew. ``g_lane[0].u_lane.input_data[11]`` is a stream port register
that sat alone behind a far-register buffer, which was hung below its leaf
buffer and added 55 ps (``clkbuf_far_45007``). The clock tree step now feeds
each far-register buffer from its leaf buffer's input net, beside the leaf.
On the same placement at the clock tree step, that register moved from 60 ps
after the mean of the 96 lane input registers to 13 ps before it (placement
estimates, SS), and the spread of those registers fell from 85 to 42 ps.
That change has not been through a routed run in this record.

============================ =============== ===============
Figure                       Run 8, ECO 2    Run 9
============================ =============== ===============
Setup WNS, SS                +32.8 ps        +24.8 ps
Hold WNS, FF (both modes)    -2.9 ps         +5.7 ps
Hold, lockup hop, shift FF   not timed       +4,884 ps
Clock pin slew, worst (TT)   37.4 ps         41.4 ps
Port skew, SS                26.7 ps         58.7 ps
IR drop, VDD / VSS           3.00% / 1.44%   2.20% / 1.44%
Hold buffers (tree, route,   4,367 + 457 +   1,311 + 133 +
ECO)                         2,745           1,125
Placed cells                 54,237          49,298
Cell area                    7,724 um2       7,365 um2
Wire length                  290,730 um      307,952 um
Power, workload              79.0 mW         78.9 mW
============================ =============== ===============

The worst hold endpoint is now an SRAM data input,
``g_lane[0].u_lane.input_data[8]`` QN to the even delay-line macro's
``wd_in[8]``, at +5.7 ps in both modes. Every scan hop is above it. The
VDD drop map of run 9 (``r09_drop_vdd.png``, white none, red 3% of the
supply, grey without cells) has no hot spot left in the macro channels, and
its worst point lies inside a coefficient macro.

.. image:: r09_drop_vdd.png

The ECO session's hold view against sign-off's on run 9:

::

    endpoints under 40 ps in the ECO session: 11602
    sign-off minus session: mean +1.3 ps, median +1.1 ps, worst -15.7 ps, best +42.7 ps
    1% of endpoints lose more than 2.4 ps
    5% of endpoints lose more than 0.4 ps

The gap is the stale-parasitics effect of section 5 and is not systematic,
so the ECO's 13 ps margin stays. The ECO now repairs hold a second time on
placement estimates of every net (8 ps margin). Run alone on run 8's
database, before routing, that pass found 23 endpoints under its margin and
added 24 buffers, among them two on the hop that missed by 3.1 ps. It has
not been through a routed run in this record.

The project's own checks all passed on run 9's final database, and each
failed on its bad input. The lane registers are on their 1,568 sites, the
eight chains shift through in 996 to 997 cycles, and SLVT is 9.5% of cells.

Sign-off was then run again on run 9's database with the configuration of
commit 35e2f3a (eleven bench runs, an empty pending list) and ``--record``,
which wrote ``runs/signoff.csv`` from it:

::

    SIGNOFF FAIL hinge_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

7 Run 10
========

Run 10 continues run 9's placement, taken from a flow folder whose
``3_place.odb`` equals run 9's, through ``make signoff`` of commit 8ba359f:
the clock tree step with the far-register buffers fed beside their leaf,
global and detailed route, the ECO with its second hold pass (1,019 buffers
on extracted parasitics, then 41 on placement estimates), and sign-off.

::

    SIGNOFF PASS hinge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================ ===============
Figure                           Run 10
================================ ===============
Setup WNS, SS                    +40.3 ps
Hold WNS, FF (both modes)        +4.5 ps
Clock pin slew, worst (TT)       40.5 ps
Port skew, SS                    20.8 ps
IR drop, VDD / VSS               2.20% / 1.44%
Placed cells                     49,259
Cell area                        7,362 um2
Wire length                      307,544 um
Power, workload                  78.9 mW
================================ ===============

The worst hold endpoint is ``coef_write_data[12]`` QN to the lane 0
coefficient macro's ``wdata_in[12]``, at +4.5 ps, short of the +5 ps aimed
at for flat timing at the chip top. The ECO's hold view against sign-off's
had a mean gap of +0.3 ps, 1% of endpoints losing more than 6.8 ps and the
worst 22.6 ps, so the second pass did not close the gap on every endpoint.
The hand-off views, their checks and the project's own checks of this
``make signoff`` had not finished when this record was written.
