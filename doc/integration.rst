Integration notes
=================

Pembroke-DSC is a flat hard block, placed four times on the detection ASIC, once per sensor tap.
These notes give what the top level must provide and what it gets from the block. Port behaviour
and registers are in the Pembroke-DSC interface specification, and the floorplan and its
derivation are in the Pembroke-DSC design plan. Figures come from the routed base layout of release
1.1 (run 11, commit b5496cb) unless a row says otherwise. Release 1.5's layouts add a change in
metal to the released ones (run 25), which moves no pin and routes no clock net again, so these
figures hold for them.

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

The tree is the block's own: a trunk along the centre channel from a buffer beside the clock mux,
halved three times into eight slice taps, a tap for each bank that also clocks both pins of its
memory, clock gates copied beside their registers, and leaf trees from the taps and gates, balanced
at the end on the final routed wires. The figures below are from ``make clock-report`` on the base
layout of run 11, with extracted wires; the respin's metal changes move them by under 0.01 ns. The
top should balance each copy's ``clk`` pin against the mean.

==========  ==========================  ==========================  =========================
Corner      Insertion to the registers  Skew at the registers (ns)  Memory clock pins (ns)
            (ns), mean and range
==========  ==========================  ==========================  =========================
ss          4.15 (4.09 to 4.20)         0.116                       4.12 (4.08 to 4.26)
tt          2.32 (2.26 to 2.37)         0.102                       2.31 (2.27 to 2.38)
ff          1.56 (1.52 to 1.60)         0.082                       1.55 (1.53 to 1.59)
==========  ==========================  ==========================  =========================

Sign-off measures the mean arrival at the port registers as 3.94, 2.23 and 1.51 ns at ss, tt and
ff, and the port registers within 0.092 ns of each other. The tree's bound of 0.15 ns at the
registers is met at every corner in both modes. The memory clock pins are not part of that bound,
and their spread of 0.18 ns at ss is covered by the memory paths' own slack.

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
with a propagated clock (``make check-views`` on base 1.2, run 25, commit e8b2e38), their worst
figures over the ports are:

==========================  ========  ========  ========
Figure (ns)                 ss        tt        ff
==========================  ========  ========  ========
clock to output, latest     6.003     3.285     2.178
clock to output, earliest   4.757     2.611     1.743
input setup, largest        -1.596    -1.041    -0.736
input hold, largest         3.163     1.755     1.197
==========================  ========  ========  ========

The setup figures are negative and the hold figures large because the block's insertion delay
comes before its port registers. At ss an input's new value may therefore reach the pin up to
about 1.6 ns after the ``clk`` edge that captures it, and the previous value must be held for up to
3.2 ns after that edge. A top whose neighbouring registers are clocked about as late as the
block's own port registers meets both. The views hold only the block's
functional mode. Scan shift at the top is timed with the block's netlist, parasitics and shift
constraints.

The views carry no on-chip variation: on the run-3 layout, writing the slow view without the
constraints' derates gave the same clock-to-output (6.386 ns on ``px_out_valid``). The top should apply its own 5% derate to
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
2. shift the eight chains at up to 25 MHz. Base 1.2 and its respin have chains of 947 or 948
   flops (run 25), as has the 100 MHz grade's revision 2.1 (runs 19 and 25), and the compact
   derivative's revision 2.1 has chains of 930 or 931 flops (runs 23 and 25);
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
the testbench at commit 90e7e0a:

============================  ====================================================================
Figure                        Value
============================  ====================================================================
pass-2 latency                5 cycles from the west port register to the east port register, the
                              same for every beat of every run
turnaround, workload run      1,740 cycles from the pass-1 ``eof`` to the set being ready
turnaround, longest found     3,044 cycles, from a seeded search of the reference model, run as
                              the second frame of bench run ``worstcase`` (commit 90e7e0a)
