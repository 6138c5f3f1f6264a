Pembroke-DSC interface specification
====================================

Pembroke-DSC classifies die-to-die differences for one sensor tap. Each frame is sent twice on the
pixel stream. On pass 1 the block builds a joint histogram of reference against test gray level. In
the turnaround that follows it splits the reference levels into up to eight segments and derives a
lower and an upper residual threshold for each. On pass 2 every pixel pair leaves on the east edge
with its segment, a defect flag and an 8-bit excess, a fixed number of cycles after it entered.
Configuration packets share the pixel stream, and their responses leave on their own east-edge
stream.

This document gives what is seen at the ports and registers. It is the reference for the testbench
and the Python model. Times are in cycles of ``clk`` (12.82 ns). Edge *W* is the rising edge at
which a beat is sampled into the west port registers.

Ports
-----

West edge:

=================  =====  ============================================================
Port               Width  Function
=================  =====  ============================================================
``clk``            1      functional clock, 78 MHz
``scan_clk``       1      scan shift clock, 25 MHz, never running together with ``clk``
``scan_en``        1      scan shift enable, also selects ``scan_clk`` at the clock mux
``rst_n``          1      synchronous reset, active low
``scan_in``        8      scan chain inputs
``px_in_valid``    1      beat valid; there is no back-pressure
``px_in_pass``     2      01 pass 1, 10 pass 2, 00 packet beat, 11 reserved
``px_in_sof``      1      first beat of a pass or of a packet
``px_in_eof``      1      last beat of a pass or of a packet
``px_in_ref0``     8      lane 0 reference pixel
``px_in_test0``    8      lane 0 test pixel
``px_in_ref1``     8      lane 1 reference pixel
``px_in_test1``    8      lane 1 test pixel
=================  =====  ============================================================

A packet beat carries the 32-bit word {``px_in_ref0``, ``px_in_test0``, ``px_in_ref1``,
``px_in_test1``}, with ``px_in_ref0`` in bits 31 to 24. A beat with ``px_in_pass`` = 11 is ignored.
Inputs other than ``scan_en`` are registered at the pin, so they have a full cycle less the input
delay.

East edge:

==========================  =====  ======================================================
Port                        Width  Function
==========================  =====  ======================================================
``px_out_valid``            1      pass-2 result beat
``px_out_sof``              1      copy of the beat's ``px_in_sof``
``px_out_eof``              1      copy of the beat's ``px_in_eof``
``px_out_ref0/1``           8      reference pixels as received
``px_out_test0/1``          8      test pixels as received
``px_out_seg0/1``           3      segment of each pair
``px_out_flag0/1``          1      defect flag of each pair
``px_out_excess0/1``        8      distance beyond the violated threshold, saturated at 255
``rsp_valid``               1      response beat
``rsp_sof``, ``rsp_eof``    1      first and last beat of a response
``rsp_data``                32     response word
``scan_out``                8      scan chain outputs
==========================  =====  ======================================================

Every east output is driven by a port register. When ``px_out_valid`` is low the other ``px_out``
outputs hold their last values, and likewise for ``rsp_*``. Reset clears ``px_out_sof``,
``px_out_eof``, ``rsp_sof`` and ``rsp_eof``; the other outputs hold. Outside shift mode
``scan_out`` carries the last flop of each chain, which is of no use to the system.

Reset
-----

``rst_n`` is sampled by a port register and distributed through one more registered stage, so the
logic is in reset from the second edge after the first edge that samples ``rst_n`` low, until the
second edge after the first edge that samples it high. Let *R* be the first edge that samples
``rst_n`` high.

- The minimum reset is 4 cycles: ``rst_n`` sampled low at 4 consecutive edges. A shorter pulse may
  leave the block partly reset.
- Every control register is reset. The histogram memories, pipelines and datapath registers are not,
  and every valid bit that guards them is.
- Beats sampled at *R* and *R* + 1 are still in reset. They are ignored and not counted.
- After reset the banks clear all 512 words (the initial clear). A pass-1 beat sampled at *R* + 2 up
  to *R* + 529 is dropped and counted (``DROP_COUNT``, ``STATUS.PASS1_DROPPED``). A pass-1 beat
  sampled at *R* + 530 or later is handled normally. The clear window is therefore 528 cycles.
