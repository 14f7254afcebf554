.. ============================================================================
.. interface.rst : hinge_slice ports, ring frames and registers
.. ============================================================================

===========================
Hinge-MCE slice interface
===========================

1 Ports
=======

The slice has two clocks, two resets, a streaming input and output, the
configuration ring and the scan ports. The ports are listed below with the
die edge that carries them.

===================== ===== ===== ========== ====== ===================================================
Port                  Dir   Width Clock      Edge   Use
===================== ===== ===== ========== ====== ===================================================
``clk``               in    1                north  datapath clock, 941 ps
``rst_n``             in    1     async      north  clk-domain reset, active low
``s_axis_tvalid``     in    1     clk        west   vector valid, one per 32 cycles at most, no TREADY
``s_axis_tdata``      in    96    clk        west   stream ``t`` in bits ``[24t+23:24t]``
``m_axis_tvalid``     out   1     clk        east   output valid, one cycle per vector, no TREADY
``m_axis_tdata``      out   128   clk        east   antenna ``r`` in bits ``[32r+31:32r]``
``ring_clk``          in    1                north  ring clock, 5 ns
``ring_rst_n``        in    1     async      north  ring-domain reset, active low
``ring_in_data``      in    16    ring_clk   north  ring word from the previous slice
``ring_in_frame``     in    1     ring_clk   north  high on every word of a frame
``ring_out_data``     out   16    ring_clk   north  ring word to the next slice
``ring_out_frame``    out   1     ring_clk   north  frame flag to the next slice
``scan_en``           in    1                north  scan shift enable, also the clock gates' test enable
``scan_in``           in    8                north  scan chain inputs
``scan_out``          out   8                north  scan chain outputs
===================== ===== ===== ========== ====== ===================================================

Each sample is a complex pair with Q above I. The input sample of stream
``t`` has I in ``s_axis_tdata[24t+11:24t]`` and Q in
``s_axis_tdata[24t+23:24t+12]``. The output of antenna ``r`` has I in
``m_axis_tdata[32r+15:32r]`` and Q in ``m_axis_tdata[32r+31:32r+16]``. All
samples are two's complement.

``s_axis_tvalid`` and ``s_axis_tdata`` are sampled at the rising edge of
``clk``. ``m_axis_tdata`` comes straight from a register, and
``m_axis_tvalid`` from a register through an AND gate with ``rst_n``, so that
it is low while ``rst_n`` is low.
``ring_out_data`` and ``ring_out_frame`` come straight from registers on
``ring_clk``. ``scan_out`` is driven by the scan chains that the flow inserts
and is low in the RTL. ``scan_en`` is low in functional operation.

2 Stream timing
===============

A vector is accepted at a rising edge of ``clk`` where ``s_axis_tvalid`` is
high, the clk-domain reset is not in effect, and no vector was accepted at
the 31 edges before. A valid inside that distance is an overrun and is
dropped. Each accepted vector ``m`` gives exactly one output vector, whose
``m_axis_tvalid`` is sampled high 38 edges after the edge that accepted
``m``. The stream may have gaps of any length.

3 Ring
======

3.1 Forwarding
--------------

The ring is a write-only chain of slices. Each slice registers every word
on ``ring_in_*`` and drives it on ``ring_out_*`` one ring_clk cycle later,
unchanged except that the hop count of a header word is decremented modulo
16. Words outside a frame are forwarded too, with their data bits
unchanged. A slice takes a frame whose header carries a hop count of zero on
arrival, and forwards it like every other frame.

3.2 Frame format
----------------

A frame is a header word followed by one or three data words, with
``ring_in_frame`` high on every word of the frame. Frames are separated by
at least one word with ``ring_in_frame`` low. The header word is laid out as
follows.

========= ============ ===============================================
Bits      Field        Meaning
========= ============ ===============================================
``15:12`` hop          slices to pass before the target; 0 is this slice
``11:0``  address      register address, section 4
========= ============ ===============================================

Data words carry the register value from its least significant bits up:
the first data word holds bits 15:0, the second bits 31:16 and the third
bits 47:32. A root write has three data words and every other write has one.

A frame is checked when the first word with ``ring_in_frame`` low after it is
sampled. The target slice applies the write only if the frame has exactly
the number of data words that its address calls for. A frame with a wrong
length, an unmapped address or a tap number of ``TAPS`` or more is discarded
without effect. Forwarding does not depend on these checks.

The ring delivers at most one write every 3 ring_clk cycles, which is the
shortest frame with its gap. No write can be lost to the FIFO at that rate.