turnaround, worst case        3,674 cycles at ``SWEEP_WIDTH`` = 8, derived from the sequencer's
                              step lengths (interface specification, Turnaround)
============================  ====================================================================

Supplies
--------

The supply nets are ``VPWR`` and ``VGND`` on the standard cells and ``vccd1`` and ``vssd1`` on the
memories, joined to ``VPWR`` and ``VGND`` inside the block. The block's supply pins are its 62
``VPWR`` and 62 ``VGND`` straps on met5, 1.6 um wide at a 27.2 um pitch, running west to east from
4.6 um to 3,394.8 um (see the pin map). sky130 has no layer above met5, so the top can join the
straps only where they end, at the block's west and east edges, and must bring its met5 supply
up to those ends.

The top must join every strap with met5 at both of its ends, on the west and the east edge
(``VPWR`` at y = 32.64 + 27.2 k um and ``VGND`` at y = 19.04 + 27.2 k um, k = 0 to 61, the ends at
x = 4.6 and 3,394.8 um). Fed at those 248 points, the static drop inside the block is 0.42% on
``VPWR`` (7.5 mV) and 0.41% on ``VGND`` at 110.2 mW on the workload at tt, with 6 mW taken for each
memory (run 11). Each net draws about 61 mA, and each feed point carries 0.3 to 1.2 mA. Fed from the
east ends alone the drop is 1.2%, but the via4 cuts beside the east memories go over their current
limit (run 6), so both edges are required.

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

The base holds 276 spare groups, each of 4 nand2_4, 4 nor2_4, 4 inv_4, 2 mux2_4, 2 sdfxtp_4 and a
conb_1 tie, placed so that every cell lies within 150 um of a group; they are 5.4% of the placed
instances. Their drive lets a metal-only change repeat a net across the block within the block's
0.5 ns slew limit. A further change can use the spares that the respin leaves free (Change A
takes 12 and Change B 29 of them).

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

The 100 MHz grade
-----------------

A second grade of the block runs ``clk`` at 10.0 ns (100 MHz). Release 1.5 ships its revision 2.1,
revision 2 (run 19), whose clock tree is trimmed after the balancing rounds, with the east outputs'
reset-hold change in metal (run 25); release 1.2's revision (run 17) is built from commit c0b1fc6. It drops into the same site: its
outline, pins, pin layers and places, met5 supply straps and port budgets in ns are the 78 MHz
grade's, and so are the cycle behaviour at every port, the pass-2 latency of 5 cycles and the
turnaround (at most 3,674 cycles, 36.7 us at 10.0 ns). ``make dropin-check`` compares the grade's
abstract with the base's (outline, every pin, the straps), and the grade's sign-off holds its ports,
pins, pin order, outline, cells and base layers to revision 2's DEF, whose ports, pins and outline
earlier sign-offs held to base 1.1's. The grade's views are built by ``make GRADE=100
views`` into ``build/g100/views/``. What differs for the top:

==============================  ==========================  ==========================
Figure                          78 MHz grade, base 1.2      100 MHz grade, rev. 2.1
                                (run 25)                    (run 25)
==============================  ==========================  ==========================
clock period                    12.82 ns                    10.0 ns
mean insertion ss / tt / ff     4.15 / 2.32 / 1.56 ns       4.16 / 2.32 / 1.57 ns
skew at the registers, ss       0.116 ns                    0.144 ns
clock to output, latest, ss     6.003 ns                    5.303 ns
clock to output, earliest, ss   4.757 ns                    4.756 ns
input setup, largest, ss        -1.596 ns                   -1.651 ns
input hold, largest, ss         3.163 ns                    3.202 ns
power at tt, workload           110.2 mW                    142.3 mW
memory power taken for drop     6 mW each                   7.7 mW each
==============================  ==========================  ==========================

