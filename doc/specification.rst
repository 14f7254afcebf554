.. ============================================================================
.. specification.rst : hinge_slice block specification
.. ============================================================================

=============================================
Hinge-MCE fading-channel slice: hinge_slice
=============================================

1 Design
========

``hinge_slice`` emulates a 4x4 spatially correlated multipath channel. It maps
four 12-bit complex user streams onto four 16-bit complex antenna streams.
Every antenna pair has ``TAPS`` delay taps, and each tap coefficient is the
Kronecker product of a receive-side root matrix, a Doppler-filtered fading
matrix and a transmit-side root matrix. The block is hardened flat on ASAP7
for a datapath clock of 1.0625 GHz (941 ps), and the emulator chip carries 16
slices joined by a daisy-chained configuration ring.

The sizing parameter ``TAPS`` is even and lies between 6 and 10. The block
has ``LANES = TAPS/2`` convolution lanes, each with its own coefficient
memory. The value in use is stated in the README with the synthesis run that
set it.

The design parameters are given in the following table.

=========================== =============================== ==============
Item                        Value                           Note
=========================== =============================== ==============
clk                         941 ps (1.0625 GHz)             datapath
ring_clk                    5 ns (200 MHz)                  asynchronous
Vector rate                 one per 32 clk cycles at most   33.2 MS/s
Latency                     38 clk cycles, constant         section 4.3
Taps per antenna pair       TAPS, even, 6 to 10             planned 8
Delay per tap               0 to 511 vectors                9 bits
Refresh                     64 vectors                      2,048 cycles
Fading segment              16 refreshes                    1,024 vectors
=========================== =============================== ==============

2 Function
==========

2.1 Channel
-----------

Vectors are numbered from the clk-domain reset: the first vector accepted
after reset is vector 0. Vector ``m`` carries samples ``x[m][t]`` for the
transmit streams ``t = 0..3``. Output vector ``m`` carries, for each receive
antenna ``r = 0..3``::

    y[m][r] = sum over k = 0..TAPS-1, t = 0..3 of  h_k[r][t] * x[m - d_k][t]
    Y[m][r] = sat16((y[m][r] + 2^10) >>> 11)

where ``h_k`` is the coefficient matrix of tap ``k`` and ``d_k`` its delay,
both as in effect for vector ``m`` (section 5.4). The sum is exact complex
arithmetic on integers, rounding and saturation are applied to I and Q
separately, and ``>>>`` is an arithmetic shift. ``x[n]`` is zero for
``n < 0``, so taps reach back no further than reset.

2.2 Number formats
------------------

Every quantity has the format below. "Q1.11" is a 12-bit two's complement
value with 11 fraction bits. ``satN`` clamps to the N-bit two's complement
range, and every rounding is half up, ``(v + 2^(n-1)) >>> n``.

========================== ========================================== ===========
Quantity                   Format                                     Bits
========================== ========================================== ===========
input sample I, Q          two's complement integer                   12
root, fading, coefficient  Q1.11 complex, I and Q                     12 + 12
lane product               exact, within 25 bits                      25
lane accumulator           exact                                      30
output sample I, Q         sat16((y + 2^10) >>> 11)                   16
P = G x T entry            exact, 22 fraction bits                    27
C = R x P entry            exact, 33 fraction bits                    42
coefficient                sat12((C + 2^21) >>> 22)                   12
uniform                    unsigned                                   12
Gaussian                   u0 + u1 + u2 + u3 - 8190                   15
biquad coefficient         Q2.14                                      16
biquad state               sat32, scale 2^14                          32
biquad output y            sat16((acc + 2^13) >>> 14)                 16
fading endpoint            sat12((acc + 2^15) >>> 16)                 12
interpolated fading G      e0 + (((e1 - e0) * j + 8) >>> 4)           12
delay                      unsigned vectors                           9
========================== ========================================== ===========

2.3 Coefficients
----------------

For each tap ``k`` the coefficient matrix is computed from the receive root
``R_k``, the fading matrix ``G_k`` and the transmit root ``T_k``, all 4x4
complex Q1.11::

    P[r][t] = sum over u of G_k[r][u] * T_k[u][t]          exact, 27 bits
    C[r][t] = sum over v of R_k[r][v] * P[v][t]            exact, 42 bits
    h_k[r][t] = sat12((C[r][t] + 2^21) >>> 22)             I and Q apart

Complex products follow ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``.

2.4 Fading generator
--------------------

The fading generator owns ``16 x TAPS`` complex processes. Process
``(k, p)`` belongs to tap ``k`` and pair ``p = 4r + t`` and gives
``G_k[r][t]``. Each process holds a transposed direct-form II biquad for I
and one for Q, which share the tap's five coefficients ``b0, b1, b2, a1,
a2``, and two interpolation endpoints ``e0`` and ``e1`` for I and for Q.

