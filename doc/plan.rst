Pembroke-DSC design plan
========================

Pembroke-DSC is the die-to-die segment classifier of one sensor tap of the darkfield inspector's
detection ASIC. It histograms reference against test gray level on pass 1 of a frame, derives up to
eight reference-level segments with a lower and an upper residual threshold each, and classifies
every pixel pair of pass 2. The ASIC places four copies. The block is flat, on sky130hd, clocked at
78 MHz (12.82 ns), with eight 512 x 32 two-port memories (sky130_sram_2kbyte_1rw1r_32x512_8) for the
two copies of the 64 x 64 histogram. What the ports and registers do is in the Pembroke-DSC interface
specification; this document covers how the block is built: units, memories, floorplan, clocking,
power and the budgets behind them.

Data flow
---------

Two pixel pairs arrive in every cycle at the west edge. On pass 1 each lane quantizes its pair to
64 levels (the upper 6 bits) and sends one histogram update per cycle along its own row of four
memory banks. Each bank holds two 16-bit bins per word, so one copy of the histogram is
64 x 64 x 16 bits = 64 kbit, four memories. Lane 0 owns the north row (copy 0) and lane 1 the south
row (copy 1).

A bin {reference level, test level} lives in bank test[2:1], half word test[0], at word address
{reference[5:0], test[5:3]}. One word address therefore holds eight consecutive test levels of one
reference level across the four banks of a row, which is what the sweep reads in one cycle.

In the turnaround the sweep reads both copies, adds them column by column and feeds the sums to the
multiply array and the marginal at the die centre. The thresholding engine segments the marginal and
turns the per-segment sums into thresholds. On pass 2 each pair crosses the block west to east in 5
cycles and is classified at the centre with the active threshold set.

Units
-----

=====================  =====  ============================================================
Module                 Count  Role
=====================  =====  ============================================================
``dsc_input``          1      port registers, quantization, pass-1 acceptance, packet steering
``dsc_lane_feed``      2      balanced broadcast of a lane's updates and the sweep commands
``dsc_hist_bank``      8      one memory with its read-modify-write loop and forwarding
``dsc_sram_512x32``    8      memory wrapper; chip selects off while ``scan_en`` is high
``dsc_column_merge``   4      adds copy 0 and copy 1 of two bins per column (17 bits)
``dsc_sweep``          1      sweep addresses, multiply array, segment sums, marginal build
``dsc_marginal``       1      64 x 23-bit marginal in gated flops
``dsc_thresh``         1      frame sequencer, segmentation, thresholds, set buffers
``dsc_divider``        1      sequential restoring divider, shared
``dsc_sqrt``           1      sequential square root
``dsc_classify``       2      per-lane pass-2 classifier, two stages
``dsc_config``         1      packet parser, CRC check, registers, status, responses
``dsc_crc16``          2      CRC-16-CCITT of 32 bits per cycle
``dsc_output``         1      east port registers
``dsc_reset``          1      reset port register and regional copies
``dsc_clock_gate``     n      sky130_fd_sc_hd__sdlclkp wrapper
``dsc_clock_mux``      1      functional and shift clock mux
=====================  =====  ============================================================

The read-modify-write loop
--------------------------

An update read is issued to port 1 at edge *k*, the word is captured in the bank's read register at
*k* + 1, and the new count is written through port 0 at *k* + 2 with a 2-byte mask. The macro writes
at the falling edge after capture, and a port-1 read of a word at the edge that captures a write of
the same word returns an undefined word. So the bank forwards whole words from a two-entry shift
register of {valid, word address, word} that moves every cycle, and holds port 1 off on a
distance-2 match. The loop from the read register to ``din0`` is a one-hot word select, a 16-bit
increment, saturation at 0xFFFF and the wire round the memory. A clear writes zero and enters the
shift register as an invalid entry, so no count is forwarded across a clear or a reset.

Sizes
-----

The main sizes follow from the specification:

- Histogram: 2 copies x 4096 bins x 16 bits = 128 kbit in 8 memories of 16 kbit.
- Merged count: 16 + 1 = 17 bits. Marginal entry: 64 bins x 2 copies x 65,535 < 2^23, so 23 bits.
- N: at most 4096 x 2 x 65,535 < 2^30. S1: d within -63 to 63 adds 6 bits and a sign, 36 bits. S2: d^2 <= 3969
  adds 12 bits, 41 bits (both bounds rounded up).
- Sweep: 512 word addresses at 8 bins a cycle, 528 cycles with the pipeline; 1,040 at width 4.

Sweep width
~~~~~~~~~~~

``SWEEP_WIDTH`` is 8. The first synthesis of the whole RTL counted 24,571 cells at width 8 and 23,825
at width 4 (runs/ records the run). The saving at width 4 is about 750 cells, far below the 6,000
estimated, so the block is built at width 8. The planned size is therefore about 24,000 synthesized
cells at width 8, and about 41,600 placed with buffers, the clock tree and spares. The early
estimate of 38,000 cells was high because the sweep sums the bins by constant weights before a
single multiply, instead of multiplying each bin.

