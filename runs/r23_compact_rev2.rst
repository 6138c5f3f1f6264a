Run 23: the compact derivative, revision 2 at 76 mW
===================================================

Revision 2 of the compact derivative adds the power patch (``compact/power.patch``, applied after
both late changes) to the derivative's RTL: a clock gate on each memory port with one closing edge
after each run of accesses, and gates on the bank, lane-feed, column-merge, classifier and output
registers, each enabled by the valid bit that enters its stage. The floorplan, pins, grid, spares,
scan and every setting of revision 1 are kept. Synthesis gives 24,793 cells by sign-off's count,
with 155 clock gates (revision 1: 24,237 and 94). The layout was built five times (23a to 23e), each from the spares
stage on, and 23b is kept: it gives sign-off's power of 76.1 mW over the workload, 35.5 mW under
revision 1 and 8.9 mW under the goal, but its skew at ss stays 6 ps over the clock tree's bound.

Attempts
--------

Every attempt has the same netlist and placement. What changed is how the clock tree stage hangs
the new gates on the tree. Skew is at the registers at ss: after the stage's own balancing on trial
routes, and on the extracted wires after the balancing rounds and after the trim. WNS is the flow's
at ss after detailed routing, and power sign-off's on the workload at tt. Sign-off's power needs
routed nets (on a placed layout its extraction found none), and the skew that separated the
attempts is measured on the routed wires, so each attempt was judged on its routed layout, and the
power was run on the first two, 23a and 23b.

===  ========================================  ======  ==========  ========  =====  ========  ==========  =======
Run  Tree                                      Copies  Tree stage  Rounds    Trim   Overflow  WNS routed  Power
===  ========================================  ======  ==========  ========  =====  ========  ==========  =======
23a  bank gates' copies on the slice taps      308     0.381 ns    0.279 ns  0.279  52        +1.186 ns   76.4 mW
23b  every part of a bank's gates on its tap   301     0.292 ns    0.161 ns  0.157  59        +1.784 ns   76.1 mW
23c  23b, bank gates split by count only       236     0.254 ns    0.200 ns  0.192  36        +1.232 ns   not run
23d  23b, every leaf tree built to 0.06 ns     301     0.338 ns    0.235 ns  0.229  63        +1.547 ns   not run
23e  23b, trees below the gates built to 0.06  301     0.311 ns    0.175 ns  0.169  93        +1.796 ns   not run
===  ========================================  ======  ==========  ========  =====  ========  ==========  =======

In 23a the bank gates' copies, split by the derivative's 150 um span, hung on the slice taps next to
them while the gate itself stayed on the bank's tap, so one gate's copies arrived up to 0.25 ns
apart (the modify stage of a bank from 4.337 to 4.550 ns). 23b keeps every part of a bank's gates on
the bank's own tap, and that change is in the flow. The trims of 23c and 23d were stopped by hand
after 28 and 5 rounds, when they no longer moved. Four more attempts were run from 23b's settings
and are not kept: a split span of 120 um (417 copies, 0.293 ns after the trim), a regrouping that gave
each register the part whose centre is nearest (281 copies, 0.309 ns), the same with 0.06 ns trees
below the gates (stopped in the tree stage at 0.499 ns), and, after the release run, moving only the
registers farther than the span from their part's centre to the nearest part (297 copies, 0.183 ns
after 18 rounds of the trim, stopped by hand). The trim was also run again on 23b's
balanced layout with a wider window (0.145 ns), a longer net length (450 um), more register tries,
a register reach of 450 um, 4 rows and a 300 um detour. With the reach of 450 um, alone or with the
rows and the detour, it ends at 0.155 ns, and the others at 0.157 to 0.161 ns. These were run by
hand on a copy of 23b's stages with the Makefile's trim loop, and none is kept.

23b's ends at ss are a spare flop on a leaf of bank r0_c3's tap (4.203 ns) and the modify stage of
bank r1_c0 (4.359 ns). Eighteen of 7,446 registers lie outside the best 0.145 ns window. The late
copy of r1_c0's modify gate drives a leaf 440 um long, whose driver sits in the west column channel
between a write-mask register in the port-0 channel and a read register on the port-1 edge: the
split at the median left them in one part of seven registers, which is under the two halves of four
that a further split needs. Regrouping by the nearest part fixed that leaf but moved the balance
elsewhere (0.309 ns). The tree stage's own balancing ends at 0.25 to 0.34 ns with the new gates,
against 0.19 ns in revision 1, and the rounds after routing only resize cells, so the trim is left
with the last few picoseconds and has no move for them (its detours find no free place beside the
bank logic). The skew at ss is therefore listed (``clock_report_compact`` in ``signoff/pending``).

Power
-----

Sign-off's power over the whole workload at tt, with the 8 x 6 mW of the specification, and run
21's for revision 1 on the same workload. ``make DERIVATIVE=compact power-units`` splits the
instance table.