The random source is one 64-bit xorshift generator. One step is::

    s = s ^ (s << 13)
    s = s ^ (s >> 7)
    s = s ^ (s << 17)

with logical shifts on 64 bits. Each Gaussian takes exactly one step and
sums the four 12-bit fields of the new state, ``u_i = s[12i+11:12i]`` for
``i = 0..3``, less 8190. The state after reset is ``0x9E3779B97F4A7C15``.
A written seed of zero loads that value instead, because zero is a fixed
point of the generator.

A biquad step with input ``x`` (a Gaussian) is, with exact products::

    acc = b0 * x + s1
    y   = sat16((acc + 2^13) >>> 14)
    e   = sat12((acc + 2^15) >>> 16)
    s1  = sat32(b1 * x - a1 * y + s2)
    s2  = sat32(b2 * x - a2 * y)

and the process's endpoints then become ``(e1, e)``. The uses of ``s1`` and
``s2`` on the right-hand side are the values before the step.

Coefficient passes are numbered ``p = 0, 1, 2...`` from reset, counting only
passes that run. Pass ``p`` has interpolation position ``j = p mod 16``, and
for every process it delivers ``G = e0 + (((e1 - e0) * j + 8) >>> 4)``
for I and for Q. In a pass with ``j = 15`` every process is stepped once
after its endpoints are read, so the pass with ``j = 0`` that follows reads
``(e1, e)`` and ``G`` is continuous across the segment boundary. The Gaussians
are drawn in process order: tap ``k`` ascending, then pair ``p`` ascending,
I before Q.

After the clk-domain reset every biquad state and endpoint is zero, the
pass count is zero and no seed is pending.

3 Interfaces
============

The ports, the ring frame format and the register map are given in the
interface description, *Hinge-MCE slice interface*, which is part of this
specification. This section states the timing that the port behaviour
rests on.

3.1 Stream input
----------------

Clock edges are numbered from the edge ``E_m`` at which ``s_axis_tvalid`` is
sampled high and vector ``m`` is accepted. A vector is accepted at an edge
where ``s_axis_tvalid`` is high if the clk-domain reset is not in effect and
no vector was accepted in the 31 edges before it. A valid sampled at
``E_m + 1`` to ``E_m + 31`` is an overrun and is dropped without effect, so
the stream may run at one vector per 32 cycles with any gaps.

3.2 Stream output
-----------------

Each accepted vector gives exactly one output vector, in order. For vector
``m``, ``m_axis_tvalid`` is high for one cycle and is sampled high at edge
``E_m + 38``, with ``Y[m]`` on ``m_axis_tdata`` at the same edge. Between
output vectors ``m_axis_tvalid`` is low and ``m_axis_tdata`` holds the last
vector. ``m_axis_tdata`` is not reset, and may change at the first five clk
edges after ``rst_n`` falls. The latency of 38 cycles does not depend on the configuration, the
gaps in the stream or the refresh state. The tester calibrates emulated
delay against it.

4 Datapath and schedule
=======================

4.1 Units
---------

The data flow runs west to east: the stream input and the delay line at the
west edge, the lanes in horizontal stripes, the output reduction at the east
edge. The coefficient path runs in the north band and writes into the
lanes' coefficient memories. The units are listed below.

==================== ==================================== ============================================================
Unit                 Module                               Function
==================== ==================================== ============================================================
stream input         ``stream_in``                        input register, window start, overrun drop
delay line           ``delay_line``                       512-vector history, tap reads, delay-0 bypass, fill masking
convolution lane     ``conv_lane``, ``lane_multiplier``   two tap registers, coefficient memory, complex MAC
output reduction     ``output_reduce``                    sum of lanes, round, saturate, output register
refresh control      ``refresh_ctrl``                     refresh boundaries, pass start, bank swap, delay snapshot
correlation unit     ``corr_unit``                        R x G x T per tap, coefficient writes, roots memory
fading generator     ``fading_gen``                       xorshift, Gaussian, biquads, interpolation
configuration        ``config_regs``                      clk-domain registers, FIFO read side
ring interface       ``ring_if``, ``config_fifo``         ring forwarding, frame decode, ring-to-clk FIFO
==================== ==================================== ============================================================

SRAMs, clock gates and synchronizers stand behind the wrappers
``sram_256x128``, ``sram_256x64``, ``regfile_64x64``, ``clock_gate`` and
``sync_2ff``.

4.2 Lane schedule
-----------------

Each accepted vector opens a window of 32 cycles. Lane ``J`` covers taps
``2J`` and ``2J+1``. In MAC index ``i = 0..31`` of a window the tap half is
``s = i[4]``, the transmit stream ``t = i[3:2]`` and the receive antenna
``r = i[1:0]``, so lane ``J`` multiplies ``h_{2J+s}[r][t]`` by the sample of
stream ``t`` in its tap register ``s``. The four accumulators of a lane form
a rotating four-stage register with one 30-bit adder, whose other input is
zero on the first visit of each antenna in the window.