Turnaround
~~~~~~~~~~

The sequencer's steps, measured in simulation of the RTL at width 8: sweep A ends and segmentation
starts 539 cycles after the pass-1 ``eof`` (16 of them drain the update pipelines); an iteration at
level *L* costs the scan of the marginal at four entries a cycle (at most 16 cycles and 4 of
pipeline) and two 10-cycle divides for each of its 2^(L-1) splits, 200 cycles for the three levels
together with their setup cycles; sweep B takes 524 cycles and the thresholds 50 per segment. The
worst case is therefore 1,474 + 200 x I cycles, where I is the iteration limit: 3,674 at the clamp of
11, within the 4,000 allowed. At width 4 the sweeps take about 1,040 cycles each and the clamp is 6,
for 3,698. The bench's workload frame measured 1,740 cycles, and the longest frame that a search
of the reference model found measures 3,044 (3,532 at width 4), because data cannot make every
split run to the clamp (Pembroke-DSC interface specification, Turnaround).

The divides dominate segmentation, and the plan's first estimate counted a separate scan per level
to find the occupied range. The RTL takes that range from the marginal as sweep A writes it, and
from the previous level's last scan, which saves the scan.

Clocking
--------

``clk`` (12.82 ns) and ``scan_clk`` (40 ns) enter at the middle of the west edge and meet at
``dsc_clock_mux``, whose select is ``scan_en``. The two clocks never run together, so they are
exclusive groups behind the mux. One tree from the mux output reaches every flop, both clock pins of
each memory and the clock gates. The constraints hold ``scan_en`` by case analysis in each mode: 0 in
``func``, 1 in ``shift``.

``scan_en`` is the one input that is not registered, because it selects the clock of the port
registers. It fans out through a buffer tree to the mux select, every scan flop's enable, every clock
gate's test enable and the memories' chip-select forcing.

Clock gates (sky130_fd_sc_hd__sdlclkp, test enable tied to ``scan_en``) sit on the marginal entries,
the segment statistics, the threshold registers, the configuration registers and the sweep datapath.
Every gate whose registers are reset is open while the internal reset is asserted.

The tree is balanced to 0.15 ns of skew at the registers at every corner. A trunk of inverters runs
along the middle of the centre channel from a buffer beside the mux and is halved three times into
eight slice taps, each bank has a tap of its own that also clocks both pins of its memory, and
clock gates are copied beside their registers. The tree builder grows leaf trees from the gates and
the taps. The branches are then evened out twice. During the tree stage they are brought within
about 0.2 ns on trial global routes. After detailed routing the layout is balanced on its final
wires in rounds: each round extracts the layout at ss, resizes clock cells one step at a time while
the skew at the registers falls on those wires, and routes only the resized cells' nets again with
the other wiring held. A balance made on trial routes leaves errors of the size of its own
corrections (about 0.05 ns a branch), while one made on the final wires leaves only the error of
the few nets that a round routes again. The balance is made at ss, where the tree is slowest; the
branches scale alike enough that it holds at tt and ff (run 11).

Reset
-----

``rst_n`` is registered at the west edge and copied by one registered stage into each region (west,
north row, south row, centre, east), so the internal reset follows the pin by two cycles. Control
flops are reset; datapath flops and the memories are not, and the banks clear all 512 words after
every reset.

Floorplan
---------

Utilization is counted as sign-off counts it: standard cells, taps and macros over the core area.

- The eight macros measure 683.10 x 416.54 um each, 2.276 mm2 together.
- At 46% utilization with the first placement's cells and taps, the core is 3,390.66 x 1,697.28 um
  (5.755 mm2), and the die 3,399.86 x 1,708.16 um, close to 2:1 with the long axis west to east.
- The macros stand in two rows of four. The north row is lane 0, mirrored (MX) so that port 1 faces
  south; the south row is lane 1, unmirrored, port 1 facing north. Column *k* holds bank *k* of both
  copies.
- The macro's pins are not all on its port-1 edge: csb1 and addr1[6:2] are on its east edge,
  addr1[8:7] and the port-0 data, mask and low address on the port-0 edge, and the rest of port 0 on
  its west edge. So the vertical channels between columns carry the east-edge pins of one column and
  the west-edge pins of the next, and the loop wire from the read register to din0 is budgeted at
  1,200 um.
- Channels: 120 um between columns, about 149 um at the west and east ends, about 84 um along the
  north and south core edges for the port-0 pins, and 695 um in the centre between the rows.
- Along the centre channel from west to east lie the port registers, input stage and reset at the
  west end, the bank logic on each macro's port-1 edge, the column merges between the two banks of a
  column, the multiply array, marginal, thresholding engine, configuration and classifiers in the
  middle, and the output port registers at the east end. The port registers are held in regions
  within 40 um of their pins.
