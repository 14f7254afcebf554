.. ============================================================================
.. integration.rst : hinge_slice datasheet for chip integration
.. ============================================================================

=====================================
Hinge-MCE slice integration datasheet
=====================================

1 Design
========

``hinge_slice`` is one 4x4 fading-channel slice, hardened flat on ASAP7 as
one level with nine SRAM macros inside. The chip top places 16 of them,
each between the sample-interface block to its west and the RF output block
to its east, and joins them by the configuration ring along their north
edges. Its function and register map are given in the specification,
*Hinge-MCE fading-channel slice*, and the interface description,
*Hinge-MCE slice interface*. This datasheet gives what the top needs to
place, supply, clock and time the slice.

This is release 1.5 of the slice. It drives ``m_axis_tvalid`` low while
``rst_n`` is low (section 6), times ``rst_n`` as a clk input (section 2),
and keeps 6 ps of hold at FF for a top's flat timing. Its figures are from
run 29, one ``make signoff`` of commit c79ac3b from a clean checkout at 8
threads, taken on from the DRC stage with commit cc57d1f after that stage
stopped on two pins without access points (run record
``runs/r27_release_1_5.rst``). Its sign-off gave SIGNOFF PASS with 28
checks passed. The hand-off views passed all eleven of their checks, the
Liberty views within 0.00 ps of flat timing (section 9), and the project's
own checks passed. Every figure named run 29 was read from run 29's own
reports and logs or measured again on its database. Release 1.5 keeps the
RTL, constraints, pins and clock tree of release 1.4 (run 26), whose views
read the setup of a falling ``s_axis_tvalid`` 3.59 ps better than flat
timing at FF. Releases 1.3 (run 23), 1.2 (run 17) and 1.1 (run 14) can
still be built from commits 09f9207, 5038794 and d31f19f. The state of the
run 29 database is summarized below.

=============================== ====================================== =============================================
Item                            Run 29                                 Note
=============================== ====================================== =============================================
Setup WNS, SS, func             +100.0 ps                              limit 0
Hold WNS, FF, func and shift    +9.56 ps                               at a hop into a refresh control register
Port skew, clk, SS              16.4 ps                                limit 47.05 ps
Static drop, VDD / VSS          2.20% / 1.68%                          limit 3% (section 4)
Power, TT, workload             78.5 mW                                estimate, see section 9
Placed cells, cell area         49,556, 7,357 um2                      TAPS = 8
=============================== ====================================== =============================================

Hold inside the slice is +9.56 ps at FF in run 29, in both modes, at the
hop from ``u_config_regs.g_tap[6].delay_value[4]`` into the D pin of
``u_refresh_ctrl.pass_delays[58]``. A top that times the slice
flat reads a block's internal hold 4 to 6 ps worse than the block does
alone, and the slice keeps 6 ps for it (specification, section 6.5). A top
should still time hold at FF flat through the slice's netlist and
parasitics and report any path inside the slice under zero, since the top
cannot repair it.

2 Ports
=======

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it. The loads
are 4 fF on every output and 10 fF on ``m_axis_*``. A port delay counts
from the edge of its clock as it arrives, on average, at the slice's own
registers (section 3). The positions are pin centres in the slice's own
coordinates at R0 (origin at the lower left corner, die 217.62 x 109.89 um),
as placed in run 29. Every pin stands where it stood in releases 1.3 and
1.4. The west and east pins also stand where they stood in release 1.2,
and of the north pins only ``clk`` does. The pin placer chooses them in every run
within the spans that ``flow/pins.tcl`` sets (west y 87.08 to 108.81, east
y 1.08 to 108.81, north x 102.68 to 216.54), so the release's LEF (run 29)
is the reference. Buses keep bit order on
the west and east edges, bit 0 to the south, at a 0.096 um pitch. The ports
are listed in the following table.