The window edges below are counted from ``E_m``. Several have no cycle of
slack.

============================== ==========================================================
Edge                           Event
============================== ==========================================================
``E_m``                        input register loads vector ``m``
``E_m + 1``                    delay-line write of vector ``m``; delay-0 bypass into tap
                               register 0; coefficient read of ``i = 0``
``E_m + 1 + i``                coefficient read of MAC index ``i``
``E_m + 2``                    pass start and delay copy at a boundary vector
``E_m + 2 + i``                coefficient and sample into the operand registers; the
                               coefficient is zero until the first swap
``E_m + 3 + i``                complex product into the multiplier-output registers
``E_m + 4 + i``                accumulate; the visits ``i = 28..31`` also load the lane
                               output register with antenna ``i - 28``
``E_m + 4 + J``                tap register 1 of lane ``J`` loads vector ``m - d``
``E_m + 16``                   delay snapshot and swap decision for vector ``m + 1``
``E_m + 20 + J``               tap register 0 of lane ``J`` preloads vector ``m + 1 - d``
                               (``d >= 1``)
``E_m + 32``                   lanes' read bank changes when vector ``m + 1`` swaps
``E_m + 33 + r``               lane sum of antenna ``r`` with the rounding constant
``E_m + 34 + r``               rounding and saturation of antenna ``r``
``E_m + 37``                   output register
``E_m + 38``                   ``m_axis_tvalid`` sampled high
============================== ==========================================================

Tap register 0 is in use from ``E_m + 2`` to ``E_m + 17`` and tap register 1
from ``E_m + 18`` to ``E_m + 33``, so the windows run back to back without a
stall. A tap register 0 with delay 0 is loaded by the bypass at
``E_{m+1} + 1`` instead of the preload. The lane output register holds
antenna ``i - 28`` until the reduction takes it at the next edge.

The swap for boundary vector ``m + 1`` is decided at the delay snapshot of
vector ``m``, from a pass completed by then, and the lanes' read bank changes
at ``E_m + 32``, before the first coefficient read of vector ``m + 1``. The
correlation unit and the fading generator take the pass start at
``E_m + 3``.

A lane's clock gate is enabled from ``E_m + 1`` to the last final visit, so
a gap in the stream never stalls a window in flight. Tap registers have no
reset. Every one is loaded before its first use after reset, because the
delays in effect reset to zero and a tap with delay zero is loaded by the
bypass.

4.3 Latency
-----------

The latency from the edge that accepts a vector to the edge that samples
its output valid is 38 cycles, against the limit of 48. The ten spare cycles
are reserved for register stages that placement may call for. A change of
this figure is a change of this specification.

4.4 Delay line
--------------

Vector ``m`` is written at ``E_m + 1`` into memory ``m mod 2`` at word
``(m >> 1) mod 256``, so the line holds the last 512 vectors. A tap with delay
``d`` reads vector ``m - d``. A tap with ``d = 0`` is loaded straight from the
input register. A tap whose vector precedes vector 0 (``d > m``) reads zero.

No sequence of inputs can show that zero at the ports. The first nonzero
coefficients come into effect at vector 1,152 at the earliest (section 5.5),
and from there a delay of at most 511 reaches vector 641 or later. Each
``rst_n`` starts the vector and pass counts again, so this holds after every
reset. The rule is specified so that the reference model and the RTL keep
the same state.

4.5 Coefficient path
--------------------

A pass takes ``20 + 128 x TAPS`` cycles from its start: 788, 1,044 and 1,300
cycles at ``TAPS`` 6, 8 and 10. The correlation unit spends 128 cycles on
each tap in eight blocks of four four-MAC groups, in the order P0 P1 C0 P2
C1 P3 C2 C3. A P group for row ``v`` of column ``t`` reads root words
``16k + 2t`` and ``16k + 2t + 1`` and forms ``G[v][u] T[u][t]``. A C group
for row ``r`` of column ``t`` reads root words ``16k + 8 + 2r`` and
``16k + 9 + 2r`` and forms ``R[r][v] P[v][t]`` from the buffer that holds
column ``t``. The roots memory is read in the first two cycles of each group,
and the other cycles are free for root writes. The MAC pipeline registers
its operands 3 cycles after issue, the partial products at 4, the complex sum
at 5 and the accumulator at 6, and writes the coefficient at 7. The partial
products and the complex sum are held in carry-save form.

The fading generator reads the endpoints of one tap in an 11-cycle burst
from both state memories and hands the matrix over. The first burst of a
pass starts at the pass start, and each later one once the correlation unit
has released the previous matrix, which it does with the last MAC of P3. In a pass with ``j = 15`` a sweep of 32 biquad
steps follows each burst, one step every 3 cycles, in pair order with I
before Q.

