Run 15: the 100 MHz grade, diagnosed at 10.0 ns
================================================

The plan expected the release 1.1 RTL to miss 10.0 ns on several paths, taking its figures from
layouts closed at 12.82 ns: the column merge add about 0.77 ns short (+2.05 ns at 12.82 ns), the
full-scale counter and the threshold sums at -1.28 ns in synthesis, and the read-modify-write
loop into ``din0`` at about -0.33 ns (+2.49 ns at 12.82 ns in run 4). Run 15 builds the same RTL
at 10.0 ns with ``make GRADE=100 layout`` at commit 3cfb407 (synthesis, placement, scan, spares,
clock tree, routing, balancing and fill, all with the grade's constraints) and times it at every
stage. Sign-off's timing (``signoff run signoff/pembroke_dsc_100.toml --only timing``) was run on
the filled layout. The grade's RTL is the plain copy of ``rtl/``, since ``grade100/`` holds no
patch.

Synthesis misses 10.0 ns on 38 register groups, by up to 0.86 ns, with ideal clocks and wires
estimated from fan-out. Layout closes every one of them. Placement's repair takes the worst slack
to +0.582 ns with estimated wires, and sign-off reads +0.655 ns at ss on the routed layout, with
propagated clocks and the 5% OCV. Hold at ff is +0.099 ns. The paths that the plan named are all
met with room. They had that room at 12.82 ns only because the flow had no reason to size them.

Path groups
-----------

Each row is the worst endpoint of a register group (bits and cell suffixes stripped) at ss, in
functional mode. Synthesis slack is from the synthesis report of all endpoints (a one-off copy of
the synthesis script with ``report_checks -path_count 40000 -format end``), placed slack from
``flow/path_groups.tcl`` on ``5_placed`` with estimated wires and ideal clocks, and routed slack
from ``flow/path_groups.tcl`` on the filled layout with sign-off's ss parasitics and propagated
clocks, which is within 4 ps of sign-off's own setup figures on the rows that both report.
Cells count the logic depth of the routed path, buffers and inverters included, and wire is the
routed length of the nets along it.

=====================================  =========  =======  =======  =====  =========  ==============================
Group (endpoint)                       Synthesis  Placed   Routed   Cells  Wire (um)  Start of the routed path
=====================================  =========  =======  =======  =====  =========  ==============================
``u_sweep.count_sum``                  +0.247     +0.881   +0.655   27     1,106      ``u_sweep.word_bins[51]``
``u_sweep.first_moment``               +0.103     +0.726   +0.656   12     826        ``u_sweep.word_bins[54]``
``u_classify0.stage_seg`` (pass 2)     +0.748     +0.913   +0.681   18     1,191      ``u_input.p2_valid``
``u_merge_c0.bin_hi`` (column merge)   +1.551     +1.176   +0.747   19     1,853      ``u_bank_r1_c0.read_word[16]``
``u_thresh.reach_low``                 -0.686     +0.582   +0.753   26     307        ``u_thresh.u_sqrt.root[6]``
``u_sweep.square_count``               -0.560     +0.609   +0.796   26     405        ``u_sweep.offset_square[3]``
``u_thresh.state`` (divider)           -0.445     +1.022   +0.807   29     589        ``u_thresh.u_divider.shift[1]``
``u_sweep.offset_first``               -0.847     +0.971   +0.816   22     633        ``u_sweep.offset[1]``
``u_thresh.sums_weight_low``           -0.394     +1.266   +0.853   29     768        ``u_thresh.entries_low[1]``
``u_thresh.u_divider.remainder``       -0.252     +1.154   +0.961   26     796        ``u_thresh.u_divider.shift[19]``
``u_thresh.levels_sum_high`` (sums)    -0.049     +0.915   +0.969   20     425        ``u_thresh.sums_group[3]``
``u_thresh.reach_high``                -0.859     +1.167   +0.988   22     677        ``u_thresh.k_factor[2]``
output ports (``px_out_valid``)        +2.399     +1.928   +1.758   2      67         ``u_output.px_out_valid``
``din0`` of ``u_bank_r0_c1`` (loop)    +2.136     +1.683   +1.860   20     1,490      ``u_bank_r0_c1.select_count[4]``
``u_input.full_scale_count``           -0.296     +1.993   +2.075   20     308        ``u_input.full_scale_running[0]``
input ports (``u_input.port_*``)       +3.905     +2.521   +2.175   1      123        ``scan_in[5]``
``read_word`` from ``dout1``           +3.511     +2.723   +2.256   3      366        ``u_sram/dout1[12]`` of r1_c3
=====================================  =========  =======  =======  =====  =========  ==============================

The rows name each group's worst endpoint at the routed stage. At the other stages the worst
endpoint of a group can be another bit or bank. The other synthesis misses are
the threshold unit's square root, mean square, split and boundary registers (-0.006 to -0.716 ns),
the sweep's term and second-moment sums (-0.608 and -0.084 ns), and the macros' chip selects from
``scan_en`` (-0.068 to -0.530 ns), which only the flow's constraints time, since each sign-off mode
holds ``scan_en`` constant. Every one of them is met after placement.

What limits the grade
---------------------

Nothing in the logic. The worst routed paths are the sweep's moment sums from the bin registers
(about 1 mm of wire and 12 to 27 cells), the pass-2 segment select and the column merge, all with
+0.65 to +0.75 ns. The loop into ``din0`` keeps +1.86 ns because layout sized its select and
increment for 10.0 ns, and the half-cycle path from ``dout1`` to the read register has +2.26 ns,
so moving the read register along the route (review finding G1) is not needed and was not made.
No pipeline stage is added and the derived worst turnaround stays at 3,674 cycles.

What the grade does miss is the clock tree. The project's clock report reads a skew of 0.224 ns at
the registers at ss, over the 0.15 ns bound, after three balancing rounds (0.309, 0.255 and 0.226
ns). Sign-off's clock check fails on 15 register clock pins at the typical corner, up to 171 ps
against 150 ps, below two leaves that the tree's balancing had cut to ``clkbuf_2`` (0.27 ns at
ss). Run 16 works on these.

========================================  =====================  =====================
Figure                                    Base 1.1 (run 11)      Grade, run 15
========================================  =====================  =====================
clock period                              12.82 ns               10.0 ns
synthesis worst / total slack             -1.283 / -58.2 ns      -0.859 / -44.9 ns
synthesized cells                         24,333                 26,495
setup slack at ss, sign-off               +2.054 ns              +0.655 ns
hold slack at ff, sign-off                +0.088 ns              +0.099 ns
instances (with taps and spares)          86,795                 89,112
standard-cell area                        463,323 um2            474,157 um2
clock skew at the registers, ss           0.116 ns               0.224 ns (fails)
mean insertion at ss / tt / ff            4.147 / 2.321 / 1.564  4.270 / 2.385 / 1.610
clock pin slew at tt, sign-off            within 150 ps          171 ps (fails)
========================================  =====================  =====================

Not checked in this run: the testbench, the layout and decks, power, drop and the project's
checks other than the clock report. They were run on the layout that the grade ships with.
