Runs
====

One row per layout run that decided something. Setup figures are at the slow corner (ss, 1.60 V,
100 C) in the functional mode, hold at the fast corner; before the clock tree the clocks are ideal.
Area is the standard-cell area without taps, macros or fill; instances count taps and spares, and
cells are the instances less the 45,618 taps and the 8 macros.
Overflow is from global routing and DRC is the router's count, except where the kit's deck is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Instances
     - Cells
   * - 1
     - fc44e2e
     - detailed placement
     - +0.587
     - 0
     - not checked
     - 0 (trial route)
     - not run
     - 381,970
     - 80,358
     - 34,732
   * - 2
     - fa59aac
     - filled GDS
     - +1.249
     - 0
     - +0.094
     - 0
     - 0 router, 8 deck (npc.2)
     - 436,145
     - 87,693
     - 42,067
   * - 3
     - 7ab2333
     - filled GDS, sign-off of timing, layout and decks
     - +1.464 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0
     - 0 router, 0 deck
     - 436,250
     - 87,237
     - 41,611
   * - 4
     - c462cee
     - filled GDS, sign-off of timing, clocks, electrical and SDC
     - +1.179 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 1 (cleared in detailed routing)
     - 0 router
     - 432,368
     - 86,541
     - 40,915
   * - 5
     - 02ee4ab
     - filled GDS, sign-off of timing, clocks and electrical
     - +1.327 (sign-off)
     - 0
     - +0.102 (sign-off)
     - 14 edges
     - 0 router
     - not recorded
     - not recorded
     - not recorded
   * - 6
     - 94b89a9
     - run 3's layout again: power, IR drop, current density, density deck
     - not run
     - not run
     - not run
     - 0 (run 3)
     - 0 deck, with density
     - 436,250
     - 87,237
     - 41,611
   * - 7
     - e294921
     - filled GDS, whole sign-off
     - +0.655 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 13 (cleared in detailed routing)
     - 0 router, 0 deck, with density
     - 433,673
     - 85,712
     - 40,086
   * - 8
     - e3181dd
     - Change A on run 7, whole sign-off
     - +0.655 (sign-off)
     - 0
     - +0.115 (sign-off)
     - not run (14 nets routed)
     - 0 router, 0 deck, with density
     - 433,673
     - 85,712
     - 40,086
   * - 9
     - e3181dd
     - Change B on run 7, whole sign-off
     - +0.655 (sign-off)
     - 0
     - +0.115 (sign-off)
     - not run (57 nets routed)
     - 0 router, 0 deck, with density
     - 433,673
     - 85,712
     - 40,086
   * - 10
     - e3181dd
     - respin (Change B on run 8), whole sign-off
     - +0.655 (sign-off)
     - 0
     - +0.115 (sign-off)
     - not run (57 nets routed)
     - 0 router, 0 deck, with density
     - 433,673
     - 85,712
     - 40,086
   * - 11
     - b5496cb
     - base 1.1: clocks balanced on the final routes, filled GDS, whole sign-off
     - +2.054 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 2
     - 0 router, 0 deck, with density
     - 463,323
     - 86,795
     - 41,169
   * - 12
     - 9057da0
     - trial: synthesis at high effort and 1.20 derate, release 1.0 tree and spares; sign-off of
       slack, electrical and power
     - +2.100 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 8
     - 0 router
     - 439,807
     - 86,728
     - 41,102
   * - 13
     - 8706f09
     - trial: spare gates of drive 4 on release 1.0's scripts, with the respin; sign-off of slack
       and electrical
     - +1.319 (sign-off)
     - 0
     - +0.100 (sign-off)
     - not read
     - 0 router
     - not read
     - 86,269
     - 40,643
   * - 14
     - b5496cb
     - respin on base 1.1: Change A, Change B and the respin, whole sign-off of each
     - +2.054 (sign-off)
     - 0
     - +0.085 to +0.087 (sign-off)
     - not run (21, 56 and 79 nets routed)
     - 0 router, 0 deck, with density
     - 463,323
     - 86,795
     - 41,169
   * - 15
     - 3cfb407
     - the 100 MHz grade at 10.0 ns with the release 1.1 RTL, sign-off's timing
     - +0.655 (sign-off)
     - 0
     - +0.099 (sign-off)
     - 10
     - 0 router
     - 474,157
     - 89,112
     - 43,205 (45,899 taps)
   * - 16
     - 0e1ebd0
     - the grade's clock tree: six settings tried, 16c kept
     - +0.36 (flow, 16c)
     - 0
     - +0.093 (flow, 16c)
     - 16 (16c)
     - 0 router
     - 474,982
     - 90,100
     - 44,193 (45,899 taps)
   * - 17
     - 8843c4b
     - the grade of release 1.2 on base 1.1's core, whole sign-off
     - +0.756 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 32
     - 0 router, 0 deck, with density
     - 472,845
     - 88,616
     - 42,990
   * - 18
     - 9af4ae3
     - the clock trim on run 17's balanced layout, to the clock report
     - +0.542 (flow)
     - 0
     - +0.105 (flow)
     - not run (held routing)
     - 0 router
     - 472,742
     - 88,616
     - 42,990
   * - 19
     - 9af4ae3
     - revision 2 of the grade, with the clock trim, whole sign-off and release bars
     - +0.754 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 32
     - 0 router, 0 deck, with density
     - 472,742
     - 88,616
     - 42,990
   * - 20
     - 926b468
     - the compact derivative's floorplan: 17 attempts to global routing, 20l kept
     - +1.800 (flow, 20l)
     - 0
     - +0.120 (flow, 20l)
     - 2,848 (20a) to 36 (20l)
     - not run
     - 460,703
     - 67,758
     - 41,488 (26,262 taps)
   * - 21
     - 72d2a41
     - the compact derivative of release 1.3, whole sign-off
     - +2.287 (sign-off)
     - 0
     - +0.112 (sign-off)
     - 36
     - 0 router, 0 deck, with density
     - 466,679
     - 68,543
     - 42,273 (26,262 taps)
   * - 22
     - 59ac33a
     - run 21's power split by unit and kind, memory accesses per phase, estimates; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 23
     - b88d2cb
     - the compact derivative's revision 2 (23b of nine trees), whole sign-off
     - +1.867 (sign-off)
     - 0
     - +0.104 (sign-off)
     - 59
     - 0 router, 0 deck, with density
     - 479,660
     - 69,161
     - 42,891 (26,262 taps)
   * - 24
     - e1f0dd9
     - the compact derivative's revision 2 again, with the trim's register reach counted from the
       register and a second balancing after the trim (24c of three), whole sign-off
     - +1.867 (sign-off)
     - 0
     - +0.111 (sign-off)
     - 59
     - 0 router, 0 deck, with density
     - 479,645
     - 69,161
     - 42,891 (26,262 taps)
   * - 25
     - e8b2e38
     - the reset-hold change in metal on base 1.1 (base 1.2), on the respin, on the grade's
       revision 2 and on the derivative's revision 2, whole sign-off of each
     - +2.054, +2.054, +0.757 and +1.867 (sign-off)
     - 0
     - +0.088, +0.084, +0.113 and +0.111 (sign-off)
     - not run (10, 10, 11 and 22 nets routed)
     - 0 router, 0 deck, with density
     - as runs 11, 14, 19 and 24
     - as runs 11, 14, 19 and 24
     - as runs 11, 14, 19 and 24

