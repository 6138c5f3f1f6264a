Design review
=============

Before design work the plan was read against the requirements, case by case: concrete cases
were worked through it step by step, its budgets were recomputed, and each fault found is listed
with the case that shows it. A second set of cases, from a later reading of the plan against the
requirements, is listed under C1 to C5. Every fix is now part of the specification (Pembroke-DSC interface
specification) or the plan, and the last column names the testbench run or layout run that covers
it. Bench runs are named by their ``+test`` argument.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Test levels 32, 32, 33 on one lane in three cycles hit one memory word at halves 0, 0, 1.
       The third read meets the first write of the same word at one edge, so its other half is
       undefined in silicon while the kit model only warns.
     - serious
     - Forward whole words by word address from a two-entry shift register; hold the read port
       off on a distance-2 match.
     - ``hazards``: same-word, other-half hits at distances 1, 2 and 3 on every bank; the bench's
       memory model fails on a same-word read and write at one edge.
   * - R2
     - A count left in a forwarding register at the end of frame *n* is added to the first update
       of the same bin in frame *n* + 1, after sweep B cleared it; the same after a reset.
     - serious
     - Forwarding entries shift every cycle with a valid bit; valid bits are reset; a clear write
       enters as an invalid entry.
     - ``hazards``: the same bin as the last beat of one frame and the first of the next, and a
       reset in mid pass 1 followed by the same bin.
   * - R3
     - A flat background in levels 0 to 3 gives sigma 0 and both thresholds 0, so 75% of
       background pairs are flagged by quantization alone.
     - serious
     - Thresholds are in pixels and include the quantization cell (4 m -/+ 4 k sigma -/+ 3,
       rounded outwards).
     - ``segments``: flat frame with no flags expected, and a segment with N = 1.
   * - R4
     - Nearly all counts on level 0: a split with an empty side divides by zero and the new
       threshold leaves its range, so segments overlap.
     - serious
     - Check both sides before dividing, end the split on an empty side, a single occupied level
       or too small a count, clamp the threshold to [lo, hi - 1], define the zero-divisor result.
     - ``segments``: all counts on one level, and two levels with an empty half.
   * - R5
     - Back-to-back reads produce more response beats than the output can carry, so responses,
       including clear-on-read STATUS reads, are lost; a 1-beat packet is not defined.
     - serious
     - One packet in flight; a packet that ends while the responder is busy is discarded,
       counted and not acted on; malformed packets are defined in beats.
     - ``packets``: a burst of back-to-back reads, a 1-beat packet, a ``sof`` inside a packet, an
       ``eof`` without ``sof``, a bad FCS, STATUS kept after a discarded read.
   * - R6
     - A pass-2 ``sof`` in the middle of a turnaround classifies the early beats with the old set
       and changes sets within the pass.
     - serious
     - Double-buffered sets, activated only at a pass-2 ``sof`` with a pending set; one stage
       reads boundaries and thresholds together.
     - ``order``: pass 2 started during the turnaround, and pass 1 of the next frame overlapping
       pass 2.
   * - R7
     - A write of k during the threshold step gives some segments the old k; a MODE write in mid
       pass 1 changes half the histogram.
     - serious
     - k and the segmentation controls are copied at the pass-1 ``eof``; MODE bits at the pass-1
       ``sof``.
     - ``order``: register writes during the turnaround and in mid pass 1, checked against the
       model.
   * - R8
     - Beats in the two cycles after ``rst_n`` rises are lost and not counted.
     - minor
     - The specification states that beats sampled at *R* and *R* + 1 are ignored and not
       counted.
     - ``reset``: a beat and a packet header at *R*, *R* + 1 and *R* + 2.
   * - R9
     - A registered ``scan_en`` never changes while ``clk`` is stopped, so nothing shifts.
     - minor
     - ``scan_en`` is not registered; it is buffered to the clock mux, scan enables, clock-gate
       test enables and the memory chip-select forcing, and held by case analysis per mode.
     - The scan shift simulation through every chain on the final netlist.
   * - R10
     - The turnaround budget miscounted the divides per iteration, and the iteration limit was
       unbounded.
     - minor
     - Budget recounted; the iteration limit is clamped so that the worst case stays within
       4,000 cycles.
     - ``workload`` prints the turnaround; ``worstcase`` runs at the clamp on data that never
       converges.
   * - R11
     - Registers behind a clock gate that opens only on writes see no edge during a synchronous
       reset.
     - minor
     - Every clock gate whose registers are reset is enabled during reset.
     - The four-state simulation after reset: no control output unknown.
   * - R12
     - The memory's read-address pins are on its east and port-0 edges, so the read-modify-write
       wire is longer than planned and the end strips were not channels.
     - minor
     - Pin map in the floorplan; port 0 by the west channel, read address by the east; 100 um
       vertical channels; end strips are channels; 1,200 um budgeted.
     - Placed timing of the bank loop at the slow corner (runs/).
   * - R13
     - Spares sized as 3% of logic instances rather than of all placed instances.
     - minor
     - Spares are at least 3% of all placed instances (taps, tree, repair and spares counted),
       on the larger of that grid and the 150 um coverage grid.
     - The spare-cell script on the placed and final layouts.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Two equal peaks at levels 10 and 50 converge at once, but with no end on convergence the
       split ran to the limit and was then thrown away as "one segment".
     - serious
     - A split ends on convergence or at the limit and divides the range at the last measured
       threshold; only an empty side, a single level or the minimum count keep one segment.
     - ``segments``: two equal peaks at 10 and 50; ``worstcase`` at the limit.
   * - C2
     - A dark frame at levels 2 and 20 starts from the midpoint 31 of 0 to 63, finds the upper
       side empty and stays one segment.
     - serious
     - The first trial threshold lies midway between the lowest and highest occupied levels of
       the range, and the minimum count applies to the final threshold only.
     - ``segments``: darkfield frame at levels 2 and 20.
   * - C3
     - A pass-2 ``sof`` 10 cycles before the turnaround completes: after completion the rest of
       the pass would be classified with the previous frame's set.
     - serious
     - Whether a pass is classified is decided at its ``sof`` and held to its ``eof``.
     - ``order``: pass 2 started during the turnaround.
   * - C4
     - Two 2-beat reads in cycles 0-1 and 2-3: the second is accepted and its 3-beat response
       collides with the first.
     - serious
     - The responder is busy from an accepted ``eof`` until its last response beat (8 cycles);
       a packet ending in that window is discarded and counted.
     - ``packets``: a burst of back-to-back reads and a read just outside the window.
   * - C5
     - A pass 1 restarted by a new ``sof`` adds its counts to the abandoned one, and nothing
       reports it.
     - serious
     - A ``sof`` inside an open pass 1 sets ``STATUS.PASS1_RESTART`` and marks the frame invalid;
       its turnaround still clears the histogram and its pass 2 leaves unclassified.
     - ``order``: a pass 1 restarted in the middle.