- Packets and pass-2 beats are handled normally from *R* + 2. Pass-2 beats are unclassified until a
  turnaround completes (see below).
- Registers return to their reset values, the active and the pending threshold sets are empty, and
  the counters read 0.

A reset in the middle of any traffic (a pass, a turnaround, a packet or a response) ends it. The
registers are reset from the second edge after the first edge that samples ``rst_n`` low, so a
response partly sent is cut off there and ``px_out_valid`` and ``rsp_valid`` are low from that edge
until after *R*. Beats in flight on the pass-2 path at that edge are lost.

Shift mode
----------

While ``scan_en`` is high, ``scan_clk`` clocks every register in place of ``clk``, every clock gate is
open, and both ports of every memory are disabled. In the layout the registers then form the eight
scan chains from ``scan_in`` to ``scan_out``. Every east output, ``px_out_valid`` and ``rsp_valid``
included, carries scan chain data in shift mode and must be ignored until the reset that follows.
The block's state after shift is undefined: a reset of at least the minimum length must follow
before functional use. ``clk`` must be stopped while ``scan_en`` is high, and ``scan_clk`` while it
is low.

Normal operation
----------------

A frame is pass 1, the turnaround, then pass 2.

Pass 1 (``px_in_pass`` = 01). The ``sof`` beat opens the pass and the ``eof`` beat closes it; one beat
may carry both. Every beat from ``sof`` to ``eof`` adds one count to each lane's histogram copy at bin
{reference level, test level}, where level = pixel[7:2]. Lane 0 updates copy 0 and lane 1 copy 1;
the copies are merged in the turnaround. A count saturates at 65,535. A lane whose ``MODE`` enable,
as copied at the pass's ``sof``, is 0 adds nothing. The block accepts 2 pairs in every cycle.

Turnaround. It begins with the pass-1 ``eof`` beat and takes at most 4,000 cycles (see
`Turnaround`_). Its result is a threshold set: the segment boundaries, and the lower and upper
threshold of each segment. The histogram is cleared by the turnaround itself, so the next pass 1
starts from zero.

Pass 2 (``px_in_pass`` = 10). Every pass-2 beat leaves on the east edge after exactly 5 cycles: a
beat sampled at *W* is loaded into the east port registers at *W* + 5, whatever else happens. Beats
are never dropped, stalled or reordered, and ``sof`` and ``eof`` are copied. The pass is classified
when its ``sof`` beat sees a pending set, at the edges given in `Turnaround`_. That set then becomes
active and is used for every beat up to and including the ``eof`` beat. An unclassified beat leaves
with segment 0, flag 0 and excess 0.

Classification of one pair, with r = test - ref in pixels (-255 to 255) and level = ref[7:2]:

- segment s = the number of boundaries B[1..7] that are at most level (unused boundaries are 64);
- flag = 1 if r < lower[s] or r > upper[s];
- excess = lower[s] - r if r < lower[s], r - upper[s] if r > upper[s], else 0; saturated at 255.

Order rule for upstream. Pass 2 of frame *n* must begin (its ``sof``) after the turnaround of
frame *n* completes and before pass 1 of frame *n* + 1 ends. Pass 1 of frame *n* + 1 may otherwise
overlap pass 2 of frame *n* beat by beat. If the rule is broken, pass 2 of frame *n* either leaves
unclassified (too early, ``STATUS.PASS2_UNCLASSIFIED``) or is classified with the set of frame
*n* + 1 (too late, not detected).

Out-of-order beats
------------------