Records: ``r01_first_placement.rst``, ``r02_first_route.rst``, ``r03_routed_signoff.rst``,
``r04_memory_corners.rst``, ``r05_clock_tree.rst``, ``r06_power_and_density.rst``,
``r07_respin_base.rst``, ``r08_eco_a.rst``, ``r09_eco_b.rst``, ``r10_respin.rst``,
``r11_clock_balance.rst``, ``r12_sweep_path.rst``, ``r13_spare_drive.rst``, ``r14_respin_11.rst``,
``r15_grade100_diagnosis.rst``, ``r16_grade100_clock.rst``, ``r17_grade100.rst``,
``r18_grade100_trim.rst``, ``r19_grade100_rev2.rst``, ``r20_compact_floorplan.rst``,
``r21_compact.rst``, ``r22_power_baseline.rst``, ``r23_compact_rev2.rst``,
``r24_compact_skew.rst`` and ``r25_reset_hold.rst``.
Runs 8 to 10 change metal only, on spare cells that were placed in run 7, so their area and counts
are run 7's. Their layouts were made by ``make eco`` with the scripts of commit e3181dd.
Run 25 changes metal only as well, so its area and counts are those of the layouts that it changed.
``signoff.csv`` holds the main figures of the last whole sign-off run of each layout, written by the
sign-off command with ``--record``. Change A alone and Change B alone are no longer signed off, and
their figures are in the file at commit 72c0be0.