- Signal pins are on met3 on the west and east edges inside the centre channel, the clocks at its
  middle. The north and south edges carry no signal pins.
- Each macro's port-1 edge lies 0.8 um past a 6.9 um global-routing boundary, and its west edge on
  the met4 pitch.

Power grid
----------

Signals use met1 to met4. The grid has met1 rails, 1.6 um met4 straps every 55.2 um and 1.6 um met5
straps every 27.2 um; the met5 straps cross the macros and drop onto their met4 rings, and they are
the block's supply pins. We allow 60 mW for the cells and 6 mW for each macro, 110 mW or 60 mA at
1.8 V. A met5 strap fed along its length carries that current over 27.2 um of width, and the drop in
met4 and the rails between straps stays well under 1%, within the 3% per rail of the specification.
The pitch of met4 is set by the routing tracks it takes (about a tenth of met4) rather than by drop.

Timing budgets
--------------

At ss, 1.60 V, 100 C with 0.38 ns setup uncertainty, 5% derates on cells and nets, and the
memories' corner factors below:

======================================  =====================================================
Path                                    Budget and design
======================================  =====================================================
macro ``dout1`` to read register        data after the falling edge plus 0.96 ns at ss, about
                                        4 ns of slack
read register to ``din0``               one-hot select, increment, saturation and 1,200 um,
                                        about 6 ns
west port register to centre            one repeater stage over 1.7 mm
multiply array                          17 x 12 products and an 8-way sum in four stages
input ports (5.1 ns outside)            registered at the pin
output ports (6.4 ns outside)           registered at the pin
======================================  =====================================================

Every pin is held to 0.5 ns of slew, the limit that the memory view sets on most of its inputs.
The constraints of both modes and of layout share that limit, so layout repairs the base to it and
sign-off judges the base and every metal-only change against it, well inside the cells' own 1.5 ns.
The view limits addr0, addr1 and wmask0 to 0.04 ns, which no kit cell meets at ss, so the flow
reads a copy without that limit and sign-off a copy that sets it to 0.5 ns.

Memory timing at the corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories ship a typical view only (tt, 1.8 V, 25 C). Their output delay is a flop's
clock-to-output followed by output drivers, and their setup and hold are a flop's, so we scale them
by the ratios of the kit's own ``dfxtp_1`` and buffers between each corner and typical. The ratios
were read from the kit's Liberty at 0.15 ns input slew and 10 fF, and at 0.4 ns and 30 fF, which
bracket what the memory pins see:

==============================  =============  =============
Arc                             ss / tt        ff / tt
==============================  =============  =============
dfxtp_1 clock to Q              1.83 to 1.92   0.62 to 0.65
buf_2 and clkbuf_4 A to X       1.54 to 1.68   0.61 to 0.72
dfxtp_1 setup                   1.75 to 2.16   0.57 to 0.91
dfxtp_1 hold                    1.24 to 1.99   0.58 to 1.05
==============================  =============  =============

Each corner then takes the far end of its range in the pessimistic direction, with the 5% on-chip
variation on top. Early delays are never scaled above 0.90, even at ss where the kit's ratios are
larger, so that the typical-only view is never credited with a slower early edge than its own
figures, and late delays and setup checks are never scaled below 1.10, so at tt and ff the memories
keep at least 10% each way, as sign-off asks of a view that was not characterized at the corner.

Hold checks are the exception. The memory's hold times are negative (-0.056 ns), so the
pessimistic factor for them is the smaller one, 0.55 x 0.95 = 0.52 at ff. Sign-off's constraint
check reads any early factor below 1.10 on a typical-only view as an easier check, so the
constraints keep 1.10 for hold at every corner. That makes the hold requirement at the memory
pins up to 31 ps easier than the kit's fast ratio gives, and we hold the hold slack at those
pins well above that (the run records give the figure).

==========  ==============  ==============  ==============  ==============
Corner      late delay      early delay     setup check     hold check
==========  ==============  ==============  ==============  ==============
ss          2.0 x 1.05      0.90            2.2 x 1.05      1.10
            = 2.10                          = 2.31
tt          1.10            0.90            1.10            1.10
ff          1.10            0.6 x 0.95      1.10            1.10
                            = 0.57
==========  ==============  ==============  ==============  ==============

The constraints pick the factors by the cell library that is loaded. The flow loads ss and ff
together, and then takes the widest of both (late 2.10 and early 0.57 on delays), which is pessimistic at each
corner. The earlier plan scaled the memories by 10% at every corner, which the ratios above show
to be far too kind at ss. Figures that rest on these factors are estimates, since the memory itself
has not been characterized at ss or ff.

Scan
----

