Run 24: the derivative's clock skew within its bound
====================================================

Run 23 left revision 2 of the compact derivative with a skew at the registers of 0.156 ns at ss,
6 ps over the clock tree's bound of 0.15 ns. This run finds what held the last rounds, changes two
things in the stages after routing, and rebuilds revision 2 from the spares stage with the same
netlist, placement, tree stage and balancing rounds as run 23b. The skew is now 0.144 ns at ss,
0.133 ns at tt and 0.106 ns at ff, in both modes, and the ``clock_report_compact`` row is gone
from ``signoff/pending``.

What held the rounds
--------------------

The tree of 23b's final layout was read at ss with its extracted wires, each register's arrival
with the cells above it. The ends were:

* latest, 4.359 ns: ``u_bank_r1_c0.modify_mask[0]``, in the port-0 channel under the memory, on a
  leaf of the copy of bank r1_c0's modify gate whose other leaf, 0.145 ns earlier, clocks three
  registers in the centre channel. The leaf ran 440 um, from a write-mask register under the
  memory to a read register above it, behind a buffer of the largest size. No resize could make it
  earlier, so the balancing rounds stopped there ("no resize lowers the skew").
* A copy of the same gate, copy 0, runs along the same channel under the memory, four registers
  from ``modify_mask[0]``, and arrives at 4.280 ns. The trim's register moves could have taken the
  late register there, but they measured their reach (200 um) between the two leaves' drivers, and
  copy 0's driver stands 426 um from the late leaf's driver, which sits in the west column channel
  beside the memory, half-way up it.
* earliest, 4.203 ns: a spare flop alone on a leaf of bank r0_c3's tap along the top edge. The
  next leaf along that edge, which clocks the flop's neighbour in the same spare group, has its
  driver 204 um from this leaf's, just out of the same reach.

Between the ends the arrivals fill the window densely (22 registers below 4.21 ns, 46 at 4.345 ns
or later), so no one leaf decides the skew; but with the register moves blocked, the balancing
rounds had stopped on a leaf that they cannot resize, while the leaves next in line are ones that
they can.

The change
----------

Two settings of the stages after routing, both off by default and on for the derivative
(``flow/config_route_compact.tcl``):

* ``clock_trim_register_from_pins``: a register move's reach counts from the register to the
  driver of the leaf that would take it, and the ``clock_trim_register_leaves`` (4) nearest leaves
  of the same clock are tried. A leaf keeps one register at least.
* ``clock_rebalance``: the balancing rounds run a second time, on the trimmed layout, in a new
  stage ``9_rebalance`` between the trim and fill (``make rebalance``). With the setting off the
  stage's first round stops at once and the trimmed layout goes on to fill unchanged.

The base and the grade keep both off. Built from this commit with their released inputs, base
1.1's DEF came out byte for byte as released (sha256 42ae9d73...) and the grade's revision 2's as
well (382d40b5...).

Attempts
--------

All of them from run 23b's placement. Skew is at the registers at ss on the extracted wires.

====  ===============================================  ===========  ========  ========  =============
Run   Change                                           Tree stage   Rounds    Trim      Second rounds
====  ===============================================  ===========  ========  ========  =============
24a   a bank gate's registers below, in and above the  0.294 ns     0.186 ns  0.185 ns  not run
      centre channel split apart before the copies
24b   23b's balanced layout, trim reach from the       as 23b       as 23b    0.155 ns  not run
      register
24c   24b, then the balancing rounds again             as 23b       as 23b    0.155 ns  0.145 ns
====  ===============================================  ===========  ========  ========  =============

