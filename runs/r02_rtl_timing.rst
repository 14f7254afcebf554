.. ============================================================================
.. r02_rtl_timing.rst : placed timing closed by RTL changes
.. ============================================================================

======================================
Run 2: placed timing closed in the RTL
======================================

Run 1 missed the clock by 63.7 ps at global placement. Every failing path
ended in a wide adder: the correlation unit's 12x27 partial products and
complex sum, the lane accumulate, the biquad sums, the fading interpolation
and the output rounding. After synthesis these adders were near-ripple
chains of 25 or more majority and AND-OR cells. ABC maps with the full
941 ps as its target and trades speed for area wherever its own delay model
shows slack, so a plain ``+``, or a prefix adder written out, was rebuilt
the same way and missed once placed.

The fix was made in the RTL and costs no cycle of latency.

* Each critical adder is a hand-written Kogge-Stone adder whose prefix nodes
  are kept from restructuring: the lane accumulate (30 bits), the
  correlation accumulator (42 bits), the biquad accumulator and state sums
  (33 bits) and the output rounding.
* The correlation MAC Booth-recodes the root in its operand stage and holds
  the four partial products, then the complex sum, in carry-save form.
* The biquad coefficients are Booth-recoded before their registers and the
  products held in carry-save rows.
* The fading interpolation gains a register stage. The burst grows from 10
  to 11 cycles, and the hand-over to the correlation unit keeps its edge.

The worst endpoint of each area moved as follows, at SS with placement
parasitics and ideal clocks.

===================================== ========== ==========
Endpoint                              Run 1 (ps) Run 2 (ps)
===================================== ========== ==========
correlation partial products          -63.7      +252.5
correlation complex sum               -62.3      +473.3
correlation accumulator               -26.6      +270.9
lane output register                  -34.3      +354.7
fading pair register                  -29.8      +681.6
biquad feed products                  -20.6      +213.2
output register ``m_axis_tdata``      -14.4      +230.3
===================================== ========== ==========

The design now places with WNS +79.5 ps and TNS 0. The worst paths left are
the coefficient rounding into ``coef_write_data`` and the SRAM read into the
interpolation. Synthesis gives 49,696 cells, so ``TAPS = 8`` stays nearest
50,000. The bench, the unit tests, coverage and the mutants pass, with the
same survivors as before.

Hold, the clock tree and the fast corner were not run on this RTL here.