Every flop is a scan flop (sky130_fd_sc_hd__sdfxtp), swapped in after the floorplan. Eight chains
from ``scan_in[7:0]`` to ``scan_out[7:0]`` are stitched by location from west to east after a first
global placement and balanced in length. In the RTL ``scan_out`` is tied low and ``scan_in`` is read by
nothing; the layout connects both.

Spare cells and the late changes
--------------------------------

Both late changes are designed in. Change A adds a term to each lane's update enable in
``dsc_input``, where the full-scale detect already is, controlled by the ``MODE`` spare bit, which is
held in a flop and copied at each pass-1 ``sof``. Change B ORs the eight banks' saturation events
(``sat_event`` in each bank) into a sticky ``STATUS`` bit at the centre. Spare groups of 4 NAND2, 4
NOR2, 4 inverters, 2 mux2, 2 scan flops and a tie cell are placed on a grid so that no cell is more
than 150 um from one and so that they are at least 3% of all placed instances (about 170 groups with
the taps counted).

A metal-only change can add no buffer, so the spare gates themselves must carry a net across the
block, and the 30 gates of a change have to cover its logic as well. We allow about a third of them,
ten inverters, for a net along the whole long axis (3,400 um), so one inverter must drive about
340 um. Routed wire of the respin's nets extracted at ss has 0.12 to 0.24 fF/um, 0.18 on average,
and we plan with 0.24 fF/um for each um along x plus y, which covers a route a third longer than
that distance. With 10 fF for the next gate's input, 340 um is about 90 fF. The kit's ss figures
(1.60 V, 100 C) give the load at which each candidate reaches 0.5 ns of slew with 0.5 ns at its
input, and so its reach:

============  ==========  ==============  ==========  ============
Cell          Input (fF)  Load at 0.5 ns  Reach (um)  Area (um2)
============  ==========  ==============  ==========  ============
inv_1         2.2         39 fF           120         3.75
inv_2         4.5         68 fF           240         3.75
inv_4         9.0         115 fF          440         6.26
inv_8         17.6        208 fF          820         11.26
nand2_1       2.3         30 fF           80          3.75
nand2_4       8.7         105 fF          390         11.26
nor2_1        2.4         15 fF           20          3.75
nor2_4        8.7         46 fF           150         11.26
mux2_1        1.8         35 fF           100         11.26
mux2_4        2.3         108 fF          410         15.01
sdfxtp_1      1.6         33 fF           100         26.28
sdfxtp_4      1.6         110 fF          420         30.03
============  ==========  ==============  ==========  ============

The groups use drive 4 throughout (nand2_4, nor2_4, inv_4, mux2_4 and sdfxtp_4, with conb_1 as the
tie). inv_4 reaches 440 um, so eight to ten of them cross the block, where inv_1 would need about
30 and inv_2 about 15. inv_8 reaches twice as far, but its 17.6 fF input is more than half of what
a base cell of drive 1 may drive (about 30 fF), and a change must often take its signal from such a
cell, 50 to 90 um from the nearest group. The NOR2 stays weak even at drive 4, because of its
stacked p-channel devices, so a change uses it where its output stays within its group or reaches
the next inverter. A group grows from 124 um2 to 209 um2 of cells, which adds about 23,500 um2 over
276 groups and raises the utilization of the routed block by about half a point (run 13).

Timing repair after the spares would size each spare flop down to its one scan load, so the flops
take their group's master again once the clock tree is built, and are kept from later repair.
The cells whose outputs a change takes across the block get the same drive in the base: the banks'
``saturated`` registers, which Change B reads, and the cells that drive the D pins of the ``MODE``
spare bit's copy and of each lane's full-scale step and update registers, which Change A reads. At
drive 1 they reach only about 100 um, less than the distance to a free spare inverter in the
crowded centre channel (runs 13 and 14).

The reset-hold change
---------------------

The east data registers load on their valid bit and not reset (``dsc_output``), so that at the
edge where reset takes hold they keep the beat delivered before it. The layouts released before
this change have it in metal, on spare cells, as a script on each routed database
(``flow/eco_hold.tcl``), and make rebuilds those databases from the RTL that ``frozen/`` takes back
to their source. Each stream's load comes from one valid register (``east_valid`` for the pixel
results and the configuration unit's ``rsp_valid`` for responses), whose bit synthesis and repair
have spread over a tree of buffers and inverters. The script cuts that tree
where everything below reaches the stream's own east registers, or the derivative's output clock
gates, and drives the cut from the nand of the valid bit and the inverted east reset, with an
inverter after it. Where only the inverted valid bit can be tapped it takes a nor2 instead, which
then drives one inverter alone, because a nor2_4 on eight loads reached 0.58 ns of slew at ss. The
stitching took scan inputs from the same trees, and each is moved to the tree's root, which carries
the same bit, before the cut is chosen. The cut stays below any repeater whose net is driven more
weakly than an inverter of drive 4, so that the new gates take the valid bit from a net that can
carry it the 150 to 200 um to the nearest spare group that keeps the reach rule, and a driver takes
at most eight cut pins. Base 1.1 and the respin take 4 gates, the grade's revision 2 takes 5 and the
derivative's revision 2 takes 12, where the east end of its channel has fewer free groups (run 25).