Each case below is counted where the table says. ``DROP_COUNT`` counts dropped pass-1 beats.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Case
     - Outcome
   * - pass-1 beat during the initial clear
     - dropped; ``DROP_COUNT``, ``STATUS.PASS1_DROPPED``
   * - pass-1 beat during a turnaround (its edges are given in `Turnaround`_)
     - dropped; ``DROP_COUNT``, ``STATUS.PASS1_DROPPED``
   * - pass-1 beat without an open pass (no ``sof``)
     - dropped; ``DROP_COUNT``, ``STATUS.PASS1_ORPHAN``
   * - pass-1 ``sof`` inside an open pass 1
     - the pass goes on counting into the same histogram and the frame is marked invalid;
       ``STATUS.PASS1_RESTART``. ``MODE`` is not copied again. Its turnaround runs and clears the
       histogram, but when it completes its set is not made pending and any pending set is
       discarded, so its pass 2 leaves unclassified
   * - pass-2 ``sof`` with no pending set (turnaround not complete, frame invalid, or set already
       used by an earlier pass 2)
     - the whole pass, to its ``eof``, is unclassified even if a turnaround completes meanwhile;
       ``STATUS.PASS2_UNCLASSIFIED``
   * - pass-2 beat outside a pass (no ``sof`` yet, or after the ``eof``)
     - passes through unclassified; not counted
   * - pass-2 ``sof`` inside an open pass 2
     - starts a new pass: the pending rule is applied again
   * - packet beat or pass-2 beat inside pass 1
     - handled normally; pass 1 stays open

A pass-1 beat in the initial clear or a turnaround takes that row alone, and a ``sof`` among them
opens no pass.

A pass-1 beat is dropped whole: neither lane counts it, and ``FULL_SCALE_COUNT`` ignores it. A beat
is defined by ``px_in_valid`` alone; the other inputs are of no concern while it is low.

An event takes effect at the edge that samples the beat causing it. Outcomes that depend on the
order of two events closer than 8 cycles apart (a register write and the ``sof`` or ``eof`` that copies
it, or a read and the event it reports) are not specified further.

Histogram hazards
-----------------

Every update is a read-modify-write of one bin, and every lane does one per cycle. Two updates of
the same bin in consecutive cycles, or in cycles two apart, both count. So do updates of the two
halves of one memory word in such cycles. Both lanes may hit the same bin in one cycle, because
they update different copies. None of this is visible at the ports except through the counts, so
the testbench checks it through the thresholds and flags, which depend on every count.

Turnaround
----------

The turnaround runs these steps in order. Cycle counts are for ``SWEEP_WIDTH`` = 8, with the
figures for 4 in brackets.

1. Drain: 16 cycles for updates still in the pipelines.
2. Sweep A: read every word of both copies, add them (a merged count has 17 bits) and build the
   reference-level marginal M[0..63] (23 bits each). Segmentation starts 539 cycles after the
   ``eof`` (1,051).
3. Segmentation, described below. Level 1 takes the occupied range from the marginal as sweep A
   writes it, and later levels from the last scan of the level before. An iteration at level *L*
   takes at most 20 + 20 x 2^(L-1) cycles: a scan of the marginal at four entries a cycle with its
   pipeline, and two 10-cycle divides for each of its splits. With a setup cycle per level and one
   per candidate, segmentation takes at most 200 cycles per iteration of the limit.
4. Sweep B: read every word again and clear it. For each segment accumulate N (the count, 30
   bits), S1 (the sum of count x d, 36 bits signed) and S2 (the sum of count x d^2, 41 bits), where
   d = test level - reference level. 524 cycles (1,036).
5. Thresholds: 50 cycles per segment (2 for a segment with N = 0), at most 401.

The worst case is 1,474 + 200 x I cycles at width 8 and 2,498 + 200 x I at width 4, where I is the
iteration limit after its clamp: 3,674 cycles at width 8 (I = 11) and 3,698 at width 4 (I = 6),
within the 4,000 cycles allowed. The 100 MHz grade has the same pipeline and the same clamp, so its
derived worst case is also 3,674 cycles at width 8, 36.7 us at 10.0 ns against 47.1 us at 12.82 ns.

Data falls well short of this bound, which takes every split of every level through the whole
limit and lets each iteration scan all 16 rows of the marginal. A split runs to the limit only if
its threshold moves at every iteration, always in the same direction, so a level-1 split that runs
11 iterations ends well away from the middle and leaves one half too narrow for a long split. The
ranges of level 3 are narrower still, and the first range of levels 2 and 3 spans fewer than 16
rows. The longest turnarounds found come from a seeded search of the reference model over
marginals and segmentation settings, and the RTL measures exactly the same lengths on those frames
(the second frame of bench run ``worstcase``):

==============================  ==============  ==============
Figure                          Width 8         Width 4
==============================  ==============  ==============
derived bound                   3,674           3,698
longest found and measured      3,044           3,532
split iterations                51 of 77        37 of 42
segmentation cycles             1,580 of 2,210  1,044 of 1,210
==============================  ==============  ==============