The fading memories are laid out as follows. Process ``(k, p)`` lives in the
even memory for even ``p`` and in the odd one for odd ``p``, at
``q = 8k + p/2``.

============= ============================================================
Word          Content
============= ============================================================
``q``         e0 I, e0 Q, e1 I, e1 Q in 12-bit fields from bit 0
``80 + q``    I biquad state: s1 in bits 31:0, s2 in bits 63:32
``160 + q``   Q biquad state: s1 in bits 31:0, s2 in bits 63:32
============= ============================================================

All 256 words of both memories are cleared after reset, which takes 256
cycles. The roots memory holds ``ROOT[k][w]`` at word ``16k + w``.

5 Refresh, passes and configuration
===================================

5.1 Refreshes
-------------

Refreshes are counted in vectors. Refresh ``n`` covers vectors ``64n`` to
``64n + 63``, and its first vector is a refresh boundary. The model is
therefore a function of the configuration writes and the vector sequence
alone, whatever the gaps in the stream.

5.2 Passes
----------

A pass computes the coefficients of every tap into the inactive bank of the
lanes' coefficient memories. At a boundary vector ``m`` the following
happens, in this order:

1. If a pass has completed since the last swap, every lane swaps banks for
   vector ``m``, and the delays of that pass come into effect with its
   coefficients.
2. If ``hold`` is clear and the fading clear after reset has finished, a new
   pass starts at ``E_m + 2``. It copies the pending delays and the biquad
   coefficients, loads a pending seed into the random source, and takes
   interpolation position ``j = p mod 16``.

A pass ends ``20 + 128 x TAPS`` cycles after its start (section 4.5), so it
always completes before the delay snapshot of the last window of its
refresh. A pass that is
running when ``hold`` is set runs to its end, steps the biquads if
``j = 15``, and is swapped in at the next boundary. ``hold`` stops only new
passes.

Until the first swap after reset the lanes use zero coefficients. The
first coefficients that are not zero come at about the 18th pass after
``hold`` is first cleared, because the endpoints stay zero through the first
segment (section 5.5).

5.3 Hold
--------

``hold`` is bit 0 of the control register and is set by reset. While it is
set, no pass starts, no bank swaps once the running pass has been swapped in,
no biquad steps, and the lanes keep the coefficients and delays they have.
Configuration written under ``hold`` takes effect from the first pass after
``hold`` is cleared, together at its swap.

A pass started by boundary vector ``m`` uses every write applied in the clk
domain before ``E_m``. A write applied between ``E_m`` and ``E_m + 2`` of a
boundary vector may or may not be seen by that pass. A write is applied at
most 3 ring_clk cycles plus 8 clk cycles after the ring_clk edge that samples
the first word after its frame. The distance from the frame that clears
``hold`` to the first pass is therefore set by the host: the pass starts at
the first boundary vector accepted after the write has been applied.

After setting ``hold``, the host must not write roots until the running pass
has ended, which is at the latest the first refresh boundary after the write
has been applied (3 ring_clk plus 8 clk cycles after its frame), because the
pass reads the roots memory throughout.

5.4 Writes and their effect
---------------------------

The effect of each kind of write is given in the following table, together
with the order rules where writes and passes can meet.

=============== ============================ ==========================================================
Register        Accepted                     Takes effect
=============== ============================ ==========================================================
control         always                       at once; ``hold`` is sampled by each boundary
seed            only while ``hold`` is set   loaded into the random source once, at the next pass start
biquad          only while ``hold`` is set   copied at every pass start
delay           always                       copied at the next pass start, in effect at that pass's swap
root            always                       read by every later pass
=============== ============================ ==========================================================

Delays therefore change only at a bank swap, together with the coefficients
of the pass that copied them, and a delay never takes a value that was
neither the old nor the new one. A delay written without ``hold`` is in
effect from the first or the second refresh boundary after its frame,
depending on where the frame lands against the pass start.

A root written without ``hold`` while a pass runs can be read by that pass
before or after the write, so the coefficients that the pass gives are
unspecified for one refresh. Every later pass uses the new root, so the root
is in effect from the second refresh boundary after its frame.

A seed or biquad write made while ``hold`` is clear is discarded. A seed
written in quarters is loaded whole, so a seed is never used half new. A
written seed is loaded once. Between seed loads the random source keeps
running from its state.

5.5 Start-up
------------

After the clk-domain reset the fading generator clears its state memories,
which takes at most 512 clk cycles. The host must keep ``hold`` set until
then. The endpoints are zero through the first segment, so passes 0 to 16
give zero coefficients from zero fading, and pass 17 (``j = 1`` of the second
segment) gives the first nonzero ones, swapped in 18 boundaries after the
first pass starts. A narrowband filter settles for longer. The roots must be
written before the first pass that uses them.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