Release 1.0 run
---------------

The release was built from a clean checkout of commit dcaac79 with an empty build folder by
``make signoff RELEASE=1 SIGNOFF_FLAGS=--record``. It rebuilt the base and the three respin layouts
byte for byte as signed off in runs 7 to 10, made and read back the base's views, and ran the
project's checks, the XOR and the sign-off runs. Three things in that run needed a second go:

- ``--release`` refuses ``--record`` in the same run, since a release compares its figures with
  the record, so the base's and the respin's release runs stopped at once. The Makefile now keeps
  ``--record`` out of release runs (commit d2ed402), and both were run again from the same
  checkout after a fast-forward to that commit, which changed no input of the layouts.
- The respin's release run was stopped by the machine running out of memory while four sign-off
  runs and a landing check ran side by side, and was run again alone.
- The equivalence job's netlist did not yet join the clock gate copies; after commit d2ed402 it
  proved all three respin layouts from the same checkout.

======================  ==================================================================
Step                    Result in the release checkout
======================  ==================================================================
base, ``--release``     SIGNOFF PASS, 30 checks, the record check within 2% of run 7
respin, ``--release``   SIGNOFF PASS, 31 checks, the record check within 2% of run 10
Change A, Change B      SIGNOFF PASS each (``--record``, figures equal to runs 8 and 9)
XOR through li1         clean for Change A, Change B and the respin
equivalence             EQUIVALENT for Change A, Change B and the respin
own checks              pass on every layout but the clock report (skew 0.284 and 0.277 ns
                        at ss against 0.15 ns), which is listed in ``signoff/pending``
======================  ==================================================================

Release 1.1 run
---------------

Release 1.1 was built from a clean checkout of commit 7156716 with an empty build folder by
``make signoff RELEASE=1``, after the whole sign-off of each layout with ``--record`` (runs 11 and
14). It rebuilt the base with the same DEF, byte for byte, as the recorded runs, then the views,
the project's checks, the three respin layouts with their XOR, views and checks, the sign-off runs
and the equivalence jobs. Nothing had to be repeated.

======================  ==================================================================
Step                    Result in the release checkout
======================  ==================================================================
base, ``--release``     SIGNOFF PASS, 30 checks, the record check within its bars of run 11
respin, ``--release``   SIGNOFF PASS, 31 checks, the record check within its bars of run 14
Change A, Change B      SIGNOFF PASS each, 31 checks, their record checks passing too
XOR through li1         clean for Change A, Change B and the respin
equivalence             EQUIVALENT for Change A, Change B and the respin
own checks              pass on every layout: scan shift, four-state reset, spares, clock
                        report (skew 0.116 ns at ss on the base) and current density
views                   written and read back for the base and the respin
make signoff            "every step passed", in 104 minutes on 15 cores
======================  ==================================================================

Release 1.5 run
---------------

Release 1.5 was built from a clean checkout of commit 0dc522d with an empty build folder by
``make signoff RELEASE=1``, after the whole sign-off of the four changed layouts with ``--record``
(run 25). It rebuilt base 1.1 (DEF sha256 42ae9d73...), Change A (23342cc4...), the respin
(4e6db632...), the grade's revision 2 (382d40b5...) and the derivative's revision 2 (a2840d08...)
byte for byte as in release 1.4, and made the reset-hold change on each: base 1.2 (5f4d0d5e...),
the respin (f665a69a...), the grade's revision 2.1 (8935f484...) and the derivative's revision 2.1
(f8e9aebc...), the same as run 25's. Then came every layout's views, the grade's drop-in comparison,
the project's checks on the four delivered layouts, the XOR of each change, the four sign-off runs
and the equivalence jobs. Nothing had to be repeated. The later commits change documents, the
change picture's script and one branch of ``flow/eco_hold.tcl`` that none of the four layouts takes
(the four DEFs rebuild unchanged with it).