=================== ===== ====== ====== ===================== ========== ================= =======
Port                Dir   Side   Layer  Position (um)         Clock      Delay max/min ps  Load fF
=================== ===== ====== ====== ===================== ========== ================= =======
``clk``             in    north  M5     x 178.09              -          -                 -
``ring_clk``        in    north  M5     x 112.33              -          -                 -
``rst_n``           in    north  M5     x 134.22              clk        100 / 0           -
``ring_rst_n``      in    north  M5     x 106.09              ring_clk   0 at the source   -
``s_axis_tvalid``   in    west   M4     y 90.25               clk        380 / 0           -
``s_axis_tdata``    in    west   M4     y 90.35 to 99.47      clk        380 / 0           -
``m_axis_tvalid``   out   east   M4     y 20.36               clk        470 / 0           10
``m_axis_tdata``    out   east   M4     y 20.46 to 32.65      clk        470 / 0           10
``ring_in_data``    in    north  M5     x 104.27 to 107.63    ring_clk   2,250 / 0         -
``ring_in_frame``   in    north  M5     x 104.65              ring_clk   2,250 / 0         -
``ring_out_data``   out   north  M5     x 102.73 to 106.28    ring_clk   2,250 / 0         4
``ring_out_frame``  out   north  M5     x 103.60              ring_clk   2,250 / 0         4
``scan_en``         in    north  M5     x 215.92              untimed    -                 -
``scan_in[0]``      in    north  M5     x 103.88              ring_clk   300 / 0           -
``scan_in[7:1]``    in    north  M5     x 103.98 to 181.93    clk        300 / 0           -
``scan_out``        out   north  M5     x 104.08 to 189.32    clk        300 / 0           4
``VDD``, ``VSS``    inout -      M9     straps, section 4     -          -                 -
=================== ===== ====== ====== ===================== ========== ================= =======

The signal pins are 0.084 um deep into the outline and 0.024 um wide. The
ring pins are not in bit order. The scan pins are in bit order in run 29,
but the pin placer does not keep them so. The scan ports keep the same
budgets in both modes, and the stream and ring ports keep their functional
budgets in scan shift.

The resets are asynchronous at the pins, and each enters a two-flop
synchronizer in both clock domains. From either pin to the synchronizers'
first stages a maximum delay of 941 ps holds, without clock latency and with
no hold check. ``ring_rst_n`` has an input delay of 0 against ring_clk's
source, so the top may drive it from any clock or none. ``rst_n`` also
reaches ``m_axis_tvalid`` through an AND gate, so the port falls with the
pin, and the Liberty views carry that combinational arc. A top drives
``rst_n`` from a clk register: its budget is 100 / 0 ps from the mean clock
arrival, like the stream inputs, and the path through the gate is timed as a
clk path, for setup and hold, against the output budget of
``m_axis_tvalid``. Sign-off reads +105.6 ps of setup slack on that path at
SS in run 29. ``scan_en`` is held by case analysis in
both modes (0 in functional, 1 in shift) and is not timed, so it must change
only while the scan clocks are stopped.

3 Clocks
========

Both clock trees are built inside the slice from its pin. The tree of clk
is the structured tree of the specification (section 6.2.1), which reaches
every register and SRAM clock pin through the same number of cells, without
delay cells or dummy loads. After building it, the clock step resizes its
cells for equal arrival. The tree of ring_clk is the tree builder's. The
insertion delay of each tree is the mean arrival at its register clock
pins, measured from the slice's clock pin with ``BUFx4_ASAP7_75t_R``
driving it. Port skew is the largest distance of a register on a port path
from that mean. The figures are sign-off's, from run 29. SRAM clock pins
are not among the register pins counted.

========== =========== ========= ============ ======== ============ ===========================
Clock      Period      Reg pins  SS mean, ps  TT, ps   FF mean, ps  Port skew SS / FF, ps
========== =========== ========= ============ ======== ============ ===========================
clk        941 ps      7,393     226.1        178.8    154.6        16.4 / 18.1 (256 registers)
ring_clk   5 ns        583       111.8        82.0     65.6         7.9 / 4.9 (84 registers)
========== =========== ========= ============ ======== ============ ===========================

Release 1.4 (run 26) had a mean of 226.2 ps at SS, 178.9 ps at TT and
154.7 ps at FF on clk, release 1.3 (run 23) 213.8, 169.0 and 146.6 ps,
release 1.2 (run 17) 229.7, 183.1 and 159.7 ps, and
release 1.1 (run 14), with the tree builder's tree, 332.8, 243.7 and
194.3 ps.

The port skew limits are 5% of the period, 47.05 ps on clk and 250 ps on
ring_clk. In scan shift both clocks run at 10 ns from one tester clock and
the trees are the same. The specification's clock tree table (section 6.2)
gives another measure, the late arrival at the register and SRAM clock pins
together, which reads higher. The port budgets count from the mean given
here.

Every port register of both clocks is within the limit. The worst on clk
is ``g_lane[0].u_lane.input_data[1]``, 16.4 ps after the mean at SS.