The 100 MHz grade
-----------------

A second grade of the block runs ``clk`` at 10.0 ns and drops into the same site of the chip top.
Its outline, pins, met5 straps, port budgets in ns and cycle behaviour are those of the 78 MHz
grade, and its clock insertion stays within 0.15 ns of base 1.1's mean at each corner. It is built
from the same RTL and scripts into ``build/g100`` (``make GRADE=100``), with constraints that set
the period and source the base's. Its own settings are in ``flow/config_route_grade100.tcl`` and
``flow/config_grade100.tcl``.

Budgets at 10.0 ns
~~~~~~~~~~~~~~~~~~

A register-to-register path at ss gets the period less the 0.38 ns uncertainty, the capture flop's
setup (about 0.45 ns for sdfxtp at ss, derate included), the skew and the 5% on-chip variation on
the unshared part of the tree. Below a slice tap that part is about 1 ns on each side (0.1 ns of
variation), and between a bank tap and a slice tap about 2 ns (0.2 ns). The data then has
(10.0 - 0.38 - 0.45 - 0.15 - 0.1) / 1.05 = 8.5 ns at nominal delay, or 8.4 ns for the column merge,
against 11.2 ns at 12.82 ns. The memories keep their corner factors (2.10 late at ss). The ports
keep the delays that the frame buffer and the defect merge take outside the block, so a register at
the pin has 10.0 - 5.1 = 4.9 ns in and 10.0 - 6.4 = 3.6 ns out.

======================================  ==================  ======================================
Path                                    Budget at 10.0 ns   Slack at ss, sign-off of run 17 (ns)
======================================  ==================  ======================================
pass-2 segment select                   8.5 ns of data      +0.756, the worst of the grade
sweep sums from the bin registers       8.5 ns of data      +0.874
column merge across the centre channel  8.4 ns of data      +0.913
read register to ``din0`` (loop)        one cycle           +2.190
``dout1`` to read register              one cycle           +2.263
full-scale counter                      one cycle           +2.266
input ports                             4.9 ns inside       +1.969, registered at the pin
output ports                            3.6 ns inside       +1.588, registered at the pin
======================================  ==================  ======================================

Synthesis at 10.0 ns misses on 38 register groups by up to 0.86 ns with wires estimated from
fan-out, and placement's repair closes them all by sizing and buffering (run 15). No path needs
a pipeline stage, a faster loop or a moved read register, so the grade's RTL is the base's and
``grade100/`` holds no patch. The derived worst turnaround therefore stays at
1,474 + 200 x 11 = 3,674 cycles, and the 326 cycles of room under 4,000 are unused.

Clock tree
~~~~~~~~~~

The grade uses the base's tree with two changes. Leaf buffers stop at drive 4, because a
``clkbuf_2`` leaf of nine registers reads 171 ps of slew at typical against sign-off's 150 ps. The
macros' clock pins join the balanced set of the balancing rounds, because at 10.0 ns their spread
against their own read registers counts in the read-modify-write loop. The skew at ss was over its
bound in release 1.2 (0.163 ns in run 17, 0.203 ns in run 16): the tree stage evens out the gate
copies under each slice tap with delay cells of 0.20 to 0.29 ns at ss, and the rounds after routing
run out of resizes that help. No clock cell gives a finer step at ss, so revision 2 of the grade
(release 1.3) trims the layout after the rounds by differences: swaps between masters of one kind
whose delays differ by a few picoseconds, registers moved from a late leaf to a nearby early one of
the same clock, and a leaf driver moved for a longer leaf wire, each with the clock slew within
0.2 ns at ss and each round kept only where the routed layout measures better. Equal wire lengths
from a tap to its gate copies are no remedy, since a detour loads the tap and delays every register
under it. The trim takes the skew at ss to 0.144 ns (runs 18 and 19), with tt at 0.099 ns and ff
at 0.080 ns.

Power
~~~~~

The memories draw 7.7 mW each at 10.0 ns (6 mW at 78 MHz scaled with the clock), 61.6 mW for
eight. With the base's 27.2 um met5 pitch the drop stays well inside 3%, but the single via4 cut
where a met5 strap crosses a macro's met4 ring would carry about 1.2 times its DC limit. The grade
therefore widens the ring's met4 under each strap, inside the macro's halo, so that each crossing
holds two cuts (``ring_crossing_cuts``), while the straps stay where they are.

The compact derivative
----------------------

The next full-mask stepping places the block in a smaller site of the chip top, at most 3,400 um
west to east and 1,280 um north to south. The derivative carries the respin's RTL (the base RTL with
Change A and Change B, patched by make into a copy), the base's constraints, clock, corners, port
budgets, spares, scan and cycle behaviour, and the same signals on the same edges in the same order
as base 1.1. Its floorplan was designed again from the data flow and from its first placements,
rather than scaled from the base's.

