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

The ten runs of the bench are listed below with the plan review findings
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
=============== ================================================================ ==============

Every run prints ``FIGURE latency_cycles`` and checks it on every output.
The runs take about 4 s together after a 7 s build.

3 Mutants
=========

Sign-off's mutant check on the RTL of this release catches 27 of 30 mutants
over all modules and 14 of 20 in control logic. Each of the nine survivors
was traced through the RTL with probes on internal signals over all runs.
None changes behaviour that the specification defines at the ports, for the
reasons below. No test can catch them, so they are listed here instead.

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
third ring data word loads on every word    Only root writes use bits 47:32, and an accepted root frame has
                                            exactly three data words, so the last word is the same.
``product_final`` resets to 1               The one extra load of the lane output register after reset is
                                            overwritten by the first window's final visits before use.
``fading_busy`` inverted or stuck at 0      The correlation unit always ends at least 47 cycles after the
                                            fading generator, and the pass end has 1,000 cycles of slack.
``window_cycle`` resets to 4                It is read only with ``window_open``, and the first window and the
                                            first-visit clear overwrite what it selects.
=========================================== ==================================================================

Note that the control share (14 of 20) sits exactly on its bar, so an RTL
change that moves the draw can fail it.

4 Not covered
=============

The following is not shown by any test.

* Fill masking cannot be seen at the ports, because the coefficients stay
  zero for 1,152 vectors after ``rst_n`` and the longest delay is 511
  vectors. The model has it, and no kept test checks the RTL against it.
* The biquad state saturation (``sat32`` of ``s1``) needs a third biquad
  step, beyond every run. Coverage lists it as the one line and branch not
  reached.
* Gate-level simulation, the scan shift simulation and sign-off's
  equivalence and crossing checks need the final netlist and are not part of
  this release's results.