======================  ==================================================================
Step                    Result in the release checkout
======================  ==================================================================
base 1.2,               SIGNOFF PASS, the record check within its bars of run 25
``--release``
respin, ``--release``   SIGNOFF PASS, the record check within its bars of run 25
grade, ``--release``    SIGNOFF PASS, the record check within its bars of run 25
derivative,             SIGNOFF PASS, the record check within its bars of run 25, power_mw
``--release``           76.14 against the goal of 85
XOR through li1         clean for Change A, the respin and base 1.2 against base 1.1, and
                        for the grade's and the derivative's change against revision 2
equivalence             EQUIVALENT for base 1.2, the respin, the grade and the derivative,
                        and the derivative's placed netlist against its frozen RTL
drop-in comparison      DROPIN PASS: the grade's outline, 153 pins and met5 straps match the
                        base's
own checks              pass on the four delivered layouts: scan shift, four-state reset,
                        spares, clock report, current density, and the derivative's current
                        density over sweep B
views                   written and read back for base 1.2, the respin, the grade and the
                        derivative
make signoff            "every step passed", in 148 minutes on 15 cores
======================  ==================================================================

Release 1.4 run
---------------

Release 1.4 was built from a clean checkout of commit 471fccd with an empty build folder by
``make signoff RELEASE=1``, after the whole sign-off of the derivative's revision 2 with
``--record`` (run 24). It rebuilt base 1.1, its respin, the grade's revision 2 and the derivative:
the DEFs of base 1.1 (sha256 42ae9d73...), the respin (4e6db632...), Change A (23342cc4...),
Change B (e8600353...) and the grade (382d40b5...) the same byte for byte as in release 1.3, and the
derivative's (a2840d08...) the same as run 24c's. Then came every layout's views, the grade's drop-in
comparison, the project's checks on all six layouts, the derivative's equivalence, the respin's XOR,
the six sign-off runs and the equivalence jobs. Nothing had to be repeated. The later commits change
documents only.

======================  ==================================================================
Step                    Result in the release checkout
======================  ==================================================================
base, ``--release``     SIGNOFF PASS, the record check within its bars of run 11
respin, ``--release``   SIGNOFF PASS, the record check within its bars of run 14
grade, ``--release``    SIGNOFF PASS, the record check within its bars of run 19
derivative,             SIGNOFF PASS, the record check within its bars of run 24, power_mw
``--release``           76.138 against the goal of 85
Change A, Change B      SIGNOFF PASS each
XOR through li1         clean for Change A, Change B and the respin
equivalence             EQUIVALENT for Change A, Change B, the respin and the derivative
drop-in comparison      DROPIN PASS: the grade's outline, 153 pins and met5 straps match the
                        base's
own checks              pass on every layout: scan shift, four-state reset, spares, clock
                        report (the derivative 0.144 ns at ss), current density, and the
                        derivative's current density over sweep B
views                   written and read back for the base, the respin, the grade and the
                        derivative
make signoff            "every step passed", in 110 minutes on 15 cores
======================  ==================================================================

First build of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 was first built from a clean checkout of commit 9666c59 with an empty build folder by
``make signoff RELEASE=1``, after the whole sign-off of the derivative's revision 2 with
``--record`` (run 23). It rebuilt base 1.1, its respin, the grade's revision 2 and the derivative,
the base's, the respin's and the grade's DEFs the same byte for byte as release 1.3's and the
derivative's the same as run 23b's, then every layout's views, the grade's drop-in comparison, the
project's checks on all six layouts, the derivative's equivalence, the respin's XOR, the six sign-off
runs and the equivalence jobs. Nothing had to be repeated. Run 24 then changed the derivative's
clock stages, and the release was built again (above).

======================  ==================================================================
Step                    Result in the release checkout
======================  ==================================================================
base, ``--release``     SIGNOFF PASS, the record check within its bars of run 11
respin, ``--release``   SIGNOFF PASS, the record check within its bars of run 14
grade, ``--release``    SIGNOFF PASS, the record check within its bars of run 19
derivative,             SIGNOFF PASS, the record check within its bars of run 23, power_mw
``--release``           76.148 against the goal of 85
Change A, Change B      SIGNOFF PASS each
XOR through li1         clean for Change A, Change B and the respin
equivalence             EQUIVALENT for Change A, Change B, the respin and the derivative
drop-in comparison      DROPIN PASS: the grade's outline, 153 pins and met5 straps match the
                        base's
