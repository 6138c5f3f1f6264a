Run 5: own clock distribution in place of the stock tree
========================================================

Runs 2 and 3 used the tree builder's own tree from the clock mux. It took 14 levels of buffers and
reached the registers 5.4 to 5.6 ns after the clock edge at the slow corner, 43% of the period. Two
things made it deep. The builder ran its top levels as long chains of clkbuf_8 and clkbuf_16 cells
driving 0.15 pF each (0.5 to 0.66 ns a stage), from the mux at the west edge across the whole core.
And it balanced every branch against the slowest clock gate, a sky130_fd_sc_hd__sdlclkp_1 with up to
522 registers behind it, some of them 1.2 mm away from the gate, so that the gate was reached
1.7 ns before the last register and every other branch was padded to match.

This run replaces it with a distribution designed for the floorplan, in ``flow/clock_trunk.tcl``,
called from ``flow/cts.tcl``. It was made with the scripts of commit ``02ee4ab``, from the placed and
spared design of run 3, and taken to the filled GDS with ``make cts global-route layout``.

Design of the tree
------------------

- A clkbuf_16 beside the clock mux drives the trunk along the middle of the centre channel, on met3
  and met4 with a rule of twice the usual spacing. The trunk runs to the middle of the core and is
  then halved three times, so the eight slice taps at the centres of the eighths of the core width
  are each reached through the root and the same six inverter stages, the tap's own included, and
  the same 3,100 um of wire. No trunk cell drives more than 1,000 um. Inverters are used because a
  clkinv_16 drives 0.2 pF at the slow corner in 0.23 ns against 0.48 ns for a clkbuf_16.
- Each bank has its own tap in the middle of its registers, hung on the nearest slice branch. It
  clocks the bank's registers and both clock pins of its memory, and also every sink beyond the
  centre channel nearest to it (spare flops in the edge channels and the channels between macros).
  Every other sink goes to the nearest slice tap.
- A clock gate whose registers spread over more than one slice, or that clocks more than 64 of
  them, is copied with the same enables, one copy beside each group of registers. The 94 gates
  became 148, and each gate stands in the middle of its registers.
- The builder then grows leaf trees from every gate (``clock_tree_synthesis -clk_nets``), and then
  from every tap, so that the taps' trees allow for the time behind the gates.
- The branches are evened out last. The taps and gates are measured on trial global routes, which
  came within about 0.05 ns of the extracted wires, where placement estimates missed by up to
  0.3 ns. Early taps and gates get delay cells (clkbuf_2 to clkbuf_16) ahead of them and a smaller
  cell, and then the branches that hold the earliest and the latest pin are corrected one change
  at a time, each change kept only if the skew on new trial routes falls. 87 delay cells were
  added.

The mux, the banks, the gates and the register regions are found by query: the cell that both clock
ports drive, the memories and the registers that share their first level of hierarchy, the cells
with a GCLK pin, and the core's middle and the macro rows' edges.

Results
-------

Insertion delay and skew are from ``checks/clock_report.tcl`` on the routed layouts with extracted
wires, late arrivals with the 5% derate, over the 7,569 register clock pins in the functional mode.
Clock power is sign-off's clock group on its workload run at the typical corner
(``signoff run --only power``, run on each layout), and the clock group of ``report_power`` at the
typical corner with extracted typical wires and default activity. The stock column is the routed
layout of run 3.

=====================================  ======================  ======================
Figure                                 Stock tree (run 3)      Own tree (run 5)
=====================================  ======================  ======================
insertion at ss, min to max (mean)     5.401 to 5.605 (5.502)  4.023 to 4.285 (4.135)
insertion at tt                        2.936 to 3.084 (3.008)  2.241 to 2.410 (2.310)
insertion at ff                        1.937 to 2.055 (1.993)  1.508 to 1.631 (1.562)
skew at ss                             0.204 ns                0.261 ns
skew at tt                             0.148 ns                0.168 ns
skew at ff                             0.117 ns                0.124 ns
memories' clock pins from the mean     -0.028 ns at ss         +0.035 ns at ss
clock power, tt, sign-off workload     10.73 mW of 110.20      11.35 mW of 110.81
clock power, tt, default activity      8.09 mW                 9.05 mW
clock buffers and inverters            784                     967
clock gates                            94                      148
hold buffers (tree, global route)      319 + 684               39 + 18
WNS at ss, tree stage                  +1.337 ns               +1.316 ns
WNS at ss, global route                +1.367 ns               +1.352 ns
WNS at ss, routed (flow)               +1.322 ns               +1.275 ns
hold WNS at ff, routed (flow)          +0.107 ns               +0.092 ns
global route overflow                  0                       14 edges
router DRC                             0                       0
tree stage run time                    9 s                     195 s
=====================================  ======================  ======================