The port budgets of section 2 count from the mean arrival, so the top must
balance its clock tree against the slice as a sink whose insertion delay is
that mean, 226.1 ps at SS and 154.6 ps at FF on clk in run 29. A top
balanced against the means of release 1.4 is within 0.1 ps of these. One
balanced against those of release 1.3 must be balanced again, because the
slice's registers see their clk edge 12.3 ps later at SS and 8.0 ps later
at FF. The registers of the
sample-interface block that launch ``s_axis`` and those of the RF output
block that capture ``m_axis`` must see their clk edge at the same time as
the slice's registers do. The ring runs from slice to slice, so with the
ring_clk pins of all 16 slices balanced, every ring hop is balanced register
to register. The uncertainties that the slice was timed with are 28 ps setup
and 8 ps hold on clk, and 150 ps setup and 8 ps hold on ring_clk. The two
clocks are asynchronous and cross only in the slice's configuration FIFO.

The clock pins of the SRAM macros are outside sign-off's clock slew check,
which reads at most 35.9 ps at TT on the register clock pins in run 29
against a limit of 60 ps. Measured at SS on run 29's final database with
sign-off's extraction and the views' SDC (``scripts/runs/clock_pins.tcl``),
every SRAM clock pin sees at most 46.4 ps of slew (the even fading-state
macro), and the lane 0 coefficient macro, 80.3 ps in release 1.2, sees
43.8 ps (``wclk``) and 45.0 ps (``rclk``). The macros have a typical
Liberty model only, so the effect of this slew on their timing is an
estimate.

4 Supply
========

The supply pins are the M9 straps of the slice's grid, 20 of each net, each
running from y 1.071 to y 108.819. They are listed below with their
positions in the slice's coordinates at R0.

====== ====== ======= ========== =========== ================================
Net    Layer  Straps  Width um   Pitch um    Strap centres, x um
====== ====== ======= ========== =========== ================================
VSS    M9     20      1.6        10.8        3.78 + 10.8 n, n = 0 to 19
VDD    M9     20      1.6        10.8        9.18 + 10.8 n, n = 0 to 19
====== ====== ======= ========== =========== ================================

The top's grid must land on these straps, with M9 straps of its own at the
same x positions or from the layer above M9 with vias onto them. The
abstract obstructs M1 to M8 over the slice, so no supply of the top runs
below M9 across it. The grid inside the slice, as ``flow/power_grid.tcl``
builds it, is given in the following table. Every stripe has an offset of
2.7 um from the core edge, except over the macros.

================ ================ ============ ============================================================
Layer            Width um         Pitch um     Note
================ ================ ============ ============================================================
M1, M2           0.018            row          rails on every row
M5               0.12             5.4          one strap of each net in every macro channel (10.8 up to run 8)
M6               0.288            10.8
M7               0.544            10.8
M8               1.6              10.8
M9               1.6              10.8         the pins
M5 over macros   0.12             2.16         offset 0.3 um
M7 over macros   0.288            4.32         offset 1.0 um
================ ================ ============ ============================================================

The static drop is analysed with ideal supplies on the M9 pins, on the
0.7 V supply with the workload's power at TT and 3 mW for each SRAM macro.
The drop of the top's grid from its bumps to those pins adds to the
slice's own, so the slice's figure is the share that it takes of a
chip-level budget. The table below gives that share for a chip-level
budget of 3% per rail, the same figure as the slice's own limit.

====== ======================= ============================= =================================================
Rail   Run 29                  Share of a 3% chip budget     Worst point (x, y um)
====== ======================= ============================= =================================================
VDD    2.20% (15.4 mV)         73%                           lane 2 coefficient macro (46.7, 15.0)
VSS    1.68% (11.8 mV)         56%                           ``clkleaf_487``, a clock leaf buffer (66.2, 60.5)
====== ======================= ============================= =================================================

Run 29 was made on the committed grid, with the M5 straps at 5.4 um. The
worst point of VDD lies inside a coefficient macro, where the figure rests
on the 3 mW assumed for each macro. That of VSS is the BUFx24 leaf buffer
that drives the clock pins of the lane 0 coefficient macro (section 3), at
the same place as in releases 1.4 (1.68%), 1.3 (1.58%) and 1.2 (1.71%). A 3% chip budget
leaves the top 0.80% (5.6 mV) on VDD and 1.32% (9.2 mV) on VSS, so the chip
budget still has to be shared out between the levels before the top's grid
is sized.

