.. ============================================================================
.. r01_trial_placement.rst : first full-size synthesis and placement
.. ============================================================================

=====================================
Run 1: trial synthesis and placement
=====================================

The full-size RTL at ``TAPS = 8`` was taken through synthesis and global
placement at 941 ps, with scan flops swapped in, eight chains stitched and
the lane registers fixed (``make place``, 8 threads).

Synthesis gave 50,444 cells (46,995 without buffers), 7,710 flops and 105
clock gates, in 12,487 um2 of which 5,852 um2 are macros. ``TAPS = 8`` is
therefore the value nearest 50,000 cells, and it stays. The outline at 54%
starting utilization is 216.59 x 108.27 um of core. The same flow at
``TAPS`` 6 and 10 placed with legal macros and balanced chains.

The first placement missed the clock by 102 ps. The worst paths ran from
the multiplier-output registers to the lane output registers, because the
placement script had put the accumulator columns far from the adder that
feeds them. With the columns reordered to follow the adder (multiplier
output, accumulator, lane output), the lane path improved from -90 ps to
-34 ps. The worst paths are then in other units::

    correlation unit  -63.7 ps  26 stages  root_re[2] -> re_im_low[20]
    lane accumulate   -34.3 ps  27 stages  product_re_sum[1] -> lane_out_re[26]
    fading generator  -29.8 ps  28 stages  position[0] -> g_pair[5].pair_register[10]
    stream output     -14.4 ps  27 stages  reduce_re_carry[2] -> m_axis_tdata[96]

These are logic depth, not wire, and are fixed in the RTL.

A trial clock tree on this placement stopped in hold repair with RSZ-0060
after 11,149 hold buffers. There were 7,726 hold endpoints and about 210 ps
of skew between gated and ungated branches, because the SRAM clock pins
were on their own tree and the tree was built with the stock settings.

================= ============ ============ ==========
Placement         WNS (ps)     TNS (ns)     Area (um2)
================= ============ ============ ==========
first             -102.2       -10.90       13,407
lanes reordered   -63.7        -4.30        13,407
================= ============ ============ ==========

Setup is read at SS with placement parasitics and ideal clocks. Hold,
overflow and DRC were not measured at this stage.
