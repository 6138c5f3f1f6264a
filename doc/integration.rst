Integration notes
=================

Pembroke-DSC is a flat hard block, placed four times on the detection ASIC, once per sensor tap.
These notes give what the top level must provide and what it gets from the block. Port behaviour
and registers are in the Pembroke-DSC interface specification, and the floorplan and its
derivation are in the Pembroke-DSC design plan. Figures come from the routed layout of run 3
(commit 7ab2333) unless a row says otherwise.

Placement and pins
------------------

The block is a rectangle of about 2:1 with its long axis west to east. Every signal pin is on met3,
on the west or the east edge, within the y range of the centre channel, and the clock pins ``clk``
and ``scan_clk`` are near the middle of the west edge. The north and south edges carry no signal
pins, so copies can be stacked north to south with only a supply channel between them. The pixel
source (the frame buffer) should abut the west edge and the defect merge should face the east
edge, because the port budgets assume that.

The block routes signals on met1 to met4, and its abstract obstructs those layers over the whole
die. On met5 the block holds nothing but its supply straps, which are its supply pins, so the top
may route met5 over the block between the straps. The top should not route over the block on
met4 or below.

The pin map below is generated from the routed DEF. Within a row the bits are evenly spaced at the
pitch given, and the bit order follows the row's name (``px_in_ref1[0:7]`` runs from bit 0 in the
north to bit 7 in the south).

.. include:: pin_map.rst

Clocks and modes
----------------

================  ========  ================================================================
Clock             Period    Use
================  ========  ================================================================
``clk``           12.82 ns  functional clock, 78 MHz
``scan_clk``      40 ns     scan shift only, 25 MHz
================  ========  ================================================================

Both clocks enter a clock mux inside the block, and ``scan_en`` selects between them. One clock
tree from the mux reaches every flop, both clock pins of each memory and the clock gates. The
block has two modes, each held by ``scan_en``:

==========  ===========  ==================================================================
Mode        ``scan_en``  Clocks
==========  ===========  ==================================================================
``func``    0            ``clk`` runs, ``scan_clk`` is held low
``shift``   1            ``scan_clk`` runs, ``clk`` is held low
==========  ===========  ==================================================================

The shift clock must never toggle while ``clk`` runs, and the reverse. ``scan_en`` is the one input
that is not registered at the pin, since it selects the clock of the port registers. It is not
timed in either mode, so it must be static whenever a clock runs. To change mode, stop the running
clock, change ``scan_en``, and start the other clock no sooner than one ``clk`` period (12.82 ns)
later. Inside the block ``scan_en`` reaches every scan enable, clock-gate test enable and memory chip
select within 4.5 ns at ss (extracted wires, 0.2 ns input slope), so that period leaves margin.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The block's tree delays ``clk`` from its pin to the registers. The timing views carry this delay
as clock-tree arcs, which the timer adds to a propagated clock, so the top's tree can balance the
neighbours' registers against the block's port registers.

.. FILL: insertion delay and skew of the redesigned clock tree at each corner, with the run and
   commit that measured them (make clock-report); the figures below are placeholders to replace.

==========  =====================  ==========================  =====================
Corner      Insertion delay (ns)   Skew at the registers (ns)  Run
==========  =====================  ==========================  =====================
ss          FILL                   FILL                        FILL
tt          FILL                   FILL                        FILL
ff          FILL                   FILL                        FILL
==========  =====================  ==========================  =====================

Port budgets
------------

Every port but ``scan_en`` is registered at the pin: the port registers stand within 40 um of
their pins, so nearly the whole cycle is left to the top. The budgets are those of the block's
constraints, in each mode:

==========  ==============================  =========  =========  ================================
Mode        Ports                           Max (ns)   Min (ns)   Meaning
==========  ==============================  =========  =========  ================================
``func``    ``px_in_*``, ``rst_n``,         5.1        0.0        input delay after the ``clk``
            ``scan_in``                                           edge at the block's registers
``func``    every output                    6.4        0.0        output delay before the next
                                                                  ``clk`` edge
``shift``   ``px_in_*``, ``rst_n``,         12.0       0.0        input delay after the
            ``scan_in``                                           ``scan_clk`` edge
``shift``   every output                    12.0       0.0        output delay before the next
                                                                  ``scan_clk`` edge
both        ``scan_en``                     not timed             static in each mode
==========  ==============================  =========  =========  ================================

Delays count from the mean clock arrival at the block's registers, which follows the block's
tree. The constraints assume a sky130_fd_sc_hd__buf_4 driving each input and 30 fF on each output.

The timing views state the same ports as figures at the block's ``clk`` pin. Read back in OpenSTA
with a propagated clock (``make check-views`` on the run-3 layout at commit b669460), their worst
figures over the ports are:

==========================  ========  ========  ========
Figure (ns)                 ss        tt        ff
==========================  ========  ========  ========
clock to output, latest     6.976     3.749     2.469
clock to output, earliest   6.247     3.362     2.210
input setup, largest        -2.113    -1.241    -0.874
input hold, largest         4.321     2.370     1.591
==========================  ========  ========  ========

The setup figures are negative and the hold figures large because the block's insertion delay
comes before its port registers. At ss an input's new value may therefore reach the pin up to
about 2.1 ns after the ``clk`` edge that captures it, and the previous value must be held for up to
4.3 ns after the edge before. A top whose neighbouring registers are clocked about as late as the
block's own port registers meets both. The views hold only the block's
functional mode. Scan shift at the top is timed with the block's netlist, parasitics and shift
constraints.