``clk`` clocks the datapath, the coefficient path and the FIFO's read side.
``ring_clk`` clocks the ring interface and the FIFO's write side. The two are
asynchronous. In scan shift both run at 10 ns. Either clock may stop between
transfers. While clk is stopped, the ring may deliver at most eight writes
to the slice.

6.2 Clock tree
--------------

Two trees can be built, chosen by the flow setting ``CLOCK_TREE``. The
structured tree (``structured``) is release 1.2's and the default. The
tree of release 1.1 (``builder``) stays buildable and is described in
section 6.2.2.

6.2.1 Structured tree
~~~~~~~~~~~~~~~~~~~~~

The tree of ``clk`` is built by the flow's own script (``clock_tree.tcl``)
at the start of the clock tree step, from the placed design. The tree
builder then builds the tree of ``ring_clk`` alone, without dummy loads.
Every register and SRAM clock pin of ``clk`` is reached from the pin through
the same number of cells, so the branches are balanced by the structure and
no delay cells are added. A clock gate that drives more than eight leaves,
or leaves more than 50 um apart, gets a middle level below it and is fed
one level higher, from distribution level 1. The two kinds of branch are
shown below.

=========== ====================================== ======================================
Cell        Branch through distribution level 2    Branch through a middle buffer
=========== ====================================== ======================================
1, 2        trunk buffers                          trunk buffers
3           root                                   root
4           distribution level 1                   distribution level 1
5           distribution level 2                   clock gate
6           clock gate or stand-in buffer          middle buffer
7           leaf buffer                            leaf buffer
=========== ====================================== ======================================

Every cell of the tree is placed at the centre of the box of what it drives
and is then legalized. Groups are formed by halving a set of sinks along
the longer side of its box until each part holds at most the given count
and its width plus height is within the given span. The levels are built
from the sinks upward, as listed below, with the sizes given there; the
clock step then resizes them, as described below. All tree buffers and gates
are SLVT.

================== ================= ========================================================
Level              Cell              Drives
================== ================= ========================================================
Leaf               BUFx12            at most 24 register clock pins of one gated net, or of
                                     the ungated registers, within a 30 um span
SRAM leaf          BUFx24            the clock pins of one SRAM (25 fF each), placed at the
                                     nearest legal site to them
Middle             BUFx12            at most 8 leaves of one gate, within a 50 um span
Clock gate         ICGx5p33DC        one or two leaves, when the gate is not raised
                   ICGx8DC           more leaves, or middle buffers
Stand-in           BUFx12            at most 8 ungated or SRAM leaves within a 50 um span,
                                     in place of a gate
Distribution 2     BUFx16f           at most 6 gates or stand-ins within a 50 um span
Distribution 1     BUFx16f           at most 8 level 2 buffers and raised gates within a
                                     100 um span
Root               BUFx16f           the level 1 buffers, from the centre of their box
Trunk              BUFx16f           the next trunk buffer or the root, the first at the
                                     pin and the others at most 60 um apart along a path
                                     down from the pin and then across to the root
================== ================= ========================================================

The pin placer puts the ``clk`` pin at x = 178.1 um on the north edge, east
of the band macros (section 8), and the root comes near (108, 61), so the
trunk is about 119 um long and has two buffers. In the placed design of release 1.1, 22 of the 105 gates are
raised. A gate is moved to the centre of what it drives, so its enable
path gets longer by up to half the span of its leaves. The ``DC`` gates
drive about like a BUFx8 at the loads seen here, with a CLK pin of 5.9 fF
(1.2 fF on a BUFx12), which is why the level 2 buffers that drive them are
BUFx16f. The ICGx1 of release 1.1 takes 130 ps into 23 fF at SS.

The global router keeps only the clock nets that drive no clock pin on
M4 to M7, so the leaf nets are routed on M2 and M3. The lane 0
coefficient macro's nearest legal site lies east of the lane 1 macro, and
in release 1.2 its leaf net on M2 read 80.3 ps of slew at SS (run 17), over
the 60 ps aimed at. In release 1.4 every SRAM clock pin reads at most
46.5 ps at SS and the lane 0 coefficient macro 45.0 ps (run 26), with the
default rule on the SRAM leaf nets. Two wider rules were tried on release
1.2's placement: double width and spacing on every layer ended detailed
routing with 3 violations at the lane 0 macro's pins (run 16), and double
width on M2 and M3 routed clean but left signal nets 9 nm from the wide
wires after the ECO (run 19).

The tree uses SLVT cells because its delay is derated by 5% on every part
that two registers do not share. They add about 770 cells, or 1.6 points,
to the SLVT share of 9.5%. Clock nets are estimated on M5 and routed on M4
to M7. The SRAM clock pins join the tree like register clock pins, so each
macro is clocked at the level of the registers around it. The SRAM inputs
then need hold buffers, as in release 1.1, because the macros' hold is
50 ps at every corner.

