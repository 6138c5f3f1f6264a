Run 11: balancing the clock tree on the final routes (base 1.1)
===============================================================

Release 1.0 missed the tree's skew bound of 0.15 ns at the registers: 0.284 ns at ss and 0.180 ns
at tt (run 7). Run 5 records three attempts, and all of them balanced the tree on routes other than
the final ones: trial global routes, trial detailed routes, and every leaf buffer on trial routes.
The corrections there (about 0.05 ns a branch) are the size of the error between a trial and the
final routes, so they could not converge. A read of the routed layout of run 7 showed where the
skew lies. Of the 637 leaf nets, none spread its own pins by more than 0.015 ns (the median is
0.001 ns); the whole 0.284 ns is between leaves and branches, so it can be corrected at their
drivers.

The fix is a stage of its own after detailed routing and before fill (``flow/clock_balance.tcl``,
``make balance``). Each round is one session on the routed layout:

- it extracts the layout with the slow corner's rules and reads the late arrival at every register
  clock pin in the functional mode, as the clock report does;
- it resizes clock cells one step at a time (a tap, a pad, a clock gate, a leaf buffer), at the
  highest cell above the earliest or the latest pin whose pins all lie clear of the other end, and
  keeps a step only where the skew falls on the extracted wires as they stand. A step is the next
  size of the cell's family, the same size of the other family (clkbuf and buf, clkinv and inv),
  or, where none of those helps, any other size of its group; delay buffers (clkdlybuf4s) extend
  the clock buffers below drive 2. A size is tried only where it fits in the free span of its row;
- it legalizes the resized cells with every other cell locked, and routes their input and output
  nets again with every other net's wiring held as special wires (the held routing of the ECO
  scripts, now ``flow/held_route.tcl``). Nets whose wires on li1 to met2 cross a resized cell would
  shut in its new pins, so they are routed again as well;
- the routed wiring is spliced into the layout for the next round.

Rounds go on while the skew falls, up to six, and the stage keeps the layout of the round with the
least skew. Both the what-if of a resize and the skew of each round are read on final routed
wires, so the error left after a round is only that of the few nets that it routed again.

Two things failed on the way, both on the new netlist of base 1.1. A clock gate resized in place
was moved 50 um by legalizing, and its rerouted net put 0.11 ns on its registers; a rule that
undoes any resize that legalizing moves by more than a few um then left seven resizes undone,
clock tap 6 among them, and the next round read 0.323 ns against 0.277 before it. The span test
(commit bd0b85a) cured both: no resize has been undone since.

Results
-------

The rounds of base 1.1 (``build/flow/reports/balance.txt``, layout at commit b5496cb)::

    round  1  skew of its layout 0.280 ns  cells resized  52  nets routed  406
    round  2  skew of its layout 0.151 ns  cells resized  24  nets routed  211
    round  3  skew of its layout 0.116 ns  cells resized  12  nets routed   75
    round  4  skew of its layout 0.122 ns  cells resized   0  nets routed    0
    kept the layout measured in round 3, skew 0.116 ns at the slow corner

Of the 692 nets routed again, 540 crossed a resized cell and 152 were clock nets. The router left no
violation in any round. The figures before are read the same way on the routed layout of base 1.1
before balancing, and those after are from ``make clock-report`` on the filled layout.

=====================================  ========================  ========================  ========================
Figure                                 Release 1.0 (run 7)       Base 1.1, routed          Base 1.1, balanced
=====================================  ========================  ========================  ========================
skew at ss, func                       0.284 ns                  0.280 ns                  0.116 ns
skew at tt, func                       0.180 ns                  0.174 ns                  0.102 ns
skew at ff, func                       0.135 ns                  0.123 ns                  0.082 ns
skew at ss / ff, shift                 0.284 / 0.135 ns          not read                  0.116 / 0.082 ns
insertion at ss, mean (range)          4.05 (3.94 to 4.23)       4.04 (3.90 to 4.18)       4.15 (4.09 to 4.20)
insertion at tt, mean (range)          2.26 (2.20 to 2.38)       2.26 (2.18 to 2.35)       2.32 (2.26 to 2.37)
insertion at ff, mean (range)          1.53 (1.48 to 1.61)       1.53 (1.47 to 1.59)       1.56 (1.52 to 1.60)
hold buffers (tree, global route)      33 + 9                    37 + 31                   none added
flow WNS at ss / hold at ff            +0.625 / +0.118 ns        +1.953 / +0.091 ns        +2.016 / +0.107 ns
=====================================  ========================  ========================  ========================

The balance is made at ss only, and it holds at tt and ff: the gated and ungated branches still
differ in the kinds of their stages (a gate and buf_16 cells against clkbuf cells), but after the
balance they part by under 0.1 ns at tt and ff. So no change of the tree's structure was needed,
and none was made. The insertion delay rose by 0.11 ns at ss, since most resizes slow an early
branch down.

The worst setup path, from ``u_bank_r0_c0.read_word[0]`` to ``u_merge_c0.bin_lo[15]``, gains only
a little from the balance alone: on the release 1.0 netlist the launch clock came 0.023 ns earlier
and slack rose from +0.655 to +0.683 ns (``signoff run --only slack,electrical,clocks``). The rest
of that pair's cost is on-chip variation on the 2.1 ns of tree that the two branches do not share,
which no balance removes. Run 12 shortens its data path.

What was not done
-----------------

- Only sizes are changed. No delay cell is added and no gate copy is moved, so a branch can be
  corrected only within the span of sizes that fit its row; the rounds stop when no single resize
  lowers the skew, at 0.116 ns here.
- The nets that cross a resized cell are routed again, so "every other net held" holds for all
  but those 540 nets.
- Skew between the bank taps and the slice taps that the sweep's merge paths cross is not given
  more weight than any other pair.