Site and channels
~~~~~~~~~~~~~~~~~

The core takes whole rows. 466 rows of 2.72 um give a core 1,267.52 um high and a die of
3,399.86 x 1,278.40 um (4,346,300 um2); 467 rows would make the die 1,281.12 um high, over the
site. The width stays the base's, since it is set by the two rows of four macros: 4 x 683.10 um of
macros, 120 um between columns and 149.1 um at each end.

Two macro rows take 833.08 um of the height, which leaves 434.4 um for the centre channel and the
two port-0 channels. With the base's 84 um port-0 channels the centre channel would be 267.5 um,
and its horizontal tracks fall from about 2,040 in the base to about 790. The first placements
showed that this is what limits the derivative: global routing overflowed only on the horizontal
layers of the centre channel, while met2 and met4 stayed under 35% (runs 20a to 20e). A port-0
channel carries only the 38 port-0 wires of each memory (``din0``, ``wmask0``, ``addr0[1:0]``),
which come round the macro from the column channel to its west, and rows for taps and spares. So
the port-0 channels narrow to 41.1 um (15 rows, the macros' port-1 edges still 0.8 um past a 6.9 um
routing boundary), and the centre channel grows to 350.3 um. The loop wire from the read register to
``din0`` runs round the macro by the west column channel, so the channel's height does not enter
it. Run 21 measures 1,523 um or more of wire on the worst loop paths, over the 1,200 um budget that
was set for the base, with more than 3.3 ns of slack at ss.

==================================  ====================  ====================
Size                                Base 1.1              Compact derivative
==================================  ====================  ====================
die                                 3,399.86 x 1,708.16   3,399.86 x 1,278.40
core rows                           624                   466
port-0 channels, north and south    84 um                 41.1 and 43.0 um
centre channel                      695 um                350.3 um
column channels, end channels       120 um, 149.1 um      120 um, 149.1 um
utilization at the floorplan        46%                   61%
==================================  ====================  ====================

Region densities
~~~~~~~~~~~~~~~~

At global placement the block has about 396,000 um2 of cells without taps, and about 460,000 um2
at the end with the clock tree, the spares and repair. The centre channel is 3,390.66 x 350.3 um,
1.19 mm2. In base 1.1 the thresholding engine, marginal, sweep, configuration and classifiers sat
between x = 2,040 and 3,060 um, and at the base's placement density of 0.65 the derivative packed
them the same way, into the channel's east half at 55 to 58% with its west half under 25%. Global
routing then overflowed by 2,848 tracks (run 20a). Spread over the channel from x = 500 um to the
east end, the same cells come to about 36%, so the placement density is 0.42, which the placer
holds locally. At that density the units fall along the channel in the order of the data flow
(global placement of run 21):

======================================  ==============  ===============================
Unit                                    x (10% to 90%)  Why it lands there
======================================  ==============  ===============================
marginal                                605 to 1,201    two 23-bit buses only, so it
                                                        takes the emptier west half
sweep and multiply array                1,254 to 2,264  where the column merges' buses
                                                        meet
thresholding engine                     1,604 to 3,017  between the marginal and the
                                                        outputs
configuration, classifiers, outputs     3,033 to 3,390  at the east pins
bank logic                              port-1 edges,   read register beside ``dout1``,
                                        west column     the rest toward the port-0 pins
                                        channels
======================================  ==============  ===============================

Partial placement blockages of three kinds, held during global placement only, shape the rest. The column
and end channels beside the macro rows and the column channels' mouths keep to 25% of the
placement density (about a tenth of their area), since their vertical tracks carry the wires to
the macros' side pins and the mouths are where those turn into the centre channel. The stretch from
x = 1,700 to 1,870 um, where the multiply array gathers the sweep's 256 bits, keeps to 83% (about
35%). Region fences for the units were tried first and failed: the placer bunched each unit's
registers at one end of its fence and pushed the bank logic out of the channel, and repair then
added 3,298 buffers for -3.6 ns of setup (run 20b). With these settings the first global route
overflows by 36 tracks on 33 edges against the router's adjusted capacity, every such edge has free
tracks, and the tightest area is 97% of what detailed routing can fill. Detailed routing ends with
no violation (run 21).

Power
~~~~~

The straps keep the base's 27.2 um met5 pitch and are the supply pins, fed at both ends. Only the
straps over the channels carry the cells' current to the rails, and the centre channel is crossed
by 13 straps of each net against 25 in the base, so each carries about twice the base's current.
With 60 mW of cells, 2.6 mA a strap spread along 3.39 mm of 0.018 ohm/um
and fed at both ends drops I R L / 8, about 20 mV or 1.1%, and the drop analysis of the placed block
with the straps fed only at their ends gives 0.81% at 65.5 mW at ss (``make DERIVATIVE=compact
ir-placed``, run 21). Every ring crossing has the grade's second via4 cut, since one cut
carries 0.955 of its limit in the base.