===========================  ==========  ==========
mW at tt, workload           run 21      run 23b
===========================  ==========  ==========
macros, 8 x 6 mW                  48.00       48.00
macros, Liberty                   34.74        6.33
clock tree                        12.33       13.05
flops                             10.10        5.44
logic                              5.30        2.10
spare flops on clock leaves        1.23        1.23
total (sign-off's power_mw)      111.69       76.15
===========================  ==========  ==========

=================  ==========  ==========  ====================================================
unit               run 21      run 23b     what changed
=================  ==========  ==========  ====================================================
banks (8)               44.13       11.20  port gates on the macros (34.74 to 6.33 mW); fetch,
                                           modify and forwarding gates (flops 4.05 to 0.96,
                                           logic 2.44 to 0.68, clock 2.91 to 3.23 mW)
lane feeds (2)           1.28        0.90  head and bank-stage gates
column merges (4)        2.01        0.16  merge gates on the sweep's merge valid
classifiers (2)          0.87        0.51  first and second stage gates
output path              0.77        0.43  ``u_output`` and the east pass-2 stage
clock trunk              4.61        4.96  more gate copies on the taps (301 against 228)
input stage              1.93        2.13  no gate; its clock leaves grew
engine, sweep,           6.80        6.61  unchanged logic, its trees rebuilt
marginal, config
=================  ==========  ==========  ====================================================

Each group of gates against the power it saved, taken as its unit's power in run 21 less that in
run 23b, so that the gates' own power and their trees are counted in:

=======================================  =====  ===================  =====================================  ========
gates                                    gates  registers            enable                                 saved mW
=======================================  =====  ===================  =====================================  ========
memory port gates (clk0, clk1)           16     16 macro clock pins  the select now or at the edge before   28.41
bank fetch, modify and forwarding gates  24     1,000                a command, a read or write, an update  4.52
lane feed head and bank-stage gates      10     120                  a command or update entering           0.38
column merge gates                       4      136                  the sweep's merge valid                1.85
classifier first and second stage gates  4      148                  a pass-2 beat entering the stage       0.37
east pass-2 stage and output gates       3      146                  the stage's valid, a response          0.34
=======================================  =====  ===================  =====================================  ========

The port gates save 28.4 mW, close to run 22's estimate of 28.3 mW, and the cells draw 7.1 mW less
(28.95 to 21.82 mW), net of the new gates and the larger tree, within run 22's estimate of 6.5 to
10.3 mW for the unit gates. The port
clocks were counted at the macros' pins per phase (``make DERIVATIVE=compact access-counts``): port
0 is clocked in 19.3% of the cycles and port 1 in 16.4%, with 4 reset edges a port more in the
initial clear.

Over sweep B alone (``make DERIVATIVE=compact check-current-sweep``) the tap draws 113.8 mW (run 21:
113.3 mW), the drop is 0.464% (0.458%) and the worst via4 carries 0.713 of its limit (0.702). Over
the whole workload the drop is 0.307% (0.448%) and the worst via4 0.476 (0.692).

Memory ports
------------

``make DERIVATIVE=compact memory-paths`` on the final layouts, each corner with its extracted wires:

==================================  =============  ==============
worst path                          run 21         run 23b
==================================  =============  ==============
port 0 gate enable, setup at ss     no gate        +9.293 ns
port 1 gate enable, setup at ss     no gate        +5.696 ns
loop into ``din0``, setup at ss      +3.334 ns      +2.176 ns
``wmask0``, ``addr0``, ``csb0``      +8.906 ns      +9.656 ns
``addr1``, ``csb1``                  +4.878 ns      +5.673 ns
``dout1`` into the read register     +3.635 ns      +3.181 ns
hold at ``din0``, ``wmask0``, ff      +0.187 ns      +0.167 ns
hold at ``addr0``, ``csb0``, ff       +0.214 ns      +0.227 ns
hold at ``addr1``, ``csb1``, ff       +0.149 ns      +0.166 ns
hold at the gate enables, ff        no gate        +0.366 ns
==================================  =============  ==============

Hold at the macros' inputs stays above 0.16 ns, so the gates take their clock from the bank's tap
and no delay cell was needed. The loop into ``din0`` lost 1.2 ns and keeps +2.18 ns. Its worst path
starts at ``select_count`` of bank r0_c2's modify stage, a reset register on the free clock, and
the loss was not traced further. The memories'
clock pins arrive within 0.141 ns of each other at ss, 0.014 ns after the registers' mean.

Clock tree
----------

``make DERIVATIVE=compact clock-report`` on 23b:

=======  ===========================  ==========  ==================================
corner   insertion, registers (ns)    skew (ns)   memories' clock pins (ns)
=======  ===========================  ==========  ==================================
ss       4.203 to 4.359, mean 4.269   0.156       4.201 to 4.343, spread 0.141
tt       2.312 to 2.460, mean 2.379   0.148       2.344 to 2.419, spread 0.075
ff       1.534 to 1.649, mean 1.594   0.116       1.565 to 1.616, spread 0.052
=======  ===========================  ==========  ==================================

Shift mode gives the same skew (0.156 ns at ss, 0.116 ns at ff). The bound is missed at ss by
6 ps and is listed.

Sizing down after routing
-------------------------

The router's power recovery was run on 23b's routed layout, with the clock tree and the spare cells
held, to weigh the lever before building it as a stage. It resized 4,151 cells (inverters and
buffers from drive 4 or 8 to 2, full adders and flops from drive 2 to 1) for 0.3% less cell area,
took the worst setup slack from +1.749 to +0.552 ns and left hold at +0.114 ns. Those cells draw
0.95 mW together in sign-off's table, so the saving is a few tenths of a milliwatt, for some 8,000
nets routed again. The stage was not built.

Sign-off
--------

``make DERIVATIVE=compact signoff-run-pembroke_dsc_compact SIGNOFF_FLAGS=--record`` on 23b::

    PASS  slack        36 of 36 items passed
          setup/func/ss_100C_1v60 1.867 ns, u_bank_r1_c3.read_word[0]$_DFF_P_/Q to u_merge_c3.bin_lo[15]$_DFF_P_/D
          output_setup/func/ss_100C_1v60 3.6087 ns, u_output.rsp_data[0]$_DFFE_PP_/Q to rsp_data[0]
          hold/func/ff_n40C_1v95 0.10424 ns, u_marginal.g_entry[3].value[7]$_DFF_P_/Q to u_marginal.g_entry[23].value[16]$_DFF_P_/SCD
    PASS  electrical   19 of 19 items passed
          slew/func/ss_100C_1v60 0 pins over; worst clock_tap_u_bank_r0_c3/A 0.4932 ns (at most 0.5)
    PASS  clocks       10 of 10 items passed
          slew/func/tt_025C_1v80 132.5 ps (at most 150), u_bank_r0_c1.saturated$_DFF_P_/CLK
    PASS  mutants      2 of 2 items passed
          all 27 of 30 caught (2 set aside); control 18 of 20 caught
    PASS  coverage     3 of 3 items passed
          lines 100 %, 1195 of 1195; branches 98.973 %, 482 of 487
    PASS  goals        8 of 8 items passed
          power_mw 76.148 (at most 85); die_width_um 3399.9; die_height_um 1278.4
    figures: power_mw=76.148 ir_drop_pct=0.307 synth_cells=24793 placed_cells=42891 utilisation_pct=64.89
    SIGNOFF PASS pembroke_dsc-compact: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks on 23b: ``make -k DERIVATIVE=compact checks equivalence memory-paths views
check-views`` gives SCAN PASS (8 chains of 930 to 931 flops), XSIM PASS, SPARES PASS (4.87% of
instances, farthest cell 129.7 um from a complete group), CURRENT DENSITY PASS over the workload and
over sweep B, the equivalence tool's EQUIVALENT with the derivative's own RTL (the respin's with the
power patch), VIEWS PASS, and the clock report's FAIL at ss above. The pin map and the layout
pictures (``doc/layout_compact.png``, ``doc/layout_compact_placed.png``) are revision 2's. ``make
DERIVATIVE=compact gate-mutants`` catches all ten wrong port clock enables, and the bench, coverage
and mutants of sign-off pass on the RTL with the wrapper's assertion in every run.

Mutant survivors of sign-off's draw: 3 (the lane feed's head-mask reset value, which at the end of a
reset sends one stray command to bank r0_c1 that the initial clear overwrites), 8 (the memory
wrapper's "was selected" flops without reset, which only drops the 4 reset edges of each port in the
initial clear, with the chip selects off; only the access count's comparison sees it, and no test of
the locked testbench can), 16 (row 1's reset stuck off), 93 (a lost reset of ``full_scale_close``)
and 109 (the sweep's first-segment flag). Survivor 8 changes only the memories' clock edges.

Not checked
-----------

* Every power figure rests on the memory's typical-only Liberty model and is an estimate. Nothing
  models a row left open, so the closing edge rests on the kit's netlist as read, on the wrapper's
  assertion and on ``make DERIVATIVE=compact gate-mutants``.
* The wrapper's stray-edge assertion can fire falsely from a random start before the reset reaches
  the banks (seen once in a Verilator run with random initial values, seed 7). The testbench and
  sign-off start from zeros and the simulator from unknowns, where it holds.
* The skew at ss is 0.156 ns against 0.15 ns. Sign-off times every path with the arrivals as they
  are, and its worst clock-pin slew at ss is 0.493 ns at bank r0_c3's tap input, within the 0.5 ns
  limit with little room.
* Global routing overflowed by 59 tracks before detailed routing (run 21: 36), on edges with free
  tracks, and detailed routing left no violation.
* The access counts and the power are for the workload case at seed 1 only.
* The post-route size-down was estimated, not built. The clock tree's leaf sizes were left to the
  tree stage, the balancing rounds and the trim, which choose them for skew; no smaller leaves were
  tried for power.