24a went after the structure: it keeps a bank gate's registers on either side of a memory in
copies of their own, so that no part reaches across the memory. It changed the tree stage's start
(0.386 ns on trial routes after the first round, 295 copies) and the balancing rounds ended at
0.186 ns, 0.025 ns worse than 23b, so it is not kept. 24b moved ``u_bank_r1_c0.read_word[1]`` off
the long leaf in its first round, and four more registers in the first two rounds (3 swaps, 5
moves, then 1 move and 1 detour), to 0.155 ns; the ends were then both in bank r0_c3, the fetch
copy 1 early (4.206 ns) and the modify copy 4 late (4.360 ns), both leaves that a resize can move.
In 24c the second balancing pass made them meet: copy 1 of r0_c3's fetch gate and four other gates
from drive 4 to 2, two delay cells from ``clkbuf_2`` to ``buf_2``, two leaf buffers to the
``clkbuf_16`` family and one leaf to a delay buffer, ten cells over two rounds. A trim run again
after that (by hand, on a copy) moved one register and swapped two cells and left the skew at
0.145 ns, so a second trim is not part of the flow.

24c, built by ``make DERIVATIVE=compact layout`` from the spares stage with this commit's settings,
is the layout of record. Its trim, second rounds and clock report came out as in the runs by hand.

Clock tree
----------

``make DERIVATIVE=compact clock-report`` on 24c:

=======  ===========================  ==========  ==================================
corner   insertion, registers (ns)    skew (ns)   memories' clock pins (ns)
=======  ===========================  ==========  ==================================
ss       4.219 to 4.362, mean 4.274   0.144       4.202 to 4.353, spread 0.152
tt       2.327 to 2.460, mean 2.383   0.133       2.349 to 2.424, spread 0.075
ff       1.544 to 1.650, mean 1.595   0.106       1.573 to 1.620, spread 0.046
=======  ===========================  ==========  ==================================

Shift mode gives the same skew (0.144 ns at ss, 0.106 ns at ff). The memories' clock pins stay
outside the balanced set, as in revision 1; their spread at ss grew from 0.141 to 0.152 ns, and
their mean is 0.021 ns after the registers'. The ends at ss are a spare flop on the top edge
(4.219 ns) and a read register of bank r0_c3 (4.362 ns).

Size-down after routing
-----------------------

Run 23 weighed the resizer's power recovery on the routed layout and did not build it. This run
built it as a stage after the second balancing, on 24c, and measured it; it is not kept, and its
scripts are not in the flow.

* The stage gave smaller masters to cells on paths with more than 1.0 ns of setup slack at ss,
  with the resizer's power recovery limited to sizing (no buffer in or out, no logic rebuilt, no
  cell moved). Clock cells, sequential cells, spares, the cells on the ports and cells under a clock
  wire kept their masters, as did any cell that the legalizer would have moved. 3,007 cells took
  smaller masters; the flow's setup at ss went from +1.749 to +1.128 ns and hold at ff stayed
  +0.121 ns, with no slew over 0.45 ns.
* Their 6,529 nets and the 5,656 signal nets crossing them on the pin layers were routed again with
  every other net held, 0 violations once the router was told to mend antennas with metal alone
  (it had added three diodes, which the held routing cannot take).
* Sign-off's power over the workload (``--only power``) was 76.474 mW, 0.34 mW more than 24c's
  76.138 mW, and the clock report failed at every corner: 0.265 ns at ss, 0.229 ns at tt and
  0.161 ns at ff, with the mean insertion at ss 0.19 ns later. Reading the tree showed the trunk
  slower from its first node on, and the taps 0.12 to 0.23 ns later: signal nets routed anew beside
  the trunk, which the router sees as held wiring without its double spacing, load it through their
  coupling, the effect that the trim's rules already guard against.
* A second version kept every net that the trim keeps (nets longer than 300 um and nets within
  10 um of the trunk, the taps and the delay cells) and blocked the trunk's layers around its wires
  while routing. The router then left 54,197 violations in its first round and was stopped after
  30 minutes.

The cells that the stage can reach draw under 1 mW in all (run 23), so the saving is a few tenths
of a milliwatt at most, and every form of it that was built either cost more power and skew than
it saved or did not route. The derivative stays 8.9 mW under its goal without it.

Sign-off
--------

