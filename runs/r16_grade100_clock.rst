Run 16: the 100 MHz grade's clock tree
======================================

Run 15 closed setup at 10.0 ns but left two clock misses: skew at the registers of 0.224 ns at ss
against the 0.15 ns bound, and 15 register clock pins over sign-off's 150 ps slew limit at
typical. This record covers the layouts that tried to mend them, runs 16a to 16f. Runs 16a to 16d
were built with ``make GRADE=100 layout`` from the same placement as run 15 and measured with
``make GRADE=100 clock-report``, 16a at uncommitted settings and 16c at commit 0e1ebd0. Sign-off's clock slew figures come from ``signoff run
signoff/pembroke_dsc_100.toml --only timing``. Every figure is at ss unless the column says
otherwise, and insertion is the registers' mean against base 1.1's (run 11: 4.147, 2.321 and 1.564
ns).

Slew
----

The pins over the limit hang on two leaf buffers of nine registers each that the tree stage had cut
to ``clkbuf_2`` while it evened out the branches on trial routes. Such a leaf reads 0.268 ns at ss
and 171 ps at typical. The stage's slew bound for leaves (``clock_branch_max_slew``, 0.35 ns at ss
on estimated wires) applies when it adds delay cells, but not when it shrinks a leaf to make its
branch later. Run 16a lowered that bound and the balancing rounds' to 0.23 ns, which left the
``clkbuf_2`` leaf in place (176 ps at typical) and raised the insertion. From run 16b on, the grade's
leaves stop at drive 4 (``clock_leaf_sizes`` in ``flow/config_route_grade100.tcl``), and sign-off's
clock slew check passes (the whole sign-off of run 17).

Skew
----

The late and early pins are whole branches, not single registers. On run 15 the registers of each
clock gate copy arrive within a few picoseconds of each other, while the gate copies under one
slice tap spread from 4.06 to 4.27 ns (sign-off's ss arrivals). The tree stage gives each branch a
chain of delay cells and a cell size that bring it nearest its tap on trial routes, and a delay
cell is worth 0.20 to 0.29 ns at ss, more than the bound. The balancing rounds after routing then
resize one cell at a time at the earliest and the latest pin. On the grade they stop with no resize
that lowers the skew: the latest branches already have the largest gate (``sdlclkp_4``) and leaf
buffers (``buf_16``), the larger size of their delay cell does not fit its row, and each resize
that slows an early branch overshoots, since it moves 20 to 60 registers by 0.02 to 0.06 ns while
other branches sit at the same end.

================  ==========================================  =======  =========  =========  ==============  ===========
Run               Change (grade only)                         Trial    Balanced   tt / ff    Insertion ss    Slew at tt
================  ==========================================  =======  =========  =========  ==============  ===========
15                base settings                               n/a      0.224      0.130 /    +0.123          171 ps
                                                                                  0.099
16a               leaf and balance slew 0.23 ns, no skew on   0.292    0.206      0.143 /    +0.156 (fails)  176 ps
                  purpose asked of the tree builder                               0.108
16b               gate copies of at most 32 registers, leaves 0.188    0.225      0.139 /    +0.255 (fails)  not run
                  of drive 4 or more                                              0.101
16c               leaves of drive 4 or more                   0.254    0.203      0.139 /    +0.124          within 150
                                                                                  0.109
16d               16c, and a round may take out a delay cell  0.254    0.267 or   as 16c     as 16c          as 16c
                  on the latest branches                               0.203
16e               16c, and a round may make the branches of   0.254    0.198      not run    not run         not run
                  the earliest pins later together                     (planned)
16f               16c with the tree stage's trial routes      0.328    not run    not run    not run         not run
                  detailed (stopped after 14 steps)                    
================  ==========================================  =======  =========  =========  ==============  ===========

"Trial" is the tree stage's own skew on its trial routes, "Balanced" the clock report's skew at ss
after the balancing rounds, in ns. In 16a the tree builder's message (CTS-0911) was the same as
without the request, so it had built no skew on purpose in run 15 either, and the request was
dropped. In 16b the tree stage reached 0.188 ns on trial routes, its best, but the smaller gate
copies loaded the taps more and the mean insertion rose 0.25 ns above the base's, which breaks the
drop-in. In 16d the rounds predicted each removal from the cell's delay. Taken as a change of its own
within a round, a removal ended the round's resizes early and the skew read 0.267 ns. Taken only
where no resize helps, no set of removals on the latest branches was predicted to lower the skew,
since taking out a 0.205 ns cell turns the latest branch into the earliest, and the layout stayed
as 16c.

16e and 16f were tried outside the build folder, 16e as a fourth round on 16c's third. In 16e the
branches of the 40 earliest pins were made later one after another, each by the resize that raised
it most without moving either end outward. It lowered the skew on the present wires from 0.203 to
0.198 ns, and no further, since about a dozen early branches have no slower size left that keeps
their slew. 16f's tree stage had reached 0.328 ns on its detailed trial routes after 14 steps, at
about 30 seconds a step, against 0.254 ns in 16c with global trial routes, and was stopped. Neither
was adopted.

Along the way, the routing of the grade put an antenna diode and a buffer that drives nothing on
clock nets, which the rounds' walk of the tree did not expect (commits 0a4c98e and 0e1ebd0), and one
round's held routing needed a diode, which the grade's rounds now mend in metal (commit def6945).

Outcome
-------

16c's settings were kept (commit 0e1ebd0): leaves of drive 4 or more, the macros' clock pins
balanced with the registers, and the base's tree otherwise. Its skew was 0.203 ns at ss, within
the bound at tt (0.139 ns) and ff (0.109 ns), with the insertion within 0.15 ns of the base's at
every corner. Run 17 then moved the grade onto base 1.1's core and kept the tree stage from
shrinking leaves past 0.2 ns of slew, and its placement and tree came out at 0.163 ns at ss, 0.102
at tt and 0.080 at ff. The skew at ss stays over the bound. It is listed in ``signoff/pending`` and
the README, and ``make GRADE=100 clock-report`` fails on it. Sign-off's setup and hold checks
include the actual arrivals, so the grade's timing figures already carry this skew. Two things
would address it and were not tried in this release: delay cells finer than 0.2 ns at ss for the
tree stage, and balancing rounds that move a group of branches at one end together by more than
the present resizes allow.

16d's and 16e's code was not kept, since neither changed the outcome.