Clock tree
~~~~~~~~~~

The derivative uses the base's tree: a trunk along the middle of the centre channel, eight slice
taps, a tap for each bank, gate copies and leaf trees. As in base 1.1 the memories' clock pins stay
outside the balanced set at 78 MHz, since the loop into ``din0`` has more than 2 ns of slack, and
the clock report gives their spread. The channel is long and narrow, so a clock gate's registers
within one slice can spread up to 400 um along it, and with the base's tree the engine's slot
gates drove over 500 um of wire to their leaves and were the latest branches. The balancing rounds
stopped at 0.204 ns at ss (run 21a). The derivative therefore gives every part of a gate's
registers wider than 150 um a gate copy of its own (``clock_gate_copy_span``), which made 228
copies in place of 71, and the balancing rounds then end at 0.118 ns at ss. It also has the
grade's clock trim turned on, which stops at once when the rounds end within its 0.13 ns aim (run
21).

Power recovery in the compact derivative
----------------------------------------

The next stepping's supply plan allows each tap 85 mW at 78 MHz, averaged over a frame. The figure
is sign-off's power of the final netlist with extracted parasitics at tt, over the whole workload run
of the testbench (21,539 cycles at 12.82 ns, no power window), with the specification's 6 mW added
for each memory. Revision 1 of the derivative draws 111.7 mW there (run 21), so revision 2 of the
derivative closes the gap with clock gates in its RTL and nothing else changes at its ports. The
gates are a patch of the derivative's own (``compact/power.patch``), applied after the two late
changes to its copy of the RTL, so the base, the respin and the grade are built as released.

Budget
~~~~~~

Run 22 splits run 21's figure. The memories take 82.7 mW: 48 mW are the specification's 6 mW a
memory, which no design change moves, and 34.7 mW are their Liberty power. The typical view charges
13.8 pJ for each rise and each fall of ``clk0`` and ``clk1`` whatever the chip selects do, so a
free-running pin costs 2.15 mW at 78 MHz and the sixteen pins 34.5 mW. Only a stopped clock saves
any of it. The cells take 29.0 mW: the clock tree 12.3 mW (4.6 mW of it the trunk), flops 11.3 mW
and logic 5.3 mW.

The workload runs the initial clear (534 cycles), pass 1 (8,192 beats), the turnaround (1,740
cycles, with sweep A reading every word in 528 cycles and sweep B reading and clearing every word in
524), pass 2 (8,192 beats) and 100 packet beats. A memory port works in every cycle of the clear and
of the sweeps, in pass 1 only when a lane's bin falls in its bank, and never in pass 2. With one
closing edge after each run of accesses (see below) port 0 is clocked in 19.3% of the cycles and
port 1 in 16.4% (``make DERIVATIVE=compact access-counts``), which brings the memories' Liberty power
to about 6.4 mW and the tap to about 83.5 mW. That leaves only 1.5 mW, and the margin rests on the
workload's mix of banks, so the registers that idle most are gated as well. From the same counts
the bank, lane-feed, merge, classifier and output registers need 28%, 45%, 5%, 38% and 39% of the
edges, which run 22 puts at 6.5 to 10.3 mW of saving, and the tap at 73 to 77 mW.

Memory clocks
~~~~~~~~~~~~~

Each memory port has a clock gate inside the memory wrapper, behind the project's clock gate
wrapper. The macro registers its chip select at the rising edge and builds its word-line and sense
enables from the inverted clock and that registered select, so a port whose clock stopped low right
after a selected edge would keep its row open, and a write through the other port, or a later
clear, would meet it. Each port is therefore clocked at every edge where its select is active and at
one closing edge after its last access: the gate's enable is the select at the coming edge or at the
edge before, which takes one flop a port. Port 0's select is a register output. Port 1's is the
command and a 9-bit address compare, which still leaves most of the cycle to the gate's latch. The
bank reads ``dout1`` only in the cycle after a read, and the macro holds it while its clock stops.
In scan shift the chip selects stay forced off and the gates' test enables, tied to ``scan_en``, let
the clocks run. The "was selected" flops are set by reset, so a port selected at the reset's first
edge still gets its closing edge, and no gate enable is unknown after reset.

The gates stand beside their macro's clock pins and hang on the bank's own tap, and the macros' pins
stay outside the balanced set at 78 MHz as in revision 1. The gate adds its delay to the macro's
insertion. That costs the read data into the read register and the hold margin at the macro's inputs
at ff, and gives the other inputs more time. Hold at the macros' inputs stayed above 0.16 ns, so
the gates take their clock from the bank's tap and no delay cell was needed. The loop into ``din0``
lost 1.2 ns but keeps +2.18 ns. Its worst path starts at a select register of the modify stage, which
is reset and stays on the free clock, and the loss was not traced further:

