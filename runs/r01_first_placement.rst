Run 1: first synthesis and placement of the whole RTL
=====================================================

The first synthesis of the complete RTL, followed by the floorplan, scan swap, stitching and
placement, decided the sweep width and showed whether the RTL needed restructuring before layout.
Run with ``make cell-counts place timing`` at the slow corner (ss, 1.60 V, 100 C), 8 threads.

Cell count and sweep width
--------------------------

=============  ===========  =========
Sweep width    Cells        Registers
=============  ===========  =========
8              24,571       6,994
4              23,825
=============  ===========  =========

Width 4 saves about 750 cells, against the 6,000 estimated. Both counts lie below the 38,000-cell
estimate, and width 8 lies nearer to it, so ``SWEEP_WIDTH`` stays at 8. The count keeps every
register of the RTL (synthesis is told to keep registers so that register-by-register equivalence
and sign-off's RTL comparison can pair them).

Placement
---------

The core came out at 3,390.66 x 1,697.28 um (5.755 mm2) at 45.95% utilization at the floorplan and
47.18% after placement repair. After placement the block had 34,732 cells besides 45,618 taps and the
8 macros; about 9,600 of the cells were buffers and inverters added by timing-driven placement and
repair. Global routing of the placed design showed no overflow; the tightest tile (110% of what
detailed routing can fill) lay in the centre logic, not at a channel mouth, so no blockages were
added.

First placement pulled the west port registers 2.3 mm into the die. They are now held in regions
within 40 um of their pins.

Timing at placement (slow corner, ideal clocks, 5% derates, 0.38 ns uncertainty):

======  ============  ====================================================
Mode    Worst slack   Worst path
======  ============  ====================================================
func    +0.587 ns     ``u_thresh.u_divider.shift[19]`` to ``remainder[19]``,
                      50 cells of which 12 buffers
shift   +18.2 ns      memory read to the read register
======  ============  ====================================================

Report excerpt (``build/flow/timing_func.txt``)::

   slack  cells buffers  start -> end
   0.587     50     12  u_thresh.u_divider.shift[19]$_DFFE_PP_/Q -> u_thresh.u_divider.remainder[19]$_DFFE_PP_/D
   0.794     42      9  u_thresh.entries_high[1]$_DFF_P_/Q -> u_thresh.sums_count_high[23]$_DFF_P_/D
   0.900     29      4  u_thresh.u_sqrt.root[3]$_DFFE_PP_/Q -> u_thresh.reach_low[18]$_DFFE_PP_/D
   0.913     35      8  u_sweep.offset[2]$_DFF_P_/Q -> u_sweep.offset_first[29]$_DFF_P_/D

The bank loop had room: read register to ``din0`` +3.9 ns, memory ``dout1`` to the read register
+4.6 ns. Port paths showed +3.7 to +4.3 ns. The placed timing is within the 5% bound (no worse than
-0.64 ns) in both modes, so no RTL path was restructured. Hold was not checked at this stage.

Equivalence of the placed, stitched netlist with the RTL (``scan_en`` held at 0) passed. A netlist
with one gate changed by hand was reported unequal.