The views carry no on-chip variation: writing the slow view without the constraints' derates gave
the same clock-to-output (6.386 ns on ``px_out_valid``). The top should apply its own 5% derate to
the block's arcs, as to any cell.

Reset and scan sequencing
-------------------------

``rst_n`` is synchronous and active low, and it is timed as a functional input. Hold it low for at
least 4 cycles of ``clk``. The logic leaves reset two cycles after ``rst_n`` is first sampled high
(at edge *R*), and beats sampled at *R* and *R* + 1 are ignored. From *R* + 2 packets and pass-2
beats are handled. The banks then clear the histogram for 528 cycles, so pass-1 beats sampled up to
*R* + 529 are dropped and counted, and pass 1 may start at *R* + 530.

The block's state after scan shift is undefined. The sequence for a scan test and back is:

1. stop ``clk`` and set ``scan_en`` to 1, then after one ``clk`` period start ``scan_clk``;
2. shift the eight chains (946 or 947 flops each) at up to 25 MHz;
3. stop ``scan_clk`` and set ``scan_en`` to 0, then after one ``clk`` period start ``clk``;
4. hold ``rst_n`` low for at least 4 ``clk`` cycles before functional use.

While ``scan_en`` is high every clock gate is open and both ports of every memory are deselected.

Traffic rules
-------------

- There is no back-pressure. The block takes two pixel pairs in every cycle.
- Pass 2 of a frame must start after the frame's turnaround and before pass 1 of the next frame
  ends.
- Send one configuration packet at a time. A packet that ends within 8 cycles of an accepted
  packet's end is discarded. A response starts 6 cycles after its request ends.

Latency and turnaround
~~~~~~~~~~~~~~~~~~~~~~

The defect merge aligns the four taps by cycle count, so the pass-2 latency is fixed. Measured in
the testbench at commit 7ab2333:

============================  ====================================================================
Figure                        Value
============================  ====================================================================
pass-2 latency                5 cycles from the west port register to the east port register, the
                              same for every beat of every run
turnaround, workload run      1,740 cycles from the pass-1 ``eof`` to the set being ready
turnaround, longest run       2,374 cycles
turnaround, worst case        3,674 cycles at ``SWEEP_WIDTH`` = 8, derived from the sequencer's
                              step lengths (interface specification, Turnaround)
============================  ====================================================================

.. FILL: measured worst-case turnaround, with its run and commit, beside the derived bound.

Supplies
--------

The supply nets are ``VPWR`` and ``VGND`` on the standard cells and ``vccd1`` and ``vssd1`` on the
memories, joined to ``VPWR`` and ``VGND`` inside the block. The block's supply pins are its 62
``VPWR`` and 62 ``VGND`` straps on met5, 1.6 um wide at a 27.2 um pitch, running west to east from
4.6 um to 3,394.8 um (see the pin map). sky130 has no layer above met5, so the top can join the
straps only where they end, at the block's west and east edges, and must bring its met5 supply
up to those ends.

.. FILL: feed points of the top on the straps, and the block's static IR drop with the supplies
   fed there (run and commit), against the 3% per rail.

The static IR drop inside the block is held to 3% of the supply with 6 mW taken for each memory.
The top's own drop comes on top of the block's, so the ASIC's budget must be shared between the
levels.

Respin
------

The respin adds the two late changes to the base with spare cells. It changes metal only, so its
GDS must equal the base's on every layer through li1. At the ports:

==========================  ==============================================================
Change                      Seen at the ports
==========================  ==============================================================
A: full-scale skip          ``MODE`` bit 2, a spare bit in the base, controls a skip of the
                            histogram update of any pair with a reference or test level of 63
B: saturation flag          ``STATUS`` bit 4 (``SATURATED``), reading 0 in the base, is set
                            when any count saturates and cleared by a read
==========================  ==============================================================

The respin must keep the pins, the outline, the supply straps and the abstract of the base, and
its timing views may differ only on the changed paths. Its views are built by ``make views-respin`` from
the respin's layout into ``build/views_respin/`` and read back by ``make check-views-respin``, as
for the base.

Views
-----

``make views`` writes the base's hand-off views into ``build/views/``:

=================================  ============================================================
File                               Contents
=================================  ============================================================
``pembroke_dsc.gds``               the merged layout, pins also on the drawn metal layer
``pembroke_dsc.lef``               abstract: pins, met5 supply pins, obstructions on met1 to met4
``pembroke_dsc.v``                 netlist without supply pins, taps, decap or fill
``pembroke_dsc.pg.v``              netlist with ``VPWR`` and ``VGND``, taps kept
``pembroke_dsc_<corner>.lib``      timing view of the functional mode, one for each corner
``pembroke_dsc_<corner>.spef``     parasitics, one for each corner
``pembroke_dsc_func.sdc``,         each mode's constraints as they stand on the routed block,
``pembroke_dsc_shift.sdc``         with the reference registers of the port budgets
=================================  ============================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Each timing view is written in a
session of its own with only its corner loaded, from the functional constraints without driving
cells, so that the top's own drivers are not counted twice. Timing figures that involve the
memories rest on their typical-only view and are estimates.