In level order, the seven splits of the width-8 frame run 11, 11, 7, 11, 5, 5 and 1 iterations,
and those of the width-4 frame 6, 6, 6, 6, 5, 2 and 6. The search is not exhaustive, so a longer
frame may exist, but none can exceed the bound.

The turnaround is complete at the edge *C* at which its set becomes pending, or, for an invalid
frame, the pending set is discarded. ``TURNAROUND`` then holds *C* - *W*, where *W* sampled the
pass-1 ``eof`` beat. A pass-2 ``sof`` sampled at *C* - 1 or later sees the completion. A pass-1 beat
sampled up to *C* is dropped, and one sampled at *C* + 1 or later is taken. ``FRAME_COUNT``
increments at the same edge, for valid and invalid frames alike.

Segmentation
~~~~~~~~~~~~

Segmentation splits the reference levels 0 to 63 into ranges by iterative thresholding of the
marginal, in up to three levels of splitting. It uses the copies of ``MAX_SEGMENTS``,
``MAX_ITERATIONS`` and ``MIN_COUNT`` made at the pass-1 ``eof``.

- Level 1 has one candidate range, 0 to 63. Level *L* + 1 has as candidates the two halves of
  every split accepted at level *L*. A range that did not split is final.
- The splits of one level run side by side. For a candidate range [lo, hi], let lmin and lmax be
  its lowest and highest levels with M > 0. If there are none, or lmin = lmax, the range does not
  split.
- The first trial threshold is T = floor((lmin + lmax) / 2). Below means levels lo to T, above
  means T + 1 to hi.
- One iteration computes n_lo and n_hi (the sums of M below and above) and s_lo and s_hi (the sums
  of level x M), then q_lo = floor(4 s_lo / n_lo) and q_hi = floor(4 s_hi / n_hi), which are the
  side means in quarter levels (8 bits). If a side is empty its q is 0 and the split ends without
  splitting. The new threshold is T' = floor((q_lo + q_hi) / 8), clamped to [lo, hi - 1].
- The split ends when T' = T (converged), or when it has done ``MAX_ITERATIONS`` iterations (after
  clamping). Its final threshold is the last T that an iteration measured, and n_lo and n_hi are
  that iteration's counts.
- The split is accepted when n_lo and n_hi are both at least ``MIN_COUNT`` (0 counts as 1). The range
  then becomes [lo, T] and [T + 1, hi].
- Accepted splits are taken in level order and, within a level, from low to high levels, while the
  number of segments is below ``MAX_SEGMENTS``. A split beyond that is not taken, and its range is
  final.

Segments are numbered from 0 upwards in level order. Boundary B[i] (i = 1 to 7) is the lowest level
of segment i, or 64 where there are fewer segments. With a lone segment all boundaries are 64.

Because lmin <= T < lmax at the start, and T' stays between the two side means, neither side is ever
empty in practice. The iteration moves the threshold in one direction only, so a split that reaches
the limit is one that has not converged within it, not one that oscillates. The checks for an empty side and the clamp keep the ranges ordered and disjoint
for any data.

Thresholds
~~~~~~~~~~

For each segment with N > 0, in fixed point:

- mean m = floor(16 S1 / N), in sixteenths of a level, signed;
- mean square e = floor(256 S2 / N), in 1/256 of a level squared;
- variance v = max(0, e - m^2), in 1/256;
- sigma s = floor(sqrt(v)), in sixteenths;
- with k from the ``K`` register (unsigned, 4 integer and 4 fraction bits): ks = k x s, in 1/256;
- lower = floor((16 m - ks) / 64) - 3 and upper = ceil((16 m + ks) / 64) + 3, in pixels;
- both are clamped to [-256, 255].

The terms follow from one level being 4 pixels: a level residual d stands for pixel residuals from
4d - 3 to 4d + 3, so a flat segment with sigma 0 flags nothing that quantization alone explains. A
segment with N = 0 (only possible when the whole histogram is empty) gets lower = -256,
upper = 255, mean 0 and sigma 0, and its thresholds never flag.

Example: a segment whose residuals are all d = 1 with N = 1,000 has m = 16, v = 0, s = 0, lower =
floor(256 / 64) - 3 = 1 and upper = ceil(256 / 64) + 3 = 7. A pair with r = 9 is flagged with excess
2.

