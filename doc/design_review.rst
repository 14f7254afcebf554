.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

=====================
Plan review findings
=====================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below is one that the
reviewers could show with a failing case. The fix is in the specification,
and the last column names the test or run that covers it. Bench runs are
named by their ``+test`` argument.

======= ======== =============================================== ================================================ ==================================================
Finding Severity Failing case                                    Fix                                              Covered by
======= ======== =============================================== ================================================ ==================================================
R1      high     The macros do not fit the first floorplan: a    Roots and fading macros in a north band east of  Floorplan and placement at TAPS 6, 8 and 10 with
                 28 um coefficient macro per 17 um lane stripe   the delay line; coefficient macros two high in   legal macros; the placed-design check in CI
                 needs 112 um of column against a 109 um core.   ceil(LANES/2) columns; stripe pitch derived.
R2      high     The 256x64 macros have no write mask, so two    A root write carries both entries of one word    ``roots``: words written back to back during a
                 root entries sharing a word overwrite each      and is one whole-word write.                     pass, with and without ``hold``
                 other.
R3      high     Carry-save products held at 25 bits and         Booth tree and multiplier-output register 30     ``saturation``: the case's operands and the
                 widened apart are off by 2^25, e.g.             bits wide, sign-extension constant to bit 29.    multiplier corners; ``workload`` random operands;
                 (-290, -1741) x (-1344, 1504).                                                                   mutants
R4      high     Configuration lands at arbitrary points: a      ``hold`` stops new passes; delays take effect    ``delays``: a write in each of the 32 window
                 root update across a pass mixes entries, a      only at a bank swap with the pass that copied    cycles; ``roots`` with and without ``hold``;
                 delay change between preload and bypass gives   them; seeds and biquads only under ``hold``,     ``seeds``
                 a third value, a seed written in halves is      loaded whole.
                 used half new.
R5      high     The platform's fakeram models OR each write     The project's own model of each macro, with      Macro model unit test in ``tests/unit``; every
                 into the old word and do not parse in Icarus.   the LEF's pins, behind the wrappers.             bench run; the four-state Icarus run
R6      medium   A synchronous reset never reaches registers     The clock gate's enable is ORed with the         ``resets``, ``reset_sweep``; the four-state Icarus
                 behind a closed clock gate.                     synchronized reset.                              run
R7      medium   A clock gate on a port register moves its       Port registers ungated, with load-enable muxes.  Sign-off clocks check, port skew at SS: 26.7 ps
                 clock arrival away from the mean.                                                                in run 8, 58.7 ps in run 9 (one register behind a
                                                                                                                  far-register buffer, since fed beside its leaf),
                                                                                                                  20.8 ps in run 11, 21.0 ps in runs 13b and 14
R8      low      The fading records are zero after reset, so     The first pass waits for the clear; the start-up ``workload`` crosses into the second segment
                 the first nonzero coefficients come about       is stated and the bench sizes its runs for it.   with both endpoints nonzero
                 1,152 vectors in.
R9      low      A zero xorshift state is a fixed point.         Nonzero reset value; a written zero loads it.    ``seeds``: seed 0
R10     low      An interpolation index taken from the running   The index is the pass count modulo 16 and the    ``workload`` and ``hold``: continuity across a
                 refresh makes G fall back to e0 for one         biquad steps in the pass for position 15.        segment boundary
                 refresh at each segment boundary.
R11     low      Schedule edges without slack, and a lane gate   Every edge given in window cycles; the lane      ``gaps``: random gaps and overruns, latency
                 enabled only for 32 MAC cycles, stall a window  gate covers cycle 1 to the last final visit.     checked constant in every run
                 when the stream has a gap.
======= ======== =============================================== ================================================ ==================================================

2 Second review
===============

A second reading of the plan found five more cases, each of which held for
the plan as written. They are listed below in the same form.

======= ======== =============================================== ================================================ ==================================================
Finding Severity Failing case                                    Fix                                              Covered by
======= ======== =============================================== ================================================ ==================================================
S1      high     A seed copied at every pass start restarts the  Seed writes accepted only under ``hold``; a      ``seeds``: quarters under ``hold``, seed and
                 random source before every stepping pass, so    written seed is loaded once at the next pass     biquad writes without ``hold`` discarded;
                 fading stops; halves can straddle a boundary.   and the source otherwise runs on.                ``hold``: seed loaded once