5 Placement
===========

The outline is 217.62 x 109.89 um, which is exactly 4,030 sites of 0.054 um
by 407 rows of 0.27 um. The slice may be placed as follows.

* R0 and MX are allowed. Both keep the stream input on the west edge and
  the output on the east edge. MX moves the clock, reset, ring and scan
  pins to the south edge and mirrors every y position about y = 54.945.
* MY and R180 would swap the stream edges against the chip's west-to-east
  data flow, whose port budgets assume a near block to the west (380 ps)
  and a farther one to the east (470 ps). R90 and R270 would turn the M4
  and M5 pins and the M9 straps off their preferred directions. None of
  these is allowed.
* At R0 the pins lie on the platform's M4 tracks (y 0.012 + 0.048 k) and M5
  tracks (x 0.012 + 0.048 k) when the origin is a multiple of 0.048 um in x
  and y. An origin on a multiple of 0.432 um in x and 2.16 um in y also
  keeps the slice on the top's sites and rows. Under MX the height,
  2,289.375 M4 pitches, moves the pins off the tracks unless the origin's y
  is 1.35 um above a multiple of 2.16 um.

The slice keeps its cells, rails and supply straps at least 1.057 um inside
its outline, and its signal wires at least 0.153 um inside it, except where
they reach the pins. The abstract obstructs M1 to M8 over the outline,
apart from a strip along each edge as deep as that edge's pins, so the top
routes its signals around the slice and reaches the pins from outside.
No run has placed the slice in a top, so the keep-out that the top's cells
need at the outline has not been measured. The top's own DRC decides it.

Slices can abut only on their pinless edges. Two slices stacked south edge
to south edge, the upper at R0 and the lower at MX, share no pins, and
their M9 straps line up, since MX keeps every x. The top's straps then
bridge the 2.142 um between their pin shapes at the joint. Every other edge
carries pins and needs a routing channel: the north edge for the ring,
clocks, resets and scan, the west and east edges for the streams.
Side-by-side slices would also break the strap pattern, because the width
is 20.15 strap pitches. A slice pitch of 226.8 um (21 pitches) keeps one
pattern across a row.

6 Resets
========

Both resets are active low, asynchronous at the pins, and synchronized in
each clock domain inside the slice. Their rules from the specification
(section 6.4) are given below. Both clocks must run while a reset is low.

============== ======================= ============================================ ==========================================
Reset          Minimum low             First use after the rise                     Clears
============== ======================= ============================================ ==========================================
``rst_n``      8 ring_clk cycles       third clk edge that samples ``rst_n`` high   every clk-domain register, with ``hold``
               (40 ns, 42 clk cycles)  accepts the first vector                     set and the fading clear started, while
                                                                                    the ring keeps forwarding
``ring_rst_n`` 8 ring_clk cycles       first word sampled with ``ring_in_frame``    the ring interface and both FIFO sides,
               (40 ns)                 low at or after the third ring_clk edge      with ``ring_out_*`` low, while the
                                       that samples ``ring_rst_n`` high             datapath goes on
============== ======================= ============================================ ==========================================

``m_axis_tvalid`` is low while ``rst_n`` is low, at once and not through
the synchronizer, so no output vector appears at a clk edge that samples
``rst_n`` low. ``m_axis_tdata`` is not reset, and may change at the first
five clk edges after ``rst_n`` falls. ``ring_out_*`` may still forward words
at the first four ring_clk edges that sample ``ring_rst_n`` low
(specification, section 6.4).

No order between the two is required. Either may be applied alone, in
traffic, and both together at power-up. After ``rst_n`` the host must keep
``hold`` set for 512 clk cycles while the fading state is cleared, and must
write the roots before the first pass that uses them, since no reset clears
the roots memory. A frame whose end falls while ``rst_n`` is low is
discarded.

7 Scan
======

The slice has eight chains, stitched after placement by
``flow/scan_stitch.tcl``. Every scan flop takes ``SI`` and every clock gate
is open while ``scan_en`` is high. The chains, as the stitch step reports
them in run 29, are given below. A hop is a QN-to-SI connection, so a chain
with an odd number of flops shifts out the complement of what was shifted
in, as the scan shift simulation of run 29's final database shows.

======= ======= ======================================================= ==========
Chain   Flops   Content                                                 Output
======= ======= ======================================================= ==========
0       997     582 ring_clk flops, the lockup latch, then clk flops    inverted
1 to 6  997     clk flops, one vertical strip of the block each         inverted
7       996     clk flops, one vertical strip of the block              true
======= ======= ======================================================= ==========