Registers
---------

Registers are 32 bits wide and are reached by packet. Unused bits read 0 and ignore writes.

=====  ====================  ====  ============  ===============================================
Index  Name                  Type  Reset         Contents
=====  ====================  ====  ============  ===============================================
0x00   ``ID``                RO    0x44534301    block identifier
0x01   ``MODE``              RW    0x00000003    bit 0 lane 0 enable, bit 1 lane 1 enable,
                                                 bit 2 spare (held, no function; reserved for
                                                 the full-scale skip)
0x02   ``K``                 RW    0x00000030    bits 7:0 threshold factor k, 4.4 unsigned
0x03   ``SEG_CTRL``          RW    0x00000608    bits 3:0 ``MAX_SEGMENTS`` (0 means 1, above 8
                                                 means 8), bits 11:8 ``MAX_ITERATIONS`` (0 means 1,
                                                 clamped to 11 at width 8 and 6 at width 4),
                                                 read back as written; the clamps act on the
                                                 copy made at ``eof``
0x04   ``MIN_COUNT``         RW    0x00000010    bits 29:0 minimum count on each side of a split
0x05   ``STATUS``            RC    0             sticky event bits, cleared by a read (see below)
0x06   ``FRAME_COUNT``       RO    0             bits 15:0 completed turnarounds, saturating
0x07   ``DROP_COUNT``        RO    0             bits 15:0 dropped pass-1 beats, saturating
0x08   ``PACKET_DROPS``      RO    0             bits 15:0 discarded packets, saturating
0x09   ``TURNAROUND``        RO    0             bits 11:0 length of the last turnaround
0x0A   ``FULL_SCALE_COUNT``  RO    0             bits 23:0 pairs of the last accepted pass 1 with a
                                                 reference or test level of 63, saturating
0x0B   ``STATE``             RO    see text      bit 0 initial clear running, bit 1 turnaround
                                                 running, bit 2 a set is pending, bit 3 a set is
                                                 active, bit 4 pass 1 open, bit 5 pass 2 open
                                                 and classified
0x0C   ``SEG_COUNT``         RO    0             bits 3:0 segments of the latest set
0x10+  ``BOUNDARY[i]``       RO    64            0x10 to 0x17: bits 6:0 boundary B[i] of the
                                                 latest set; B[0] always reads 0
0x20+  ``LOWER[s]``          RO    -256          0x20 to 0x27: lower threshold of segment s of
                                                 the latest set, sign-extended to 32 bits
0x28+  ``UPPER[s]``          RO    255           0x28 to 0x2F: upper threshold, sign-extended
0x30+  ``MEAN[s]``           RO    0             0x30 to 0x37: m of segment s, sign-extended
0x38+  ``SIGMA[s]``          RO    0             0x38 to 0x3F: s of segment s (bits 9:0)
=====  ====================  ====  ============  ===============================================

The latest set is the set of the last completed turnaround of a valid frame, whether or not a pass 2
has made it active yet. Before the first one the set reads as its reset values, and so do segments
at or above ``SEG_COUNT`` (boundary 64, lower -256, upper 255, mean 0, sigma 0). ``STATE`` bit 3 stays
set from the first activation until reset. ``FULL_SCALE_COUNT`` counts the pairs of both lanes,
whatever the lane enables, and is loaded at each accepted pass-1 ``eof``, restarted frames included.

``STATUS`` bits (each set by the event, held until a read of ``STATUS`` clears it):

===  ========================  ============================================================
Bit  Name                      Set by
===  ========================  ============================================================
0    ``PASS1_DROPPED``         a pass-1 beat dropped in the initial clear or a turnaround
1    ``PASS2_UNCLASSIFIED``    a pass-2 ``sof`` with no pending set
2    ``PASS1_RESTART``         a pass-1 ``sof`` inside an open pass 1
3    ``PACKET_DROPPED``        a discarded packet (see `Packets`_)
4    ``SATURATED``             reserved for the saturation flag; reads 0
5    ``PASS1_ORPHAN``          a pass-1 beat without an open pass
===  ========================  ============================================================

A read of ``STATUS`` returns the bits as they stand when the register is read and clears exactly
those bits; an event in the same cycle as the clear stays set.