===================================  =========  =========
Path, worst (``make memory-paths``)  Run 21     Run 23
===================================  =========  =========
loop into ``din0``, setup at ss      +3.334 ns  +2.176 ns
``dout1`` into the read register     +3.635 ns  +3.181 ns
hold at ``din0``, ``wmask0``, ff     +0.187 ns  +0.167 ns
hold at ``addr0``, ``csb0``, ff      +0.214 ns  +0.227 ns
hold at ``addr1``, ``csb1``, ff      +0.149 ns  +0.166 ns
===================================  =========  =========

Idle units
~~~~~~~~~~

A pass-2 beat may arrive at any time, inside pass 1 or outside any pass, and must leave 5 cycles
later, and a pass-1 beat of the next frame may arrive during the turnaround. So every unit gate is
enabled by the valid bit of the beat or command entering its stage, never by a data value or by the
frame sequence. The valid bits themselves, and every register that is reset, stay on the free clock.

============================================  ======  =========  ===================================
Gate                                          Copies  Registers  Enable
============================================  ======  =========  ===================================
bank fetch stage (``u_gate_fetch``)           8       15 each    a command enters the bank
bank modify stage (``u_gate_modify``)         8       46 each    a read or write in the fetch stage
bank forwarding entries (``u_gate_forward``)  8       64 each    an update in fetch or modify
lane feed head (``u_gate_head``)              2       12 each    a command or update enters the lane
lane feed stage of bank *b*                   8       12 each    that stage's command mask bit
column merge (``u_gate``)                     4       34 each    the sweep's merge valid
classifier first stage                        2       46 each    a pass-2 beat enters
classifier second stage                       2       28 each    the first stage's valid
east pass-2 stage (``u_gate_east``)           1       58         the second stage's valid
output pixel registers                        1       56         the east stage's valid
output response registers                     1       32         a response beat
============================================  ======  =========  ===================================

Clock tree
~~~~~~~~~~

Revision 2 has 155 clock gates where revision 1 had 94. Most of the new ones are in the banks, whose
registers line a macro's port-1 edge over about 680 um and reach round it into the port-0 channel,
and the derivative's rule that splits a part wider than 150 um gives each bank gate four to six
copies. Hung on the slice taps beside them, as other gates' copies are, those copies arrived up to
0.25 ns apart and the rounds ended at 0.279 ns at ss (run 23a). A bank's gates and all their copies
therefore stay on the bank's own tap, which also clocks the memory's port gates, and the rounds then
end at 0.161 ns and the trim at 0.157 ns (run 23b). The last picoseconds come from a few leaves,
such as one that a split at the median left with registers 440 um apart on both sides of a macro.
Tighter trees below the gates, one gate a bank stage, a smaller split span and regrouping by the
nearest part each came out worse (runs 23c to 23e and the attempts of run 23), and so did keeping a
bank gate's registers on either side of a memory in copies of their own (run 24a). What held the
last rounds was that leaf: the balancing rounds stopped on it, since no resize makes it earlier,
and the trim could not move its register to the copy that runs beside it, because the trim measured
its reach between the two leaves' drivers. The derivative's trim now measures the reach from the
register to the driver of the leaf that takes it, and the balancing rounds run a second time after
the trim, when the ends are leaves that a resize can move. The skew at ss is then 0.144 ns, with
0.133 ns at tt and 0.106 ns at ff (run 24).

The gate copies cost clock power: the trunk and the taps' trees draw 5.0 mW (4.6 mW in revision 1),
and the clock tree in all 13.1 mW against 12.3 mW, while the flops fall from 10.1 to 5.4 mW and the
logic from 5.3 to 2.1 mW (run 23). Sizing down cells with large setup slack after routing was
weighed on 23b's routed layout: the router's power recovery would resize 4,151 cells, which together
draw 0.95 mW, and take the worst setup slack from +1.75 to +0.55 ns, so it could save a few tenths of
a milliwatt for a new route of some 8,000 nets. Built as a stage after the second balancing (run
24), it resized 3,007 cells and drew 0.34 mW more than without it, since the nets that it routed
again loaded the clock trunk through their coupling and the skew at ss rose to 0.265 ns; a form
that held the nets near the trunk did not route. It is not part of the flow.

Peak and drop
~~~~~~~~~~~~~

The 85 mW is a frame's energy over its time. In sweep B every memory port is clocked in each cycle,
so for 524 cycles, 6.7 us a frame, the tap draws about what revision 1 draws, and the four taps'
sweeps coincide. The drop and the supply current density are therefore checked over sweep B's
window as well as over the whole workload (``make DERIVATIVE=compact check-current-sweep``, with
``signoff/pembroke_dsc_compact_sweep.toml``), and the integration notes give both draws.