The top takes the grade's own Liberty views, SPEF and SDC, since its arcs differ from the base's
by the sizes that layout chose at 10.0 ns. The clock pin's insertion is within 0.015 ns of the
base's at every corner, so a top balanced to either grade holds for both. The supply straps are
fed at both ends, as for the base. At each crossing of a met5 strap and a memory's met4 ring the
grade has two via4 cuts, inside the memory's halo, so none of the memories' pins or the straps
moves.

The compact derivative
----------------------

The compact derivative is the block for the smaller site of the next full-mask stepping, built by
``make DERIVATIVE=compact`` into ``build/compact/``. Release 1.5 carries its revision 2.1, revision 2
(run 24) with the east outputs' reset-hold change in metal (run 25). Revision 2 adds clock gates for
power to revision 1 (run 21) and changes nothing at its ports. It
carries the respin's logic, so Change A and Change B are in every layer and its registers read as
the respin's do. Its clock, modes, port budgets, constraints, supplies and cycle behaviour are the
base's, and so are the signals on each edge and their order along it, which revision 2's sign-off
held against base 1.1's DEF and revision 2.1's holds against revision 2's. What differs for the top:

==============================  ==========================  ==========================
Figure                          78 MHz base 1.2 (run 25)    compact derivative, rev. 2.1
                                                            (run 25)
==============================  ==========================  ==========================
die                             3,399.86 x 1,708.16 um      3,399.86 x 1,278.40 um
signal pin pitch                4.76 um                     2.04 um
``clk`` pin, y                  849.66 um                   637.50 um
met5 supply straps              62 ``VPWR``, 62 ``VGND``    46 ``VPWR``, 47 ``VGND``
mean insertion ss / tt / ff     4.15 / 2.32 / 1.56 ns       4.27 / 2.38 / 1.60 ns
skew at the registers, ss       0.116 ns                    0.144 ns
clock to output, latest, ss     6.003 ns                    6.211 ns
clock to output, earliest, ss   4.757 ns                    4.990 ns
input setup, largest, ss        -1.596 ns                   -2.023 ns
input hold, largest, ss         3.163 ns                    3.307 ns
power at tt, workload           110.2 mW                    76.1 mW
power at tt, sweep B            not measured                113.8 mW
==============================  ==========================  ==========================

The pins stay on met3 on the west and east edges within the centre channel, now 350.3 um high
between y = 463.1 and 813.4 um, with the clocks at its middle, so the top's wires to them must
land at the derivative's own places. The straps keep the base's 27.2 um pitch and are fed at
both ends, as for the base (``VPWR`` at y = 32.64 + 27.2 k um, ``VGND`` at y = 19.04 + 27.2 k um).
The top takes the derivative's own Liberty views, SPEF and SDC (``make DERIVATIVE=compact views``).
Revision 2's clock to output is about 1.1 ns later than revision 1's (5.119 ns latest at ss), and
sign-off's port budgets, which count from the mean arrival at the registers, still pass, so views of
revision 1 must not be used for it. The memories' clock pins are outside the balanced set, as in the base, and arrive
through their port gates within 0.152 ns of each other at ss.

Supply for the next stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply plan allows each tap 85 mW averaged over a frame. Revision 2 draws 76.1 mW at tt over
the testbench's workload (sign-off's figure, the memories at the specification's 6 mW each plus their
typical Liberty power), which is 42.3 mA at 1.80 V. The draw is not even over a frame: in sweep B
every memory port is clocked in each cycle, and for those 524 cycles (6.7 us a frame) a tap draws
113.8 mW, 63.2 mA (``make DERIVATIVE=compact check-current-sweep``). In pass 2 every memory port is
stopped. The four taps' sweeps run together, so the chip's supply sees about 455 mW from the four
blocks for 6.7 us each frame against an average of about 305 mW. Within the block the drop over
sweep B is 0.464% (0.307% over the whole workload) and the busiest via4 carries 0.713 of its DC limit
(0.476), both with the straps fed only at their ends. These figures rest on the memory's
typical-only Liberty model and are estimates.

.. include:: pin_map_compact.rst
