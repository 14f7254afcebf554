.. ============================================================================
.. verification.rst : test plan, runs and known gaps
.. ============================================================================

=========================
Hinge-MCE verification
=========================

1 Approach
==========

The reference model is a Python program that follows the specification step
by step. The case generator drives it with each run's configuration writes,
vectors and resets, and writes the stimulus and expected output vectors as
hex files under ``tests/cases/bench``. The self-checking testbench
``hinge_slice_tb`` plays them into the slice under Verilator and compares
every output vector, the latency of every vector and the ring's forwarding.
The model and the bench were written from the specification alone.

Sign-off runs the bench on the RTL, measures its line and branch coverage
and draws mutants. Unit tests cover the macro models, the lane multiplier,
the ring path and the coefficient path. A short four-state Icarus run checks
that no control output is unknown after reset, and fails when reset is held
off.

2 Bench runs
============

The twelve runs of the bench are listed below with the plan review findings
that they cover.

=============== ================================================================ ==============
Run             Content                                                          Findings
=============== ================================================================ ==============
workload        2,240 vectors at full rate, into the second fading segment       R3, R8, R10
                with both endpoints nonzero, delays 0 and 511; prints
                ``vector_cycles`` and gives the activity for power
resets          ``ring_rst_n`` alone in mid-frame, ``rst_n`` alone in            R6, S5
                mid-traffic, the first accepting edge after each reset
reset_sweep     from a random start, both resets at 8 ring_clk cycles, alone     R6
                and together, at 42 offsets across a ring-to-clk transfer
delays          a delay write landing in each of the 32 window cycles, 0 to 5,   R4, S4
                0 to 511 and 0 to 1 at swaps, delays under ``hold``
roots           34 root frames back to back during a pass without ``hold``,      R2, R4
                129 whole-word writes under ``hold``
seeds           seed 0, seed and biquad writes without ``hold``, seed in         R9, S1
                quarters
gaps            random gaps up to 2,600 cycles, overruns, valid held high        R11
saturation      the R3 operands, all four corner coefficients against corner     R3
                samples, output and endpoint saturation
hold            ``hold`` during a pass and across a segment boundary, writes     R10, S1 to S3
                under ``hold``, seed loaded once
ring            wrong lengths, unmapped addresses, taps beyond ``TAPS``, hops    S5
                1 to 15, frames during reset, cut frames
biquad_limit    4,288 vectors at full rate with unstable filters on taps 0 to    -
                3, whose third step takes ``s1`` past both limits of ``sat32``
reset_valid     ``rst_n`` falling in each of the three clk cycles before an      -
                output's edge and in the one after it, at four phases each;
                no output at or after the first edge that samples it low
=============== ================================================================ ==============

Every run prints ``FIGURE latency_cycles`` and checks it on every output.
On the RTL of release 1.2, whose ``m_axis_tvalid`` took ``rst_n`` only
through its synchronizer, ``reset_valid`` fails with 9 errors (8 outputs
with no vector outstanding, and 1,321 outputs seen against 1,352); on the
present RTL it passes.
The runs take about 5 s together after a 7 s build.

2.1 Biquad state limit
----------------------

The limit of ``s1`` cannot be reached before the third biquad step. With
``|x| <= 8,190``, coefficients from -32,768 to 32,767 and ``|y| <= 32,768``,
every product ``b x`` is at most 268,369,920 in magnitude. From the zero
state after reset, the first step gives ``|y| <= 16,380``, so ``s1`` and
``s2`` stay within 268,369,920 + 32,768 x 16,380 = 805,109,760. The second
step then gives ``|s1| <= 268,369,920 + 2^30 + 805,109,760 = 2,147,221,504``,
below ``2^31 = 2,147,483,648``. ``s2`` reaches 1,342,111,744 in that step,
so the third step is the first that can pass the limit.

A filter strictly inside the stability triangle (``|a2| < 1``,
``|a1| < 1 + a2``) never reaches it. There ``|a1| + |a2|`` is at most
49,150 in Q2.14, so ``|s1| <= 2 x 268,369,920 + 32,768 x 49,150 =
2,147,287,040``. The BIQUAD registers accept every 16-bit value, so a filter
on or outside the triangle is a legal configuration. The run
``biquad_limit`` writes ``b0 = b1 = b2 = 32,767`` and ``a1 = a2 = -32,768``
to taps 0 to 3 and wideband filters to the others, with a seed under which
the third step (pass 47, vector 3,008) takes 3 states above ``2^31 - 1``
and 6 below ``-2^31``, and the fourth takes 33.