Review of the first full pass
-----------------------------

The signed-off layout of run 3 was read as the block's hand-off would be read (constraints,
floorplan, flow, run records, layout picture and worst paths), and the figures that a top-level
integrator could not accept were worked back to their cause. F6 came later, from the first layout
of Change B.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Id
     - Failing case or figure
     - Severity
     - Fix
     - Covered by
   * - F1
     - The memories' delays were scaled by 10% at every corner. The kit's ``dfxtp_1`` is 1.83 to
       1.92 times slower at ss than at tt, so the read data at ss comes 0.96 ns after the falling
       edge rather than 0.50 ns.
     - serious
     - Corner factors from the kit's flip-flops and buffers (2.10 on late delays and 2.31 on setup
       at ss, 0.57 on early delays at ff), derived in the plan. Every memory path closes with them.
     - run 4, and the whole sign-off of run 7
   * - F2
     - The stock clock tree took 5.29 ns of insertion at ss (41% of the period) and 0.204 ns of
       skew, and the skew bound had been raised to 0.25 ns after four settings-only attempts.
     - serious
     - A designed tree: a trunk along the centre channel with a tap for each slice and each bank,
       clock gates copied beside their registers, leaf trees from the taps, and the bound back at
       0.15 ns. Insertion falls to 4.14 ns at ss and hold buffers from 1,003 to 57, but skew stays
       near 0.26 ns at ss, so ``make clock-report`` misses its bound; the miss is listed.
     - run 5, run 7, ``make clock-report``
   * - F3
     - The IR drop of 0.051% fed every met5 strap along its whole length, which the top cannot do:
       sky130 has no layer above met5.
     - serious
     - Sign-off feeds each strap at its west and east ends, where the top joins them (0.42% on
       ``VPWR``). A current-density check of the supply segments and vias against the technology
       LEF's limits runs in ``make checks``; fed from one edge only, via4 is over its limit, so the
       top must join both edges.
     - run 6, ``make check-current``
   * - F4
     - Metal density was never checked, and fill at the top cannot reach inside a hard macro.
     - moderate
     - The kit's density rules run in sign-off. They pass without fill (largest 21.3% on met1, bound
       60%).
     - run 6, and the whole sign-off of run 7
   * - F5
     - No run reached the derived worst turnaround (longest 2,374 cycles against 3,674); four
       mutants survived unproved; two counters were never taken to saturation; width 4 was never
       simulated.
     - moderate
     - A search of the reference model finds a 3,044-cycle frame, run as the second frame of
       ``worstcase``; mutant 93 is proved equivalent from reset and 4, 16 and 108 stay listed; both
       counters' saturation is proved; every run passes at width 4 (longest 3,532 cycles).
     - ``worstcase``; ``make mutant-proofs``, ``make counter-proofs``; ``make sim-width4``
   * - F6
     - Synthesis dropped the eight banks' saturation event registers, which nothing read in the
       base, so Change B could take only the unregistered detect, 6.6 ns short of setup at ss
       across the die.
     - serious
     - The registers are kept through synthesis, as the plan intended, and Change B takes them;
       ``STATUS.SATURATED`` is then set at *W* + 7.
     - runs 7 and 9, ``saturated``