``make DERIVATIVE=compact signoff-run-pembroke_dsc_compact SIGNOFF_FLAGS=--record`` on 24c,
figures written to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
          setup/func/ss_100C_1v60 1.867 ns, u_bank_r1_c3.read_word[0]$_DFF_P_/Q to u_merge_c3.bin_lo[15]$_DFF_P_/D
          output_setup/func/ss_100C_1v60 3.6122 ns, u_output.rsp_data[0]$_DFFE_PP_/Q to rsp_data[0]
          hold/func/ff_n40C_1v95 0.11097 ns, u_marginal.g_entry[3].value[7]$_DFF_P_/Q to u_marginal.g_entry[23].value[16]$_DFF_P_/SCD
    PASS  electrical   19 of 19 items passed
          slew/func/ss_100C_1v60 0 pins over; worst clock_tap_u_bank_r0_c3/A 0.4932 ns (at most 0.5)
    PASS  clocks       10 of 10 items passed
          slew/func/tt_025C_1v80 127.32 ps (at most 150), spare_194_flop0/CLK; 0 of 7446 pins over
    PASS  ir           2 of 2 items passed
          drop/VPWR 0.30728 % (at most 3), 5.53 mV; drop/VGND 0.304 %
    PASS  mutants      2 of 2 items passed
          all 27 of 30 caught (2 set aside); control 18 of 20 caught
    PASS  coverage     3 of 3 items passed
          lines 100 %, 1195 of 1195; branches 98.973 %, 482 of 487
    PASS  goals        8 of 8 items passed
          power_mw 76.138 (at most 85); die_width_um 3399.9; die_height_um 1278.4
    figures: power_mw=76.138 setup_slack_ns=1.867 hold_slack_ns=0.11097 synth_cells=24793 cell_area_um2=4.7965e+05
    SIGNOFF PASS pembroke_dsc-compact: 30 passed; not applicable: rebuilt, levels, faults, record

Against run 23b, power fell by 0.01 mW, setup is the same path at the same slack, hold at ff rose
from +0.104 to +0.111 ns and the clock pins' worst slew at tt fell from 132.5 to 127.3 ps. Sweep B
draws 113.8 mW with 0.464% of drop (``make DERIVATIVE=compact check-current-sweep``).

The project's checks on 24c: ``make -k DERIVATIVE=compact checks equivalence memory-paths views
check-views pin-map`` gives SCAN PASS (8 chains, 1,443 cycles of ``scan_clk``), XSIM PASS, SPARES
PASS (4.87% of instances, farthest cell 129.7 um from a complete group), the clock report's PASS at
every corner and mode (above), CURRENT DENSITY PASS over the workload (worst via4 at 0.476 of its
limit) and over sweep B (0.713), the equivalence tool's EQUIVALENT with the derivative's own RTL,
and VIEWS PASS. The pin map came out unchanged. ``make DERIVATIVE=compact memory-paths``:

==============================  =======  ==========  =========
Paths                           corner   run 23b     run 24c
==============================  =======  ==========  =========
loop into din0                  ss       +2.176 ns   +2.176 ns
dout1 into the read registers   ss       +3.181 ns   +3.181 ns
port 0 / port 1 gate enables    ss       +9.29 /     +9.293 /
                                         +5.70 ns    +5.696 ns
hold at din0, wmask0            ff       +0.167 ns   +0.138 ns
hold at addr0, csb0             ff       +0.227 ns   +0.209 ns
hold at addr1, csb1             ff       +0.166 ns   +0.168 ns
==============================  =======  ==========  =========

The routed picture ``doc/layout_compact.png`` is 24c's (``make DERIVATIVE=compact
picture-routed``); the placed one is unchanged, since the placement is.

Not checked
-----------

* The memories' clock pins are outside the balanced set; their spread at ss is 0.152 ns, 0.011 ns
  more than in 23b, and sign-off times every memory path with them as they are.
* The skew at ss has 6 ps of room. The trim's register moves are chosen on clock arrival alone; the
  data paths of the moved registers are left to sign-off, which passes them.
* Global routing still overflowed by 59 tracks before detailed routing (on edges with free tracks),
  and detailed routing left no violation.
* The size-down was measured in the two forms above only; a form that routes the changed nets
  beside the trunk at the trunk's own spacing was not tried.