The saturated ``s1`` first changes the endpoint of the fourth step (pass
63). Pass 65 interpolates toward it, and its swap at vector 4,224 brings it
to the ports, so the run streams 4,288 vectors. The generator checks the
model's fading records against a replay of the four steps and checks that
a model whose ``s1`` wraps at 32 bits gives the same outputs up to vector
4,223 and different ones after. An RTL copy with the saturation removed
passes every other run and fails ``biquad_limit`` from output 4,224 on.

Sign-off's bench and coverage checks on this RTL (``--only
lock,design,bench,coverage``) pass all twelve runs and reach 591 of 591
lines and 199 of 199 branches. The saturating arm of ``state_one_saturated``
in ``fading_gen`` is taken in ``biquad_limit`` alone.

3 Mutants
=========

Sign-off's mutant check in the release runs (run 11's, run 13b's, run
14's, run 17's, run 23's, run 26's and run 29's databases, sign-off 1.6d,
the same draw in all seven) catches 27 of 30 mutants
over all modules and 15 of 20 in control logic. One control mutant (92) was set aside and drawn again, by sign-off's rule
for mutants that change only a RAM's idle pins, unused reads, the order of
words or scan mode. That draw leaves eight survivors: 4, 8 and
14 over all modules, 95, 98, 99, 106 and 109 in control logic. Earlier draws
also left the third ring data word, which this draw does not hold. Each
survivor was traced through the RTL with probes on internal signals over
all runs. None changes behaviour that the specification defines at the
ports, for the reasons below. No test can catch them, so they are listed
here instead.

=========================================== ==================================================================
Survivor                                    Reason it changes no port behaviour
=========================================== ==================================================================
``delay_line`` extra preload when the even  The extra load falls after the register's last use in the window,
tap's delay is 0                            and the delay-0 bypass reloads it before the next use.
``config_regs`` apply ignores               A second write can wait at the FIFO output only if writes arrive
``read_ready``; ``config_fifo`` output      faster than one per 14 clk cycles, and the ring delivers one per
register reloads every cycle                15 or more at the specified clocks. At a 1.1 ns clk they would show.
inverted clock of one fading pair           The register captures the same value half a cycle early, and the
register's gate                             matrix is never read while a burst writes it.
third ring data word loads on every word    (earlier draws) Only root writes use bits 47:32, and an accepted root frame has
                                            exactly three data words, so the last word is the same.
``product_final`` resets to 1               The one extra load of the lane output register after reset is
                                            overwritten by the first window's final visits before use.
``fading_busy`` inverted or stuck at 0      The correlation unit always ends at least 47 cycles after the
                                            fading generator, and the pass end has 1,000 cycles of slack.
``window_cycle`` resets to 4                It is read only with ``window_open``, and the first window and the
                                            first-visit clear overwrite what it selects.
=========================================== ==================================================================

Note that the control share (15 of 20, against a bar of 14) sits one
mutant above its bar, so an RTL change that moves the draw can fail it.

4 Not covered
=============

The following is not shown by any test.

* Fill masking in ``delay_line`` (the ``history_full`` flag, ``slot_empty``
  and the zero load of the tap data register for a vector before vector 0)
  cannot be seen at the ports, because the coefficients stay zero for 1,152
  vectors after ``rst_n`` and the longest delay is 511 vectors
  (specification, section 4.4). No legal sequence exposes it. The model has
  it, and no test can check the RTL against it. Coverage reaches its lines,
  since the logic runs in every run.

Gate-level simulation of the final netlist, equivalence and crossings are
sign-off's own checks, and the scan shift simulation through all eight
chains is one of the project's checks on the final database. All four
passed on the final databases of runs 7, 8, 9, 11, 13b and 14 (see the
run records).

The slice is hardened flat as one level, with no hardened block inside it,
so there is no hierarchy to time flat. Sign-off times the one level on its
own extracted layout, and no flat-timing script of the project applies.