Chain 0 opens with the ring_clk flops, so ``scan_in[0]`` is timed against
ring_clk. The lockup latch (``scan_lockup_0``, ``DLLx1_ASAP7_75t_L`` clocked
by ring_clk) holds the data for half a shift period where the chain passes
to clk flops. No chain ends on a synchronizer's first stage. Shift runs at
100 MHz on both clocks from one tester clock, with setup at +486.3 ps at SS
in run 29. Hold at FF is met in run 29 in shift as in the functional mode,
+9.56 ps at worst (section 1), and the hop from the lockup latch has
+4,922.3 ps of hold at FF in shift (``scripts/runs/release_paths.tcl``).

8 Ring
======

The ring is a write-only chain of slices at 200 MHz. The ring ports of
every slice are joined in a chain: the host drives ``ring_in_*`` of slice 0,
and ``ring_out_*`` of slice ``n`` drives ``ring_in_*`` of slice ``n + 1``.
Each slice registers every word and passes it on one ring_clk cycle later,
so a word takes 16 cycles (80 ns) through the chain. The header's hop count
addresses the target: a slice takes a frame whose hop count is zero on
arrival, and every slice decrements the hop count of each header modulo 16
as it forwards it (interface description, section 3). A frame sent with
hop count ``h`` is therefore taken by slice ``h``.

After 16 slices a header has been decremented 16 times and leaves the last
slice with the hop count it was sent with. The host can compare the
returning frames with those it sent. The last slice's ``ring_out_*`` must
not drive slice 0 directly, because every frame would then reach its
target a second time. Frames are separated by at least one word with
``ring_in_frame`` low, and the ring takes at most one write per 3 ring_clk
cycles.

9 Hand-off views
================

``make views`` writes the views of the final database after the ECO, the
last hold stage and the DRC stage into
``build/views``, once sign-off has extracted its parasitics. They are
listed below.

=================================== ========================= ======================================================
View                                Corners and modes         Content
=================================== ========================= ======================================================
``hinge_slice.gds``                 -                         routed layout, in which the nine SRAM macros are empty
                                                              cells because the platform has no layout for them
``hinge_slice.lef``                 -                         abstract with the outline, the pins and M1 to M8
                                                              obstructed
``hinge_slice.v``                   -                         routed netlist without supply pins
``hinge_slice.pg.v``                -                         the same netlist with VDD and VSS on every cell
``hinge_slice_CORNER.spef``         SS, TT, FF                parasitics that sign-off extracted, the same at every
                                                              corner because ASAP7 has one set of rules
``hinge_slice_CORNER.lib``          SS, FF                    timing model, each corner written in a session that
                                                              loads that corner's libraries alone
``hinge_slice_CORNER_min.lib``      SS, FF                    the same model with each output's clock-to-output
                                                              from the early delays, for a top's hold analysis
``hinge_slice_MODE_CORNER.sdc``     func and shift at         constraints with every port delay as a number from the
                                    SS, TT, FF                clock source
=================================== ========================= ======================================================

Each port delay of the hand-off constraints is the budget of section 2
plus or minus the clock arrival at its reference register, the register
nearest the mean of the late arrivals, at that corner. A maximum input
delay is the budget plus the late arrival, a minimum the early arrival. A
maximum output delay is the budget less the late arrival, a minimum the
early arrival negated. The functional constraints of run 29's views, in ps,
are given below, as ``scripts/runs/sdc_table.py`` prints them.

=============================== ===================== ===================== =====================
Item                            SS max / min          TT max / min          FF max / min
=============================== ===================== ===================== =====================
clk reference, late / early     246.4 / 205.9         192.9 / 164.7         167.9 / 141.3
ring_clk reference, late/early  120.8 / 102.7         88.5 / 75.6           70.5 / 60.7
``s_axis_*`` input              626.4 / 205.9         572.9 / 164.7         547.9 / 141.3
``m_axis_*`` output             223.6 / -205.9        277.1 / -164.7        302.1 / -141.3
``ring_in_*`` input             2,370.8 / 102.7       2,338.5 / 75.6        2,320.5 / 60.7
``ring_out_*`` output           2,129.2 / -102.7      2,161.5 / -75.6       2,179.5 / -60.7
``scan_in[0]`` input            420.8 / 102.7         388.5 / 75.6          370.5 / 60.7
``scan_in[7:1]`` input          546.4 / 205.9         492.9 / 164.7         467.9 / 141.3
``scan_out`` output             53.6 / -205.9         107.1 / -164.7        132.1 / -141.3
=============================== ===================== ===================== =====================