own checks              pass on every layout (scan shift, four-state reset, spares, clock
                        report, current density, and the derivative's current density over
                        sweep B), but the derivative's clock report at ss (skew 0.156 ns
                        against 0.15 ns), which is listed in ``signoff/pending``
views                   written and read back for the base, the respin, the grade and the
                        derivative
make signoff            "failed: compact-checks", for that listed item alone, in 127 minutes
                        on 15 cores
======================  ==================================================================

A first ``make signoff`` of this release's work, from a clean checkout of commit 7857fde (the new
locked limits and nothing else), rebuilt base 1.1, its respin, the grade's revision 2 and the
derivative's revision 1 byte for byte as released, and their views, drop-in comparison, XOR and
project checks passed. It was stopped during its three sign-off runs, to free memory for the
record run of revision 2, and its sign-offs are not counted here.

Release 1.3 run
---------------

Release 1.3 was built from a clean checkout of commit 1e25246 with an empty build folder by
``make signoff RELEASE=1``, after the whole sign-off of the grade's revision 2 (run 19) and of the
compact derivative (run 21) with ``--record``. It rebuilt base 1.1, its respin, the grade and the
derivative, the base's and the respin's DEFs the same byte for byte as release 1.2's and the grade's
and the derivative's the same as runs 19 and 21, then every layout's views, the grade's drop-in
comparison, the project's checks on all six layouts, the derivative's equivalence, the respin's XOR,
the six sign-off runs and the equivalence jobs. Nothing had to be repeated. The later commits change
documents only.

======================  ==================================================================
Step                    Result in the release checkout
======================  ==================================================================
base, ``--release``     SIGNOFF PASS, the record check within its bars of run 11
respin, ``--release``   SIGNOFF PASS, the record check within its bars of run 14
grade, ``--release``    SIGNOFF PASS, the record check within its bars of run 19
derivative,             SIGNOFF PASS, the record check within its bars of run 21
``--release``
Change A, Change B      SIGNOFF PASS each
XOR through li1         clean for Change A, Change B and the respin
equivalence             EQUIVALENT for Change A, Change B, the respin and the derivative
drop-in comparison      DROPIN PASS: the grade's outline, 153 pins and met5 straps match the
                        base's
own checks              pass on every layout (scan shift, four-state reset, spares, clock
                        report, current density)
views                   written and read back for the base, the respin, the grade and the
                        derivative
make signoff            "every step passed", in 117 minutes on 15 cores
======================  ==================================================================

Release 1.2 run
---------------

Release 1.2 was built from a clean checkout of commit c0b1fc6 with an empty build folder by
``make signoff RELEASE=1``, after the whole sign-off of the 100 MHz grade with ``--record`` (run 17).
It rebuilt base 1.1, its respin and the grade, each DEF the same byte for byte as the recorded
runs (11, 14 and 17), then the views of the base, the respin and the grade, the grade's drop-in
comparison, the project's checks on all five layouts, the respin's XOR, the five sign-off runs and
the equivalence jobs. Nothing had to be repeated. The later commits change documents only.

======================  ==================================================================
Step                    Result in the release checkout
======================  ==================================================================
base, ``--release``     SIGNOFF PASS, 30 checks, the record check within its bars of run 11
respin, ``--release``   SIGNOFF PASS, 31 checks, the record check within its bars of run 14
grade, ``--release``    SIGNOFF PASS, 31 checks, the record check within its bars of run 17
Change A, Change B      SIGNOFF PASS each, 31 checks
XOR through li1         clean for Change A, Change B and the respin
equivalence             EQUIVALENT for Change A, Change B and the respin
drop-in comparison      DROPIN PASS: the grade's outline, 153 pins and met5 straps match the
                        base's
own checks              pass on every layout (scan shift, four-state reset, spares, clock
                        report, current density), but the grade's clock report at ss (skew
                        0.163 ns against 0.15 ns), which is listed in ``signoff/pending``
views                   written and read back for the base, the respin and the grade
make signoff            "failed: grade-checks", for that listed miss alone, in 96 minutes on
                        15 cores
======================  ==================================================================
