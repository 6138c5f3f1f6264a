Run 14: the respin on base 1.1
===============================

``make eco`` ran the ECO scripts of commit b5496cb on the routed base 1.1 of the same commit:
Change A and Change B each on the base, and the respin as Change B on the Change A layout. Each
layout has its own sign-off configuration, frozen against the base 1.1 DEF, and sign-off now holds
every pin to 0.5 ns of slew.

Three scripts changed on the way, each for a slew miss that its report showed on base 1.1:

- The base gives drive 4 to the cells whose outputs a change reads across the block: the banks'
  saturation event registers (Change B), and the cells driving the D pins of the MODE spare bit's
  copy and of each lane's full-scale step and update registers (Change A). With drive-1 sources
  Change A's pins reached 0.68 ns at ss (commits e44e946 and af13cd1).
- Change A brought its skip net to lane 0 alone, and lane 1's NAND hung on the same net 500 um
  away: the skip net now runs on from lane 0's gates to lane 1's (commit 3b9eca5).
- The repeater plan took each inverter nearest to its target point, which could put the first one
  115 um past what its source reaches (0.53 ns). Each inverter is now taken within reach of the
  stage before it where one is free there (commit 9825b3d, in ``flow/eco_setup.tcl``).

Gates and nets
--------------

===================  ==========================================  ============  ==============
Layout               Gates used (of 30)                          Nets routed   Router result
===================  ==========================================  ============  ==============
Change A             12: 6 inverters, 2 NAND2, 2 mux2 and        21            no violation
                     2 inverters more for the skip net's reach
Change B             29: 17 inverters, 4 NAND2, 5 NOR2,          56            no violation
                     2 mux2, 1 scan flop
respin (A, then B)   12 + 29                                     21 + 58       no violation
===================  ==========================================  ============  ==============

No cell is added, removed, moved or resized in any of them (sign-off's frozen check, below), and
every change is made in metal and via layers only.

Timing and slew
---------------

The script figures come from each script's own extraction before and after its change (setup at
ss, hold at ff). The slews of the changed nets were read from the timer on each final layout,
extracted with each corner's rules: the worst pin on any net that the change routed.

==============================================  ================  ================  ================
Figure                                          Change A          Change B          Respin
==============================================  ================  ================  ================
block setup / hold before (script)              +2.016 / +0.107   +2.016 / +0.107   +2.016 / +0.104
block setup / hold after (script)               +2.016 / +0.104   +2.016 / +0.106   +2.016 / +0.102
watched register, setup at ss, before / after   +5.697 / +4.471   +6.692 / +6.003   +6.693 / +5.922
                                                (upd_valid[0])    (local_capture    (local_capture
                                                                  [4])              [4])
new STATUS bit, setup / hold                    none              +6.548 / +0.374   +6.493 / +0.450
worst slew on changed nets, ss                  0.383 ns          0.420 ns          0.432 ns
worst slew on changed nets, tt                  0.226 ns          0.243 ns          0.251 ns
worst slew on changed nets, ff                  0.152 ns          0.170 ns          0.176 ns
pins over 0.5 ns at ss, tt, ff (sign-off)       0, 0, 0           0, 0, 0           0, 0, 0
setup / hold slack, func (sign-off)             +2.054 / +0.087   +2.054 / +0.086   +2.054 / +0.085
==============================================  ================  ================  ================

In release 1.0 Change B's worst pin was at 1.048 ns at ss, 0.690 ns at tt and 0.472 ns at ff (run
13), so sign-off then held the cells only to their own 1.5 ns.

Sign-off
--------

Each layout's whole sign-off ran with ``--record`` (``make signoff-run-CONFIG
SIGNOFF_FLAGS=--record``) on the layouts of commit b5496cb, and each gives SIGNOFF PASS, with the base
1.1 DEF frozen. From ``build/signoff/pembroke_dsc_respin.log``::

    PASS  equiv        6 of 6 items passed, 56 s
    PASS  frozen       7 of 7 items passed, 176 s
    PASS  electrical   19 of 19 items passed, 391 s
    PASS  slack        36 of 36 items passed, 391 s
    PASS  rtl          7 of 7 items passed, 567 s
            note: not a full proof: 320 of 21644 compare points rest on 20000 random cycles
    PASS  lvs          10 of 10 items passed, 891 s
    PASS  drc          3 of 3 items passed, 1372 s
    SIGNOFF PASS pembroke_dsc-respin: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change in ports, pins, pin order, outline, placement, clock tree or base
layers on any of the three. The worst slew of every layout is the base pin ``_33122_/C`` at 0.470 ns
at ss and 0.275 ns at tt, so no pin of the changes is the worst.

=================================  ==================  ==================  ==================
Sign-off figure                    Change A            Change B            Respin
=================================  ==================  ==================  ==================
verdict                            SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
setup slack, func, ss              +2.054 ns           +2.054 ns           +2.054 ns
hold slack, ff                     +0.087 ns           +0.086 ns           +0.085 ns
wire length                        1,945,735 um        1,949,825 um        1,952,811 um
skew over all clock pins           0.175 ns            0.166 ns            0.185 ns
power on the workload, tt          110.24 mW           110.24 mW           110.24 mW
=================================  ==================  ==================  ==================

The base gives +2.054 / +0.088 ns, 1,943,432 um of wire and 0.160 ns of skew over all clock pins
(run 11).

Own checks and proofs
---------------------

``make eco-xor`` finds every layer up to li1 clean on all three (33 layers). ``make eco-checks``
passes on all three: the scan shift through the 8 chains, the four-state reset run, the current
density (via4 of ``VGND`` at 0.955 of its limit), the clock report and the spare check:

==========  ========================  ==========================  ========================
Layout      Skew at the registers,    Spare groups complete,      Free spares, share of
            ss (clock report)         farthest cell               instances
==========  ========================  ==========================  ========================
base 1.1    0.116 ns                  276, 132.0 um               4,692, 5.41%
Change A    0.132 ns                  272, 135.0 um               4,680, 5.39%
Change B    0.120 ns                  261, 140.8 um               4,663, 5.37%
respin      0.144 ns                  258, 140.8 um               4,651, 5.36%
==========  ========================  ==========================  ========================

``make eco-equivalence`` ends EQUIVALENT for Change A, Change B and the respin, with the clock gate
copies joined as in release 1.0.

What failed or went unchecked
-----------------------------

- The skew at the registers rises on the changed layouts, to 0.144 ns on the respin, although no
  clock net is routed again and no clock cell is changed; the latest register (``u_thresh.high_last[8]``)
  comes 0.03 ns later. The new signal wires beside the clock leaves in the centre channel are the
  likely cause, by their coupling, but this was not shown. The respin is not balanced again, since a
  metal-only change may not resize a cell.
- Change B uses 29 of its 30 gates.
- Sign-off's RTL check rests 320 of 21,644 compare points of the respin on random cycles, as for
  release 1.0.
