Integration notes
=================

Pembroke-DSC is a flat hard block, placed four times on the detection ASIC, once per sensor tap.
These notes give what the top level must provide and what it gets. Port behaviour and registers are
in the Pembroke-DSC interface specification; the floorplan and its derivation are in the
Pembroke-DSC design plan.

Placement and pins
------------------

The block is a rectangle of about 2:1 with its long axis west to east. Every signal pin is on met3,
on the west or the east edge, within the y range of the centre channel. The clock pins ``clk`` and
``scan_clk`` are at the middle of the west edge. The north and south edges carry no signal pins, so
copies can be stacked north to south with only a supply channel between them. The pixel source (the
frame buffer) should abut the west edge and the defect merge should face the east edge, since the
port budgets assume that.

The block routes signals on met1 to met4. Over the block the top may route on met5 only between the
block's met5 supply straps, and should not route over it on met4.

Clocks and modes
----------------

================  ========  ========================================================
Clock             Period    Notes
================  ========  ========================================================
``clk``           12.82 ns  functional clock
``scan_clk``      40 ns     scan shift only; must not toggle while ``clk`` runs
================  ========  ========================================================

Both clocks enter a clock mux inside the block that ``scan_en`` selects. ``scan_en`` must be static
in each mode: 0 in the functional mode and 1 in scan shift. Stop both clocks while it changes. The
block's insertion delay is reported in its run record, and the top's tree should balance the port
registers of adjacent blocks against it.

Timing budgets
--------------

The port registers sit within about 50 um of their pins, so nearly the whole cycle is left to the
top:

==============================  =========================================================
Path                            Budget outside the block
==============================  =========================================================
``px_in_*``, ``rst_n``          5.1 ns after the clock edge at the block's registers
east outputs                    6.4 ns before the next clock edge
``scan_in``, ``scan_out``       12 ns each way at 25 MHz
``scan_en``                     static in each mode (not timed)
==============================  =========================================================

Delays count from the mean clock arrival at the block's port registers. The block's Liberty views
model this.

Reset
-----

``rst_n`` is synchronous and active low. Hold it low for at least 4 cycles of ``clk``. The logic leaves
reset two cycles after ``rst_n`` rises, and the histogram is then cleared for 528 cycles, during which
pass-1 beats are dropped and counted. Packets and pass-2 beats are handled from the second cycle.

Traffic rules
-------------

- There is no back-pressure. The block takes two pixel pairs in every cycle.
- Pass 2 of a frame must start after the frame's turnaround (at most 4,000 cycles after the pass-1
  ``eof``) and before pass 1 of the next frame ends.
- Pass-2 results leave exactly 5 cycles after the beat enters, for every beat, so the defect merge
  can align the four taps by cycle count.
- Send one configuration packet at a time. A packet that ends within 8 cycles of an accepted
  packet's end is discarded. A response starts 6 cycles after its request ends.

Power
-----

The supply nets are ``VPWR`` and ``VGND`` on the standard cells and ``vccd1`` and ``vssd1`` on the
memories, joined inside the block. The block's supply pins are its met5 straps. The top should strap
met5 across them or drop vias onto them along their length. Static IR drop inside the block is held
to 3% of the supply with 6 mW taken for each memory; the top's own drop comes on top of that, so the
ASIC's budget must be shared between the levels.

Views
-----

``make views`` writes the hand-off views under ``build/views/``: the GDS, the LEF abstract, Liberty
timing views at the slow, typical and fast corners (each written in a session of its own), the final
netlist, SPEF at each corner, and the SDC of each mode. Timing figures that involve the memories rest
on their typical-only Liberty model and are estimates.