3.3 After reset
---------------

While ``ring_rst_n`` is in effect, ``ring_out_frame`` and ``ring_out_data``
are low. After it, the slice decodes and forwards nothing, and
``ring_out_*`` stay low, until it has sampled ``ring_in_frame`` low, at or after the third ring_clk edge that
samples ``ring_rst_n`` high. A frame cut by the reset is therefore never
taken or passed on, and the slices downstream see at most a shortened frame,
which they discard by its length.

4 Register map
==============

Every register is write-only and lives in the clk domain. The address map
is given in the following table. ``k`` is a tap number below ``TAPS``.

==================== ============= ====== ======== ===========================================
Address              Register      Bits   Words    Reset value
==================== ============= ====== ======== ===========================================
``0x000``            CONTROL       1      1        ``0x0001`` (``hold`` set)
``0x004 + q``        SEED[q]       16     1        quarter ``q`` of ``0x9E3779B97F4A7C15``
``0x010 + 8k + c``   BIQUAD[k][c]  16     1        0
``0x080 + k``        DELAY[k]      9      1        0
``0x100 + 16k + w``  ROOT[k][w]    48     3        not reset (memory)
==================== ============= ====== ======== ===========================================

4.1 CONTROL
-----------

Bit 0 is ``hold``. The other bits are ignored. While ``hold`` is set no
coefficient pass starts.

4.2 SEED
--------

``SEED[q]``, ``q = 0..3``, holds bits ``16q+15:16q`` of the seed. A write is
accepted only while ``hold`` is set and marks the seed pending. The next
pass loads the whole 64-bit seed into the random source, or the reset value
if the seed is zero, and clears the pending mark.

4.3 BIQUAD
----------

``BIQUAD[k][c]`` holds coefficient ``c`` of tap ``k``'s Doppler filter in
Q2.14, in the order ``b0, b1, b2, a1, a2`` for ``c = 0..4``. Addresses with
``c = 5..7`` are unmapped. A write is accepted only while ``hold`` is set.

4.4 DELAY
---------

``DELAY[k]`` holds the delay of tap ``k`` in vectors, 0 to 511, in bits 8:0.
The value is copied at the next pass start and comes into effect, with that
pass's coefficients, at its bank swap.

4.5 ROOT
--------

``ROOT[k][w]`` is word ``w`` of tap ``k``'s roots memory and holds two complex
entries, the first in bits 23:0 and the second in bits 47:24. Each entry has
I in its low 12 bits and Q in its high 12 bits, in Q1.11. Words 0 to 7 hold
the transmit root as column pairs and words 8 to 15 the receive root as row
pairs, as listed below.

=========== ======================= =========================
Word        First entry (23:0)      Second entry (47:24)
=========== ======================= =========================
``2t + h``  ``T[2h][t]``            ``T[2h+1][t]``
``8+2r+h``  ``R[r][2h]``            ``R[r][2h+1]``
=========== ======================= =========================

The write replaces the whole memory word.

5 Where requests meet
=====================

Requests can meet on one register or resource. The outcome in each case is
given below.

======================================== =====================================================================
Case                                     Outcome
======================================== =====================================================================
two writes to one register               the later frame wins; frames are applied in ring order
root write while a pass runs             that pass's coefficients are unspecified; the next pass uses the
                                         new word, so it is in effect from the second boundary after the frame
root write under ``hold`` after the      applied before the first pass after ``hold``; exact
running pass has ended
delay write against a window             no effect on the running windows; copied at the next pass start,
                                         and in effect at that pass's swap
delay write without ``hold``             in effect from the first or the second boundary after its frame
seed or biquad write without ``hold``    discarded
seed written in quarters under ``hold``  loaded whole, once, at the first pass after ``hold`` clears
``hold`` set while a pass runs           the pass ends, steps the biquads if ``j = 15``, and is swapped in
                                         at the next boundary; no pass starts after it
``hold`` cleared                         the first pass starts at the first boundary vector accepted after
                                         the write is applied (within 3 ring_clk plus 8 clk cycles)
write applied at ``E_m`` to ``E_m + 2``  may or may not be seen by a pass starting at boundary vector ``m``
of a boundary vector
frame ending while ``rst_n`` is low      discarded; within 3 ring_clk cycles after ``rst_n`` rises, either
frame during ``ring_rst_n``              not taken and not forwarded, nor the rest of a frame cut by it
write being applied when a reset falls   applied before the reset takes effect, or discarded
overrun on ``s_axis``                    the later vector is dropped; the earlier window is unaffected
======================================== =====================================================================
