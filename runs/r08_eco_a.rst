Run 8: Change A on the routed base
==================================

Change A skips a lane's histogram update when its pair is at full scale and the pass's copy of
``MODE`` bit 2 is set. ``make eco-a`` ran ``flow/eco_a.tcl`` (commit fcd3960) on the base that the
layout flow builds from main at commit 84507d4, which keeps the banks' saturation registers, and
the sign-off groups frozen, routing, antenna, slack and electrical ran on the result with
``signoff/pembroke_dsc_eco_a.toml``. That base is a preview: the final base adds a new clock tree
and the memories' derates.

The script finds its nets from the registers of the input stage. The update register of each lane
loads ``accept & lane_enable_now`` and the full-scale step register ``accept & full_scale`` in the
same cycle, both cleared by reset, and the next value of the spare MODE copy is the copy that the
beat works with. So the patched update is the old one ANDed with ``~(skip & step)``, one NAND2 and
one mux2 a lane, with the mux's unused input on its group's tie. ``make eco-eq-a`` proved the routed
netlist equal to the Change A RTL.

Every gate stands in group 146, beside the update registers. The full-scale detect of lane 0 and
the skip net are driven by weak cells about 150 um away, so each goes through a pair of inverters
in the group; the detect of lane 1 has a strong buffer and needs none.

Gates
-----

====================  ========  =============  ===================================
Cell                  Function  Place (um)     Use
====================  ========  =============  ===================================
``spare_146_inv3``    inverter  2817.7, 847.3  lane 0 full scale, repeater 1
``spare_146_inv2``    inverter  2806.7, 847.3  lane 0 full scale, repeater 2
``spare_146_inv1``    inverter  2817.3, 850.0  skip, repeater 1
``spare_146_inv0``    inverter  2809.4, 855.4  skip, repeater 2
``spare_146_nand23``  NAND2     2802.6, 850.0  lane 0, not (skip and full scale)
``spare_146_mux20``   mux2      2817.3, 852.7  lane 0, update while not skipped
``spare_146_nand21``  NAND2     2797.5, 847.3  lane 1, not (skip and full scale)
``spare_146_mux21``   mux2      2799.8, 852.7  lane 1, update while not skipped
====================  ========  =============  ===================================

8 gates of the 30 allowed, all from one group, so 275 of the 276 groups stay complete and every
cell is within 131.8 um of one.

Before and after
----------------

=========================================  ==============  ==============
Figure                                     Base            Change A
=========================================  ==============  ==============
setup slack, func, ss (sign-off)           not run         +0.729 ns
hold slack, ff (sign-off)                  not run         +0.052 ns
setup slack of the block, ss (script)      +0.638 ns       +0.638 ns
hold slack of the block, ff (script)       +0.099 ns       +0.099 ns
setup slack at ``upd_valid[0]``, ss        +3.122 ns       +1.589 ns
setup slack at ``upd_valid[1]``, ss        +3.140 ns       +1.796 ns
hold slack at ``upd_valid[0]``, ff         +0.379 ns       +0.482 ns
pins over the 0.5 ns slew limit            0               0
cells added, removed, moved, resized       0               0, 0, 0, 0
nets rerouted                              0               14
router violations, antenna violations      0, 0            0, 0
=========================================  ==============  ==============

The script's figures come from its own extraction at both corners, before and after the change
(``build/eco/a/reports/timing_before.txt`` and ``timing_after.txt``). The 14 rerouted nets are the
new ones, the nets that gained or lost a pin, and group 146's tie net. Every other net kept its
wiring, held as a special net while the router worked.

Sign-off and mask check
-----------------------

::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=1.9475e+06 period_ns=12.82 setup_slack_ns=0.7285 hold_slack_ns=0.052311

``make eco-xor-a`` compared the GDS with the base's on 52 layers: the 33 layers up to li1 are
clean, and mcon, met1, via, met2, via2 and met3 differ (XOR PASS). The scan shift through all 8
chains, the four-state reset run and the spare check passed on the layout.

On the run-3 base
-----------------

The same script on the run-3 base (commit fcd3960) took 8 gates in groups 147 and 120, since
opening group 146 there would have left cells more than 150 um from a complete group. The lane-0
detect then crossed 256 um between the two groups on one inverter, and that net's slew was 0.69 ns
against 0.5 ns. A spare ``inv_1`` drives about 115 um of routed wire within the limit, while
neighbouring groups lie about 120 um apart along x plus y, so a spare can carry a signal from one
group to the next only just, if at all.

On main at b3ae687
------------------

The scripts of commit f8c437a ran again on the base that main builds at commit b3ae687, with the
designed clock tree and the memories' corner factors. Change A took 8 gates, all in group 146,
rerouted 14 nets, and passed frozen, routing, slack (setup +0.655 ns, hold +0.115 ns) and
electrical; the antenna check failed on one net of the base itself (``net4253`` on met3 at a ratio
of exactly 400, which main's commit e294921 mends). The equivalence job ended inconclusive
(``no relation between the registers was found``), and so did the same job on that base's own
netlist (``make eco-eq-base``), so the job needs mending for the new base, not the change.

What failed or went unchecked
-----------------------------

The clock report fails on this base and on its changed layouts alike (skew at the registers 0.363
ns at ss against the tree's bound of 0.25 ns), from the tree that the flow builds at that
commit; the change touches no clock net. The current-density check runs on the base's sign-off
configuration only, so it was not run on the changed layout. The whole sign-off (DRC, LVS, power,
the testbench on the netlist) was not run.