The clock step resizes the tree's cells after the tree is built, because
equal cell counts do not give equal loads. Each distribution buffer, clock
gate, stand-in, middle buffer and leaf buffer (the SRAM leaves excepted)
takes the size at which the mean arrival of the clock pins below it comes
nearest the mean of all ``clk`` pins at SS on the placement estimate, as
that mean was before any change. The levels are sized from the root down,
and then once more. The sizes come from two ladders, BUFx2 to BUFx16f and
ICGx2p67DC to ICGx8DC. BUFx24 is left out, since it is slower than BUFx16f
at every load of this tree. No size is taken whose output slew exceeds
50 ps, or 40 ps at the clock pins that a leaf drives, on the estimate
(``CLOCK_BALANCE_SLEW``, ``CLOCK_BALANCE_SINK_SLEW``), and a cell within
2 ps of the mean stays. What remains is set by wire: a light branch cannot
be slowed below the weakest size, and the branches farthest from the root
are late at the strongest. The hold repair covers the hops between boxes.

The tree's figures at SS are below, from the tree step of run 26
(placement estimates) and from its final layout with sign-off's
extraction, measured over the 7,393 register and 13 SRAM clock pins.

=================================== =================== =====================
Figure at SS                        Tree step estimate  Run 26, extracted
=================================== =================== =====================
Mean late arrival, clk              250.7 ps            245.4 ps
Max minus min, clk                  54.8 ps             61.7 ps
Max minus min, register pins        54.8 ps             59.5 ps
SRAM clock pin slew                 at most 60.5 ps     at most 46.5 ps
Tree buffers, gates                 599, 105            599, 105
Delay cells, dummy loads            0, 0                0, 0
Hold buffers at the tree step       609                 609
Setup WNS at global route           +75.2 ps            +99.3 ps at sign-off
=================================== =================== =====================

The SRAM clock pins arrive late on the extracted layout (241.1 to
275.2 ps), and the odd delay-line macro is the latest pin, because the SRAM
leaves keep their BUFx24 and take no part in the sizing. At TT and FF run 26
reads 193.7 and 167.3 ps mean, with 61.8 and 62.3 ps from min to max.
Sign-off's clock arrival, the mean over the register pins of the centre of
the early and late arrival, is 226.2 ps at SS.

The registers of a light branch arrive up to 30 ps before the mean arrival
that the port budgets count from, which takes that much from a port path.
With the structured tree the repairs after the tree and at global route
therefore keep 30 ps of setup margin (``SETUP_SLACK_MARGIN``). Without it
global route read +22.2 ps.

The scan chains are regrouped by leaf net after the tree, as in release
1.1 (section 9).

6.2.2 Release 1.1 tree
~~~~~~~~~~~~~~~~~~~~~~

The tree is built from LVT BUFx12 buffers, with the clock wires estimated on
M5. The SRAM clock pins are taken off the clock net before the tree is
built, because the tree builder would put the macros on a tree of their own
and clock them well ahead of the registers. Afterwards each SRAM clock pin
gets a buffer of its own beside the nearest leaf buffer of the ungated
register tree, fed from the same net. Registers that a leaf net leaves far
out (clock pin slew over 45 ps at SS on placement estimates) get one buffer
at their centre. These are the registers of small gated trees that are
spread across the block, such as the correlation unit's coefficient
registers beside the lane macros.

The tree builder balances the clock gates' inputs against the ungated
registers, so every gated register would arrive later by the gate and the
tree below it. Each branch, a clock gate or the top buffer of the ungated
tree, therefore gets a chain of BUFx2 delay buffers at its input until the
mean arrival of its registers meets the latest branch of its clock. After
that the scan chains are regrouped by leaf net (section 9).

In run 11 nine far-register buffers and 179 delay buffers went in, and the
branch means of ``clk`` moved from 306 to 387 ps before the balance to 378
to 403 ps after it (SS, placement estimates). The late clock arrival, with
the 5% late derate, at the clock pins of registers and SRAMs on run 11's
extracted layout is given below.

========== ======== ============ ============ ============
Clock      Corner   Min (ps)     Mean (ps)    Max (ps)
========== ======== ============ ============ ============
clk        SS       332.6        357.4        392.2
clk        TT       240.7        261.2        298.1
clk        FF       188.8        208.0        245.8
ring_clk   SS       114.9        120.6        124.1
ring_clk   TT       83.1         88.0         91.1
ring_clk   FF       65.6         70.0         72.9
========== ======== ============ ============ ============

Sign-off's port skew in run 11, the largest distance of a port register's
clock from the mean over the registers, is 20.8 ps on ``clk`` and 5.2 ps on
``ring_clk`` at SS (16.6 and 4.0 ps at FF), against 47.05 and 250 ps.

