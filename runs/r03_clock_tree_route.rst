.. ============================================================================
.. r03_clock_tree_route.rst : clock tree and global route
.. ============================================================================

=======================================
Run 3: clock tree and global route
=======================================

The first clock tree, built with the stock settings on the run 1
placement, stopped in hold repair at the 11,149-buffer cap (RSZ-0060) with
7,726 hold endpoints left. Two causes were read from the tree and the
paths.

* The tree builder put the 105 clock gates on the macro tree and balanced
  their inputs against the ungated registers, so gated registers arrived
  90 ps late on average and one branch 150 ps early. Branch means spread
  from 318 to 409 ps at SS.
* A scan hop goes straight from QN to SI and has only about 15 ps of hold
  slack at FF before skew, so the stock 20 ps hold margin sent nearly every
  one of the 7,700 hops to repair::

      margin  0 ps: SI 1,782  D 230
      margin 10 ps: SI 2,938  D 866
      margin 20 ps: SI 5,826  D 1,154

The fixes went into the clock scripts. The 13 SRAM clock pins come off the
tree before CTS, and each gets a BUFx12 beside a leaf buffer of the ungated
register tree, fed from that leaf's input net. Hanging them straight on a
leaf put 103 fF on it and 145 ps of slew on its registers' clock pins. Each
branch is then balanced at SS with BUFx2 delay chains to the latest branch
(228 buffers, spread 398 to 424 ps). Clock wires are estimated on M5 and
routed on M4 to M7, the tree uses LVT BUFx12, and the hold margin is 5 ps,
since hold is repaired again at global route with routed parasitics.

On the RTL of run 2 (commit 7b6261e) the flow then gave the figures below.

====================== ========== ========== ========= ========== ==========
Stage                  Setup WNS  TNS (ns)   Hold WNS  Overflow   Area um2
====================== ========== ========== ========= ========== ==========
clock tree + repair    +18.9      0          -8.2      -          13,048
global route + repair  met        0          repaired  0          13,396
====================== ========== ========== ========= ========== ==========

Setup is at SS and hold over SS and FF, in ps, as the flow's repair reports
them with estimated parasitics. Hold repair needed 4,097 buffers after the
tree and 361 at global route. Global route used 16.9% of the resources,
with M2 the highest at 34.5%, and 368,671 um of wire. The port registers sat
within -6.4 to +12.6 ps of the mean arrival at SS and within +11.8 ps at FF
in a probe with placement parasitics, against sign-off's 30 ps.

Still open from this run: one 70 um level of the ungated register tree
gives 115 ps of slew at its leaf buffers' inputs at SS (register clock pins
stay under 68 ps), and the clock latency is about 413 ps at SS because the
branches are balanced to the latest one. Detailed routing went from 7,113 violations
after the first pass to 620 after the second and 8 after the fourth, and
ended with no router violation after 91 minutes at 6 threads, with
288,625 um of wire and 492,251 vias. The routed database was still being
written when this record was made, so post-route timing, fill, GDS and
sign-off were not reached in this run.