When register writes take effect:

- ``MODE`` bits 0 to 2 are copied at each accepted pass-1 ``sof`` and apply to that pass. A write in
  the middle of a pass changes nothing until the next ``sof``.
- ``K``, ``SEG_CTRL`` and ``MIN_COUNT`` are copied at each accepted pass-1 ``eof``. A write during a
  turnaround applies to the next frame.
- A write to a read-only register is refused with error code 3 and changes nothing.

Packets
-------

A packet is a run of packet beats (``px_in_pass`` = 00) from a ``sof`` beat to an ``eof`` beat. Its
beats may be spread out: pixel beats of either pass, and cycles without a beat, may come between
them. Following the SDLC frame (SDLC and HDLC, section 7.2, SDLC Frame), a packet is a header beat, optional data beats and a last beat that
carries the frame check sequence (FCS).

========  ====================================================================
Beat      Contents
========  ====================================================================
header    bits 31:24 opcode (0x01 read, 0x02 write), bits 23:16 register
          index, bits 15:0 zero, ignored on receipt
data      the value to write (write requests only)
FCS       bits 15:0 FCS over all earlier beats of the packet, bits 31:16 zero
========  ====================================================================

A read request is 2 beats and a write request 3 beats.

The FCS is the CRC-16-CCITT of the HDLC frame check sequence: generator x^16 + x^12 + x^5 + 1,
register preset to all ones, each byte taken least significant bit first, and the ones' complement
of the register sent. Bytes are taken from each beat in the order bits 31:24, 23:16, 15:8, 7:0. In
the usual reflected form, crc = 0xFFFF; for each byte, crc ^= byte, then 8 times crc = (crc >> 1) ^
(0x8408 if the low bit was 1); FCS = crc ^ 0xFFFF. The check value of the ASCII string 123456789
is 0x906E. Bits 31:16 of the FCS beat are ignored on receipt.

Outcomes:

- A packet with fewer than 2 beats, a ``sof`` inside a packet, or an ``eof`` without a ``sof`` is
  malformed. A ``sof`` inside a packet discards the open packet and starts a new one with that beat.
  An ``eof`` beat without an open packet is discarded alone.
- A packet whose FCS does not match is discarded.
- The responder is busy from the edge after an accepted packet's ``eof`` beat is sampled (*W*)
  until the edge that loads its last response beat (*W* + 8). A packet whose ``eof`` beat is sampled
  at *W* + 1 to *W* + 8 is discarded and not acted on.
- Every discarded packet is counted in ``PACKET_DROPS`` and sets ``STATUS.PACKET_DROPPED``. It gets no
  response, so a clear-on-read never happens without its response.
- Every other packet is accepted and gets exactly one response. An accepted packet with a bad
  opcode, a length that does not fit its opcode (a read of 3 or more beats, a write of other than 3
  beats), an unknown index or a write to a read-only register is refused with an error code and
  changes nothing.

Further rules of the packet layer:

- When a request has several faults, the error code is the first that applies in this order:
  opcode, length, index, read-only.
- A beat with both ``sof`` and ``eof`` inside an open packet discards the open packet and is itself
  a discarded 1-beat packet, so ``PACKET_DROPS`` counts two.
- A packet beat with neither ``sof`` nor ``eof`` outside a packet is ignored and not counted.
- ``STATUS`` is read-only to writes (error code 3).
- The data beat of a write response is the register read back after the write, so unused bits read
  0.

A response is always 3 beats, loaded into the east port registers at *W* + 6, *W* + 7 and *W* + 8
for a request whose ``eof`` beat was sampled at *W*:

========  ====================================================================
Beat      Contents
========  ====================================================================
header    bits 31:24 the received opcode | 0x80, bits 23:16 register index,
          bits 15:8 error code, bits 7:0 zero
data      the register's value for a read; for a write, the value written as
          the register now holds it; 0 when refused
FCS       bits 15:0 FCS over the header and data beats, bits 31:16 zero
========  ====================================================================

Error codes: 0 none, 1 unknown opcode, 2 unknown index, 3 write to a read-only register, 4 wrong
length. A read is carried out at the edge *W* + 3; an event after that edge is not in the value
returned. A write takes effect at the same edge.

Number formats
--------------