The clk reference registers are ``u_refresh_ctrl.pass_delays[23]`` (SS),
``u_corr_unit.re_re[43]`` (TT) and ``u_corr_unit.control_column[0][6]``
(FF). The shift-mode files take their own reference register, and differ
from these by at most 1.9 ps. A Liberty view is written from a copy of the
functional constraints without driving cells, because the timing model
would otherwise count the clock port's driver into every arc. The model is
written on the routed netlist's delays, each cell's conditional arcs with
their own delays. In run 29 the SS and FF views match flat timing of the
routed netlist with its extraction within 0.00 ps, port by port. Release
1.4's FF views read the setup of a falling ``s_axis_tvalid`` 3.59 ps better
than flat timing, where one XNOR2 arc had taken the delay of the cell's
default arc; a top that used them should take the new ones. The arc from ``rst_n`` to ``m_axis_tvalid`` is
combinational, and is anchored at the port's 10 fF like the clock-to-output
arcs.

The reset bound (``set_max_delay -ignore_clock_latency 941``) ends at
register pins, so it sets aside no output budget's reference arrival, and
the hand-off constraints give every port the setup and hold slack that the
project's constraints give it, in every mode and corner. The views check
(``views_sdc_*_port_budgets``) found every port's slacks equal within
0.0005 ps in all six files in run 29.

``write_timing_model`` keeps one clock-to-output table an edge and one
table for the combinational arc, from the late delays, so
``hinge_slice_CORNER.lib`` serves a top's setup analysis. In
run 29 its output hold slack reads up to 75.0 ps better than flat timing at
SS and 44.3 ps at FF (the minimum views' check run on it). ``hinge_slice_CORNER_min.lib`` takes each output's
clock-to-output, combinational and transition tables from a second model
written on the early delays alone, and keeps the input arcs of the corner's
view. A top
reads it as the minimum library of that corner (``read_liberty -min``). Its
output hold slacks equal flat timing within 0.00 ps at SS and FF in run 29,
and its input setup and hold arcs are those of the corner's view.

The SRAM macros have a typical Liberty view only, derated by 10% at every
corner (specification, section 7), so every figure that rests on them is
an estimate. These are the setup slack at SS of paths from the macros (at
worst +106.0 ps in run 29, from the read data of the even fading-state
macro), the hold slack at FF of paths into them (at worst +12.2 ps in run
29, at an address pin of the odd delay-line bank), the macros' 65.4 mW of
the 78.5 mW, and the static drop of section 4, which assumes
3 mW for each macro. The port arcs of the Liberty views start or end at
registers or at ``rst_n`` and pass no macro.

10 Lane placement script
========================

``flow/lane_placement.tcl`` places each lane's multiplier-output
(``product_re_sum``, ``product_re_carry``, ``product_im_sum``,
``product_im_carry``), accumulator (``acc_re``, ``acc_im``, four stages
each) and output registers (``lane_out_re``, ``lane_out_im``) in 14
columns of 30 bits, bit 0 to the south, in flow order from west to east at
the same x in every lane. The columns start at 40% of the lane width, at a
2.16 um pitch with a 4.32 um gap after the multiplier output, each centred
on its lane's stripe and clear of the tap cells. The registers get FIXED
status, so the tools place the remaining logic around them. In run 29 it
fixed 1,568 registers in 14 columns of 4 lanes (112 bits are absent from
the netlist because synthesis removes them).

The script runs inside the flow, before the first global placement and
after the scan swap, as ORFS's ``PRE_GLOBAL_PLACE_SKIP_IO_TCL``. It finds
the registers by name and derives every position from the core box, the
macro masters and the number of lanes, so it runs unchanged on a fresh
netlist, and one script serves ``TAPS`` 6, 8 and 10. It stops if lane 0
lacks one of the registers. It writes the list of placed registers to
``lane_placement.txt`` in the flow's reports.

``make lane-rebuild`` runs synthesis, floorplan and the placement step
again in a scratch work folder and compares the two lists line by line.
``make lane-sites`` checks that every listed register is still on its site
and FIXED in the final database, after clock tree synthesis and routing.
Both passed in run 29 (1,568 registers on the same sites, and all 1,568 on
their sites in the final database).