The thirteen SRAM clock pins of ``clk`` see 31 to 84 ps of slew at SS in run
11, the most at the even fading-state macro (84.2 ps) and the roots macro
(67.7 ps), whose buffers stand 46.5 and 31.2 um from the macro. Sign-off's
clock-pin slew limit of 60 ps at TT applies to the 7,976 register and latch
clock pins. The SRAM clock pins are held by sign-off's electrical check to
the macros' Liberty limit of 227 ps at every corner.

6.3 Crossing
------------

Configuration is the only traffic between the clocks. The ring interface
decodes each frame in ``ring_clk`` and pushes a complete write (address and up
to 48 data bits) into an 8-entry asynchronous FIFO with Gray-coded pointers
and two-flop synchronizers. The clk side pops it and applies it. The ring
delivers at most one write per 3 ring_clk cycles (15 ns). The clk side
retires a write in at most 14 clk cycles, the worst case being a root write
that arrives as a pass starts, so the FIFO holds at most two entries at the
specified clocks. The ring has no back-pressure. No write is lost while 14
clk cycles take no longer than 3 ring_clk cycles (a clk period up to
1.07 ns at a 5 ns ring_clk).

6.4 Resets
----------

Both reset inputs are active low and asynchronous at the pins. Every
flip-flop has a synchronous reset or none. Each reset passes a synchronizer
in its own domain and a second one in the other domain. Inside
``clock_gate`` the enable is ORed with the domain's synchronized reset, so
that every gated register is clocked while its reset is asserted. The effect
of each reset alone is given below.

================ ===========================================================================
Reset            Effect
================ ===========================================================================
``rst_n``        Every clk-domain register takes its reset value: ``hold`` set, delays
                 zero, biquad coefficients zero, seed register and random source at the
                 reset value, pass count zero, no coefficients in use, vector count zero,
                 output valid low. The fading clear starts. Both sides
                 of the FIFO are flushed and a write whose frame ends while the ring side
                 sees this reset is discarded. The ring keeps forwarding.
``ring_rst_n``   The ring interface and both sides of the FIFO are cleared, and
                 ``ring_out_frame`` and ``ring_out_data`` are low. The clk-domain
                 configuration, the datapath and the passes go on unchanged.
================ ===========================================================================

Each reset must be held low for at least 8 ring_clk cycles (40 ns), which
covers both synchronizers, the flush of both FIFO sides and at least 42 clk
cycles. No minimum high time is needed between two reset pulses. After
``rst_n`` rises, the first edge that can accept a stream vector
is the third clk edge that samples ``rst_n`` high. After ``ring_rst_n``
rises, the ring interface starts with the first word that is sampled with
``ring_in_frame`` low at or after the third ring_clk edge that samples
``ring_rst_n`` high. Until then it neither decodes nor forwards, so a frame
cut by the reset is never passed on.

A write whose frame ends while ``rst_n`` is low is discarded. One that ends
within 3 ring_clk cycles after ``rst_n`` rises may be discarded or applied.

A reset takes effect through its synchronizers, so its first edges are
uncertain. ``m_axis_tvalid`` is the exception: it is low while ``rst_n`` is
low, so no output vector appears at a clk edge that samples ``rst_n`` low,
and no output of a vector accepted before the fall appears later. A frame whose end is
sampled at one of the first three ring_clk edges that sample ``ring_rst_n``
low may be applied or discarded, and ``ring_out_*`` may still forward words
during the first four such edges.

The delay line, the coefficient memories, the roots and the fading records
hold arbitrary data after power-up. Delay-line reads that reach before
vector 0 return zero, the lanes use zero coefficients until a bank has been
written, and the fading generator clears its records. The roots memory is
not cleared by either reset. Scan shift may change every memory, the roots
included.

6.5 Hold margins
----------------

Hold is met at FF with 6 ps to spare, because a chip top that times the
slice flat reads a block's internal hold 4 to 6 ps worse than the block does
alone. It is repaired in the four steps below. Each margin is what the step
aims above zero hold slack in its own timing view.

==================================== ======== ==================================================
Step                                 Margin   Reason for the margin
==================================== ======== ==================================================
clock tree step and global route     5 ps     A scan hop has about 15 ps of hold at FF before
                                              skew. A larger margin sends every hop to repair,
                                              which then runs out of buffers.
ECO, extracted wires                 15 ps    The ECO routes every data net again, and its view
                                              keeps the old wires of the nets that it changes.
                                              It reads the extraction once with both corners
                                              loaded, so its fast corner reads hold up to 6 ps
                                              better than sign-off (run 21).
ECO, placement estimates             10 ps    Sees the changed nets as they are, on estimates;
                                              as high as the last stage, which buffers only
                                              endpoints with setup slack to spare.