==================  ======================  ==============================================
Quantity            Format                  Notes
==================  ======================  ==============================================
bin count           16 bits unsigned        saturates at 65,535
merged count        17 bits unsigned        copy 0 + copy 1
marginal M[l]       23 bits unsigned
N                   30 bits unsigned        count of a segment
S1                  36 bits, two's compl.   sum of count x d, d = -63 to 63
S2                  41 bits unsigned        sum of count x d^2
q_lo, q_hi          8 bits unsigned         side means in quarter levels
k                   8 bits, 4.4 unsigned    0 to 15.9375
m                   11 bits, two's compl.   mean in sixteenths of a level
v                   20 bits unsigned        variance in 1/256
s                   10 bits unsigned        sigma in sixteenths
lower, upper        9 bits, two's compl.    pixels, -256 to 255
==================  ======================  ==============================================

Sizes and latencies
-------------------

===============================  ==================================================
Figure                           Value
===============================  ==================================================
throughput                       2 pairs per cycle on both passes
pass-2 latency                   5 cycles, the same for every beat
response latency                 first beat 6 cycles after the request's ``eof``
minimum reset                    4 cycles
initial clear window             528 cycles (pass-1 beats from *R* + 530)
turnaround                       at most 4,000 cycles at either sweep width
===============================  ==================================================

Respin changes
--------------

The respin adds two functions to the signed-off layout in metal only. Change A lets the histogram
skip full-scale pairs, and Change B adds a sticky flag for saturated counts. Either change can be
built alone, so four versions exist: the base, Change A, Change B and the respin with both. This
section gives what each change adds. Everything not named here is as described above.

Register bits
~~~~~~~~~~~~~

=====  ====================  ====  ============  ===============================================
Index  Name                  Type  Reset         Contents
=====  ====================  ====  ============  ===============================================
0x01   ``MODE``              RW    0x00000003    bit 0 lane 0 enable, bit 1 lane 1 enable,
                                                 bit 2 ``SKIP_FULL_SCALE`` (Change A)
0x05   ``STATUS``            RC    0             bit 4 ``SATURATED`` (Change B), the other bits
                                                 as in the base
=====  ====================  ====  ============  ===============================================

In a version without Change A, ``MODE`` bit 2 is held and read back but has no function, as in the
base. In a version without Change B, ``STATUS`` bit 4 reads 0.

Full-scale skip (Change A)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair is at full scale when its reference level or its test level is 63, that is when either
pixel is 252 to 255. While the pass's copy of ``SKIP_FULL_SCALE`` is 1, a full-scale pair adds
nothing to its lane's histogram copy. Each lane decides for its own pair, so in one beat a
full-scale pair of lane 0 is skipped while the pair of lane 1 is counted.

The skip removes the pair from the histogram only. The beat is still accepted: it opens and closes
the pass as its ``sof`` and ``eof`` say, it is not dropped and ``DROP_COUNT`` does not count it. The
pair is still counted in ``FULL_SCALE_COUNT``, which counts the pairs of both lanes whatever the
lane enables and ``SKIP_FULL_SCALE`` are. Since the marginal, the segment statistics and the
thresholds are built from the histogram, skipped pairs take no part in them. Pass 2 is unchanged:
a full-scale pair is classified with the active set like any other.

Example, with ``MODE`` = 0x7 copied at the pass's ``sof``: a beat with lane 0 pair (ref 253,
test 120) and lane 1 pair (ref 40, test 44) leaves copy 0 unchanged, adds one to bin {10, 11} of
copy 1 and adds one to ``FULL_SCALE_COUNT``. With ``MODE`` = 0x3 the same beat also adds one to bin
{63, 30} of copy 0.