Review of the 100 MHz grade
---------------------------

The plan's section on the 100 MHz grade, its locked limits and the records of release 1.1 were
read against the grade's budgets, looking for faults at its limits. Each finding was checked
against the plan, the testbench, the respin's patches and the run records before it was fixed in
the plan or the grade's limits.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Id
     - Failing case or figure
     - Severity
     - Fix
     - Covered by
   * - G1
     - The read-modify-write loop had +2.49 ns at ``din0`` at 12.82 ns (run 4), about -0.33 ns at
       10.0 ns. Moving its select, increment and saturation towards port 0 leaves the same logic
       and 1,200 um of wire between the same two registers.
     - serious
     - Place the read register and its forwarding entries part-way along the route, so that the
       half-cycle ``dout1`` path takes part of the wire, and time the column merge from there. Not
       needed at the grade: laid out at 10.0 ns the loop has +1.86 ns and the ``dout1`` path +2.26
       ns, so the register stays where it is.
     - run 15: the loop, ``dout1`` and merge paths at ss after placement and after routing
   * - G2
     - A grade parameter passed to the banks would change the lines ``dsc_hist_bank u_bank_r0_cN (``
       of the top, which Change B's hunks take as context, and Change A's hunks sit beside the
       full-scale counter. The patches apply with no fuzz, so ``make eco-rtl`` would fail.
     - serious
     - ``rtl/`` and ``eco/`` stay as they are. An RTL change of the grade is a patch in
       ``grade100/``, which make applies to a copy; the grade needs none.
     - ``make signoff RELEASE=1``: release 1.1's base and respin rebuilt with the same results
   * - G3
     - The only locked outline bound was a die area of at most 5,810,000 um2, so a 3,390 x 1,700
       um die would pass, and nothing held the pins, straps or insertion delay that the top is
       built against.
     - serious
     - Locked goals on die width and height; a frozen table against base 1.1's DEF for ports, pins,
       pin order and outline; a drop-in comparison of the grade's LEF abstract with the base's;
       insertion held within 0.15 ns of the base's by the clock report.
     - sign-off goals and frozen check of the grade; ``make dropin-check``, seen to fail on a moved
       pin; ``make GRADE=100 clock-report``
   * - G4
     - The via4 crossing of a met5 ``VGND`` strap over a macro's 1.74 um met4 ring holds one 0.8 um
       cut, which at 7.7 mW carries about 3.05 mA against 2.49 mA.
     - minor
     - Widen the met4 under the strap at each crossing, inside the halo, so that two cuts fit, for
       ``VGND`` and ``VPWR``.
     - ``make GRADE=100 check-current`` at 7.7 mW
   * - G5
     - A second cycle per divider quotient step would add 8 cycles to each of 154 split divides
       and 30 per segment, about 1,470 cycles against 326 of room, and the iteration clamp cannot
       be lowered.
     - minor
     - Loops that feed themselves every cycle are fixed in their logic, never by a stage, and the
       clamp stays at 11. At the grade no loop misses, so none changed.
     - interface specification, Turnaround (3,674 cycles); bench run ``worstcase`` at 10.0 ns

Review of the compact derivative and the clock tree step
--------------------------------------------------------

The plan's sections on the compact derivative and on the grade's clock tree step, the derivative's
locked limits and the records of releases 1.1 and 1.2 were read against the budgets, looking for
faults. Each finding was checked against the plan, the kit's cells and the run records before it was
fixed in the plan. The derivative's locked limits state the site and nothing looser.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Id
     - Failing case or figure
     - Severity
     - Fix
     - Covered by
   * - C1
     - A gate copy 0.10 ns early under its tap gets an inserted cell, but the fastest
       non-inverting clock cell at ss is about 0.21 ns (``clkbuf_16``) and a pair of inverters at
       least 0.20 ns, so the copy ends about 0.11 ns late. The balancing rounds stall because the
       latest branches already have the fastest sizes and a dozen early ones no slower size within
       the slew limit.
     - serious
     - Moves made from differences after the balancing rounds: a longer leaf wire by moving the
       leaf's driver (about 0.01 ns per 55 um behind a drive-16 cell), swaps between masters of
       nearly equal delay, and registers moved between leaves of one clock, each with clock slew
       within 0.2 ns at ss, judged on the extracted wires.
     - run 18 (the trim on run 17's layout), run 19 (the grade rebuilt with it); ``make GRADE=100
       clock-report`` at ss, tt and ff
   * - C2
     - Equal wire lengths from a tap to its gate copies: 500 um from a ``clkinv_16`` tap is worth
       about 4 ps of a 210 ps spread, while detouring three near copies by 450 um adds about 243 fF
       and delays every register under the tap by 0.16 to 0.19 ns, past the grade's insertion
       margin.
     - serious
     - Not used. The trim lengthens leaf wires only, behind the leaf's own driver.
     - the clock report's insertion against base 1.1's in run 19
   * - C3
     - With the memories' clock pins in the balanced set, as in the grade, the derivative would
       inherit the grade's open skew at 78 MHz, where their 0.18 ns spread costs nothing because the
       loop into ``din0`` has more than 2 ns of slack.
     - serious
     - The derivative keeps the memories' clock pins outside the balanced set, as base 1.1 does,
       and reports their spread.
     - the derivative's clock report (run 21); sign-off's timing with the actual arrivals
   * - C4
     - The plan said both that the grade stays as built and that it is rebuilt with the new step,
       so the head would build a grade whose insertion and clock to output differ from the views
       that release 1.2 handed out.
     - minor
     - The rebuilt grade is a new revision with its own run record, figures, views and drop-in
       check. Release 1.2's grade is built from its own commit; only the base and the respin stay
       as built at the head.
     - run 19; README, Status; ``make signoff RELEASE=1``
   * - C5
     - A core of 1,269.12 um rounds up to 467 rows, a die 1,281.12 um high, over the site, and the
       plan's starting utilization of 64% was the final figure (61% at the floorplan), so a
       floorplan check held within a point of the setting would fail.
     - minor
     - 466 rows, a die of 3,399.86 x 1,278.40 um, and a utilization setting of 61%.
     - sign-off's die height goal; ``make DERIVATIVE=compact check-floorplan`` in the landing check
       (60.95% against 61%)
   * - C6
     - About 10 straps of each net cross a 267.5 um channel in place of 25, so each carries about
       2.6 times the base's current, and the drop is no longer well under 1%.
     - minor
     - The drop analysis is run at placement with the straps fed only at their ends. The
       derivative's 350.3 um channel is crossed by 13 straps of each net.
     - ``make DERIVATIVE=compact ir-placed`` (run 21); sign-off's drop and ``make
       DERIVATIVE=compact check-current``
   * - C7
     - The loop wire to ``din0`` runs round the macro by its column channel and does not shorten
       with the centre channel, and the east edge's 64 pins at 2.04 um fill 130.6 of the 133.75 um
       of the channel's half edge.
     - minor
     - The loop budget of 1,200 um stands. The pin region may extend along the end channel; in the
       350.3 um channel the pins fit at 2.04 um within it.
     - placed and routed timing of the loop in run 21; the pin map of the integration notes

Review of the derivative's power recovery
-----------------------------------------

The plan's section on the derivative's power recovery, its power limit, the memory's typical view
and netlist, the locked memory model and the records of release 1.3 were read against ordinary
operation, limits and mode changes, and the budgets. Each finding was checked against the kit's
netlist of the memory, the interface specification and the workload case before it was fixed in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Id
     - Failing case or figure
     - Severity
     - Fix
     - Covered by
   * - P1
     - The macro registers its chip select at the rising edge and builds its word-line and sense
       enables from the inverted clock and that select. With a gate that passes only selected
       edges, lane 0 reads word W of bank 1 at edge k, its next two updates go to other banks, so
       ``clk1`` stops low with W's row open while port 0 writes W at k + 2. In the workload this
       follows 5,071 of 16,384 pass-1 updates, and after sweep B's last read a row stays open
       through the clears and all of pass 2. Neither the typical view nor the memory model shows it.
     - serious
     - Each port is also clocked at one deselecting edge after its last access: the gate's enable
       is the select at the coming edge or at the edge before, from one flop per port. An
       assertion in the memory wrapper checks in every testbench run that every selected edge is
       followed by another and that no other edge reaches the macro outside scan shift.
     - the wrapper's assertion in every bench run; ``make DERIVATIVE=compact gate-mutants`` (ten
       wrong enables, all caught); ``make DERIVATIVE=compact access-counts`` (edges at the clock
       pins against the rule, per phase); power in run 23
   * - P2
     - Gates on the classifiers in pass 1 and on the banks and lane feeds in pass 2, enabled by the
       frame sequence: a pass-2 beat without ``sof`` sampled at edge 6 after reset is due east at
       edge 11, but no pass is open, so the classifier stages are stopped and the east registers
       load stale data. The order case fails the same way at record 649, and a bank gate off in
       pass 2 drops the next frame's pass-1 updates that overlap it.
     - serious
     - Every unit gate is enabled by the valid bit of the beat or command entering its stage (a
       bank command, a lane's update, the sweep's merge valid, a pass-2 beat, a response), never
       by a data value or by the frame sequence.
     - the locked testbench's ``reset``, ``order``, ``random_reset`` and ``hazards`` runs on
       revision 2, in sign-off's bench and in the simulator
   * - P3
     - The 85 mW goal is an average over the workload. In sweep B all sixteen ports are clocked in
       each cycle, so the tap draws about what revision 1 draws for 6.7 us a frame, and the four
       taps' sweeps coincide.
     - serious
     - The plan states that 85 mW is a frame's energy over its time, with no power window in the
       configuration, and the drop and current density are checked over sweep B's window as well.
     - sign-off's power over the whole workload; ``make DERIVATIVE=compact check-current-sweep``
       (run 22 on revision 1, runs 23 and 24 on revision 2)
   * - P4
     - The access count named one sweep of about 520 cycles, but the turnaround holds sweep A (528
       cycles, read only) and sweep B (524, read and clear).
     - minor
     - Text corrected. The estimate already used the right count.
     - the per-phase table of run 22
   * - P5
     - With the power goal in the derivative's locked limits, release 1.3's commit fails the lock
       check on that file, and its 111.7 mW fails the goal.
     - minor
     - Kept. The goal belongs to the derivative, whose requirements gained a power budget before
       its tapeout, and revision 2 replaces revision 1 under the same name, as the grade's
       revision 2 did. The README states what release 1.3's derivative gives at its commit now.
     - README, Status; ``make signoff RELEASE=1``