last hold stage                      10 ps    The 6 ps for a top, and 4 ps for routing every
                                              data net again. The stage reads the extraction
                                              for each corner, as sign-off's single-corner
                                              runs do; read once, as up to run 21, its fast
                                              corner read hold up to 6 ps better.
==================================== ======== ==================================================

The last hold stage works on the routed and extracted database. It puts a
``BUFx2_ASAP7_75t_R`` beside each endpoint pin under its margin that has more
than 60 ps of setup slack, keeps the clock wires and routes every other net
again. In run 26 it found 3 endpoints under 10 ps, the worst at +9.26 ps,
and buffered them; after the DRC stage, sign-off read +9.85 ps at FF in
both modes. The project's check ``hold-reserve`` times the final
database at FF in each mode with sign-off's extraction and fails under
6 ps.

7 Memories
==========

The memories are ASAP7 platform macros with typical-only Liberty, so timing
is derated by 10% on them, and every figure that rests on them is an
estimate. The project has its own behavioural model of each macro with the
LEF's pins, since the platform's models OR each write into the old word.

======================== ===================== ======== ==============================================
Use                      Macro                 Count    Organisation
======================== ===================== ======== ==============================================
delay line               fakeram_256x128       2        even and odd vectors, 96 of 128 bits used
biquad state, endpoints  fakeram_256x64        2        even and odd processes, three words each
correlation roots        fakeram_256x64        1        16 words per tap, two complex entries per word
lane coefficients        fakeregfile_64x64     LANES    two banks of 32 words, one coefficient a word
======================== ===================== ======== ==============================================

The 256x64 macros have no write mask, so a word is always written whole. A
root write on the ring carries both entries of one memory word.

8 Floorplan
===========

The outline is a 2:1 rectangle with the long side west to east, sized for
54% starting utilization of standard cells and macros over the core. It was
fixed at RTL freeze from the synthesized netlist at ``TAPS = 8``, whose
6,627.5 um2 of standard cells and 5,852.0 um2 of macros fill 53.8% of the
core. The RTL is frozen from that point, and a change to it needs a reason
from a report, a review or a failing test. The frozen outline is given
below, with a margin of 1.08 um on every side.

======== ============ ============= ============
Outline  Width (um)   Height (um)   Area (um2)
======== ============ ============= ============
Die      217.62       109.89        23,914.3
Core     215.46       107.73        23,211.5
======== ============ ============= ============

The floorplan follows the data flow. The two delay-line macros stand at the
west edge, mirrored so that their pins face east, and the input pins use the
west edge north of them. The roots and fading macros stand side by side in a
north band east of the delay line. The coefficient macros stand two high in
``ceil(LANES/2)`` columns east of the delay line, pins facing east, each
beside the lane stripes that it serves. Lanes are horizontal stripes stacked
north to south. The reduction and the output register sit against the east
edge. The fading generator, the configuration registers, the FIFO and the
ring interface fill the band under the north pins. The correlation unit is
placed south of the fading generator, which feeds it, and east of the lane
registers, since the north band leaves no room for its multiply-accumulate
pipeline. Its paths meet timing there. Every macro keeps the R0 or MY
orientation so that its M4 pins stay on a vertical face.

A placement script places each lane's multiplier-output, accumulator and
output registers in bit-ordered columns, in flow order from west to east, at
the same x in every lane. It gives them FIXED status after the scan swap and
rebuilds the same placement from a fresh netlist.

9 Power, Vt, scan and clock gating
==================================

Signals route on M1 to M7. The power mesh uses M8 and M9 above rails on M1
and M2, joined to them by straps on M6 and M7 at a 10.8 um pitch and on M5
at a 5.4 um pitch, so that every via connects two adjacent layers and every
channel between two macros holds an M5 strap of each net. The static drop limit is 3% of each rail at the sign-off workload
with 3 mW added for each macro. Cells come from LVT (flops and clock
buffers), RVT and SLVT, with SLVT held to 28% of cells.

Clock gates are ICG cells behind ``clock_gate`` on every register group with
an enable. Their test enable is ``scan_en``. The port registers
(``s_axis``, ``m_axis`` and the ring's) are not gated and use load-enable
muxes instead, so their clock arrival stays at the mean.

Scan is full scan in eight chains within 10% of the mean length, inserted
after synthesis. A chain that passes from ring_clk flops to clk flops gets a
lockup latch, and no chain ends on a synchronizer's first stage. The
chains are stitched by location at global placement, one per vertical strip
of the block. Once the clock tree is built, the flops of each chain are
regrouped so that registers of one leaf net follow each other, which leaves
a hop between two leaf nets only where a chain passes from one leaf group to
the next (1,120 hops in run 9, against 5,355 before the regrouping). The
chain's flops, its ends and the lockup latch stay as stitched.