The tree stage reported::

    clock trunk: 27 cells, 5 inverters ahead of 8 slice taps and 8 bank taps
    clock trunk: sinks on the taps 76 86 52 98 109 211 909 629 183 168 153 167 182 172 153 171, 94 clock gates
    clock trunk: 54 copies of clock gates
    clock trunk: first round, skew 0.272 ns on trial routes
    clock trunk: skew 0.197 ns on trial routes

and the clock report on the routed layout::

    mode func, corner slow (sky130_fd_sc_hd__ss_100C_1v60), wires extracted with rules.openrcx.sky130A.max.calibre
      registers    7569 pins  insertion 4.023 to 4.285 ns, mean 4.135  skew 0.261 ns
        earliest  u_classify1.stage_lower[3]$_SDFF_PP0_/CLK 4.023
        latest    spare_257_flop1/CLK 4.285
      macros         16 pins  insertion 4.112 to 4.241 ns, mean 4.170  skew 0.129 ns, +0.035 ns from the registers' mean

Where the time goes
-------------------

The trunk brings the clock to every tap about 2.5 ns after the edge at the slow corner: 0.35 ns in
the input and the mux2_1, 0.47 ns in the root buffer and 0.25 to 0.34 ns in each of the six
inverters. Below the taps the dense centre slices need about 1.5 ns more: the builder's tree to a
gate (one or two levels), the gate (0.4 ns) and two levels below it, because it always puts a root
buffer behind a gate. All other taps are padded to that. The estimate of about 3.5 ns for a 3.4 mm
trunk holds for the trunk and one leaf level, not for a gated branch below it.

Why the skew stays above 0.15 ns
--------------------------------

The taps and gates are evened out to 0.2 ns on the trial routes, and the routed layout shows
0.26 ns. Two things hold it there. The builder balances the registers of a tap against its gated
branches in its own estimates, and after routing the gated branches of the two centre slices lie
up to 0.13 ns apart. A branch can be made later by a delay cell or a smaller cell, but the latest
ones can only come earlier by moving a gate up its tap's tree, which then makes it early. And the
trial global routes miss the final routes by up to 0.05 ns a branch, which is the size of the
correction steps. Measuring on trial detailed routes with extraction (``clock_balance_detailed``)
came to 0.224 ns on the trial and 0.257 ns routed, at twice the run time. Correcting every leaf
buffer on the trial routes reached 0.151 ns there and 0.226 ns routed, with a tree stage of
28 minutes.

Which tree is kept
------------------

The own tree is kept. It cuts the insertion delay by 1.37 ns at the slow corner, 0.70 ns at the
typical corner and 0.43 ns at the fast one, which is the figure that the top balances four blocks
against, and it cuts the hold buffers from 1,003 to 57, with setup slack within 0.05 ns of the stock
tree's. It costs 0.06 ns of skew at the slow corner, 0.6 mW of clock power on the workload (0.5% of the
block's power) and 14 edges of global route overflow that detailed routing cleared.

The clock report's bound is back at 0.15 ns, the figure that the tree is built to. The routed
layout misses it at the slow corner (0.261 ns) and the typical one (0.168 ns) and meets it at the
fast one (0.124 ns), so ``make clock-report`` fails and stands as a miss. The stock tree missed it as
well (0.204 ns at the slow corner). Sign-off's clock check, which holds the port registers to 2% of
the period about their mean, passed (below).

Sign-off
--------

``signoff run signoff/pembroke_dsc.toml --only slack,clocks,electrical -j 4 --out build/signoff_clock``
on the routed layout of this run::

    PASS  electrical   19 of 19 items passed, 129 s
    PASS  slack        36 of 36 items passed, 129 s
    PASS  clocks       10 of 10 items passed, 192 s
    figures: period_ns=12.82 setup_slack_ns=1.327 hold_slack_ns=0.10176

=====================================  ======================  ======================
Sign-off figure                        Stock tree (run 3)      Own tree (run 5)
=====================================  ======================  ======================
setup slack, func, ss                  +1.464 ns               +1.327 ns
hold slack, func, ff                   +0.108 ns               +0.102 ns
clock latency (clock_latency_ns)       5.29 ns                 3.93 ns
skew over all clock pins               0.271 ns                0.233 ns
port-register skew (limit 0.5)         0.073 ns                0.073 ns
clock slew at tt (limit 150 ps)        114 ps                  113 ps
=====================================  ======================  ======================

Sign-off counts its skew over every clock pin, gates and macros included, and by that figure the
own tree is 0.04 ns tighter than the stock one.

Not done
--------

- The equivalence check runs on the placed netlist, before the tree, so the copies of the clock
  gates are covered only by the scan shift and four-state runs of the routed netlist
  (``make checks``), which passed.
- The rest of sign-off (DRC, LVS, antennas, IR drop, the RTL comparison) was not run on this layout.
- The block's hand-off views were not rebuilt, so its Liberty views still carry the stock tree's
  latency until ``make views`` runs.
- The shift mode is timed by the clock report, but the tree is balanced in the functional mode
  only (both clocks share the tree behind the mux).