``SKIP_FULL_SCALE`` is copied with the lane enables at each accepted pass-1 ``sof`` and applies to
the whole pass, the ``sof`` beat included. A write in the middle of a pass changes nothing until the
next accepted ``sof``, and a ``sof`` inside an open pass 1 copies nothing (this cannot be seen at
the ports, since that frame's set is discarded). A lane whose enable is 0
adds nothing whatever the bit. At reset ``MODE`` returns to 0x3, so the bit is 0 and its copy is 0.
With the bit at 0 the block counts every pair and behaves exactly as the base at every port and
register.

Saturation flag (Change B)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A count saturates when a pass-1 update finds its bin already at 65,535 in its lane's copy. The count
stays at 65,535 and the update is lost. ``STATUS.SATURATED`` is set by every such update, in either
lane and any bin. Reaching 65,535 does not set it. For example, 65,536 pairs of lane 0 on one bin in
one pass set the bit with the last pair, and 65,535 pairs do not. Because each lane has its own
copy, 35,000 pairs of each lane on one bin do not set it either, although the merged count is
70,000.

Only updates can saturate. A pair skipped by Change A (which cannot be seen at the ports, since a
full-scale bin receives only full-scale pairs and so never saturates while the skip is on), a pair of a disabled lane, a dropped beat,
the initial clear and the reads and clears of the turnaround never set the bit. After the turnaround
every count is 0 again, so the bit reports a saturation in any pass 1 since the last read of
``STATUS`` that cleared it.

For a saturating pair sampled at *W*, the bit is set at edge *W* + 7, so a read of ``STATUS``
carried out at *W* + 8 or later returns it. The bit then follows the rules of the other ``STATUS``
bits:

- A read of ``STATUS`` returns the bit as it stands at the read edge and clears it at that edge.
- When a saturation sets the bit at the same edge as a read clears it, the set wins. The bit stays
  1, that read returns the value from before the edge, and the next read returns 1. A saturation is
  therefore reported by exactly one read and never lost to a clear.
- A read that is not carried out clears nothing. This covers a read packet discarded in the
  responder's busy window, one with a bad FCS or malformed, and a read of ``STATUS`` refused with an
  error code. The bit stays set until an accepted read of ``STATUS`` returns it.
- A write to ``STATUS`` is refused with error code 3 and changes nothing.
- Reset clears the bit. A saturating update still in the pipelines when the block enters reset is
  lost with the rest of the frame.

Change B changes nothing else. The counts saturate at 65,535 as in the base, the other ``STATUS``
bits, the counters and the response timing are unchanged, and while no count saturates ``STATUS``
reads as in the base.

Memory port clocks of the compact derivative
--------------------------------------------

From revision 2 of the compact derivative, each port of each histogram memory has its own clock
gate beside the macro, and a port is clocked only when it has work. Nothing of this can be seen at
the block's ports: the cycle timing, the responses and every figure above are those of the respin.
The rule below is what the memory wrapper checks in every testbench run.

The macro registers its chip select at the rising edge and drives its word lines from that select
while the clock is low. A port whose clock stopped right after a selected edge would keep its row
open, and a write through the other port or a later clear would meet it. So each port gets one
edge with its chip select off after its last access, and its clock stops only after that edge.

======================================================  ==========================================
Edge                                                    Port clock
======================================================  ==========================================
the port is selected (a read, a write or a clear)       clocked
the edge after a selected one, not selected itself      clocked, chip select off (closing edge)
a reset edge after the first, or *R* + 2 (see below)     clocked, chip select off
shift mode                                              clocked, chip select off
any other edge                                          stopped low
======================================================  ==========================================

While its clock is stopped a port neither reads nor writes, and its last edge was a closing edge,
so no row is open. Port 1 keeps driving whatever its last edge left on its read data, which the
bank never uses, since it takes read data only in the cycle after a read. In a pass 1 a bank's ports
run in about one cycle in four, when a lane's bin falls in that bank. The initial clear runs port 0
of every memory in every cycle, sweep A runs port 1 and sweep B both ports. In pass 2 alone every
port is stopped.

Reset counts as an access. The registers are reset at every edge from the second after the first
edge that samples ``rst_n`` low up to *R* + 1. Both ports of every memory are clocked, with the chip
selects off, at each of these edges but the first and at *R* + 2. A port that was selected at the
first reset edge therefore still gets its closing edge. From *R* + 3 each port follows the table
above, so after reset the ports stay stopped until the initial clear reaches their bank. The flop
that records a selection is set by reset, so in a four-state simulation no port clock is unknown
from the first reset edge on.

The other clock gates of revision 2 stop datapath registers in cycles when no valid beat or
command enters them (bank, lane feed, column merge, classifier and east output registers). The
valid bits themselves stay on the free clock. The ``px_out`` and ``rsp_data`` outputs hold their
last values while their valid is low, exactly as above.