S2      high     ``hold`` set during a stepping pass leaves the  ``hold`` stops only new passes; a running pass   ``hold``: ``hold`` set during a pass
                 biquads half stepped, or swaps in coefficients  ends, steps and is swapped in; roots are
                 from mixed roots.                               written only after it ends.
S3      medium   ``hold`` across a segment boundary skips the    The interpolation position is the count of       ``hold``: ``hold`` across a segment boundary
                 step, and a position taken from the vector      passes that ran, frozen under ``hold``.
                 count makes G jump back.
S4      medium   Delays written under ``hold`` take effect at    Delays are copied at the pass start and take     ``delays``: delays under ``hold``
                 once, with the old coefficients.                effect at that pass's swap.
S5      medium   A ring reset in mid-frame makes a data word     After ring reset nothing is decoded or           ``resets`` and ``ring``: cut frame neither taken
                 look like a header, which other slices then     forwarded until ``ring_in_frame`` is sampled     nor forwarded, frames of wrong length discarded
                 take as a write.                                low; frames of the wrong length are discarded.
======= ======== =============================================== ================================================ ==================================================

3 Clock tree review
===================

The structured tree of ``clk`` (specification section 6.2.1) was reviewed
against the requirements before its first routed run, by working latency,
port skew, scan hops, the SRAM clock pins and the drop under the tree's
cells through it at each corner. The reviewer found five faults, listed
below. Latency, port skew, scan hops within one gate, SRAM clock pin slew
with the buffer within 3 um, the clock gate enable after the move, the
SLVT share and the ``ring_clk`` tree were worked and held.

======= ======== =============================================== ================================================ ==================================================
Finding Severity Failing case                                    Fix                                              Covered by
======= ======== =============================================== ================================================ ==================================================
T1      medium   The root drives eight level 1 buffers over      None in the tree. A buffer for each half and an  Run 15: slew at every register and SRAM clock pin
                 about 415 um of wire (92 fF), so the far level  H over a grid of regions both cut the root's     at SS, TT and FF, and sign-off's clock pin slew
                 1 inputs see 111 to 130 ps of slew at SS. The   load but raised the mean or the spread at the
                 constraints set no clock path slew limit, so    tree step. Sign-off holds register clock pins to
                 only the clock pins are judged.                 60 ps at TT.
T2      medium   Equal cell counts do not balance wire. The far  Each tree cell is sized toward the mean arrival  Run 26: clk arrival spread at SS, hold at FF in
                 level 1 boxes arrive 37 to 49 ps after the near of all pins at the tree step. The hold repair    both modes, hold buffers per step
                 ones, and a scan hop across two boxes reads     buffers the remaining hops.
                 -19.8 ps of hold at FF.
T3      medium   The SRAM clock pins arrive with their           None. Clocked ahead of the registers by the tree Run 15: SRAM input hold and read setup
                 registers, so every active SRAM input starts at builder, the macros cost thousands of hold       (``release_paths.tcl``)
                 -15 ps of hold at FF against the macros' 50 ps  buffers in the first layouts. The hold repair
                 hold.                                           covers the inputs, as in release 1.1.
T4      low      The DC gates drive like a BUFx8, not a BUFx12,  Specification corrected. Raised gates are always Run 15: tree step log (gate sizes and slews)
                 and their CLK pin is 5.9 fF, so a level 2       ICGx8DC, and the level 2 buffers are BUFx16f.
                 buffer with eight gates reaches 65 ps of slew.
T5      low      Two trunk buffers 60 um apart reach 120 um, so  The specification gives the pin at x = 178.1 um  Run 15: tree step log (trunk length)
                 the plan holds only for a ``clk`` pin within    and the trunk at about 119 um.
                 reach of the root, which it did not state.
======= ======== =============================================== ================================================ ==================================================

Release 1.2 is run 17, a clean ``make signoff`` whose final database is
byte-equal to run 15's, so each covering run above holds for release 1.2.
Release 1.4 (run 26) changes the constraints and the tree step. Its SRAM
clock pins, which T1 covers, read at most 46.5 ps at SS. Its tree, which
T2 covers, spreads 61.7 ps from earliest to latest pin at SS, over release
1.2's 60 ps, which is an open item. Release 1.5 (run 29) keeps that tree
step; routed again, its tree spreads 63.8 ps at SS and its SRAM clock pins
read at most 46.4 ps.
