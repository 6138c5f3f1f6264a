Run 10: the respin, Change B on the Change A layout
===================================================

The respin is ``flow/eco_b.tcl`` run on the Change A layout of run 8, so that either change can
also ship alone. ``make eco-respin`` built it (commit fcd3960) on the base that the layout flow
builds from main at commit 84507d4, and the sign-off groups frozen, routing, antenna, slack and
electrical ran with ``signoff/pembroke_dsc_respin.toml``, against that base as the frozen start.
The respin's netlist is equal to the RTL with both patches (``make eco-eq-respin``), and its GDS is
clean against the base's up to li1.

Change B found the same nets on the Change A layout as on the base and took the same cells as in
run 9 but one: the trunk's last inverter came from group 119, since Change A had used group 146.
The respin so uses 36 spare cells in changes of 8 and 28, and leaves 258 of the 276 groups
complete, with every cell within 142.3 um of one.

Before and after
----------------

==============================================  ==============  ==============
Figure                                          Base            Respin
==============================================  ==============  ==============
setup slack, func, ss (sign-off)                not run         +0.729 ns
hold slack, ff (sign-off)                       not run         +0.052 ns
setup slack of the block, ss (script)           +0.638 ns       +0.638 ns
setup slack at the new ``STATUS`` bit, ss       none            +2.025 ns
setup slack at ``upd_valid[0]``, ss             +3.122 ns       +1.589 ns
pins over the 0.5 ns slew limit, ss (sign-off)  0               39
gates of Change A and Change B                  none            8 and 28
cells added, removed, moved, resized            0               0, 0, 0, 0
nets rerouted against the base                  0               71
router violations, antenna violations           0, 0            0, 0
==============================================  ==============  ==============

Sign-off and mask check
-----------------------

::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 39 pins over; worst spare_134_nor21/A 1.026 ns (at most 0.5), spare_105_inv1/Y 1.024 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 4 pins over; worst spare_134_nor21/A 0.6621 ns (at most 0.5), spare_105_inv1/Y 0.6604 ns (at most 0.5)
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed

``make eco-xor-respin`` compared the GDS with the base's on 52 layers: the 33 layers up to li1 are
clean, and mcon, met1, via, met2, via2, met3, via3 and met4 differ (XOR PASS). The scan shift, the
four-state reset run and the spare check passed on the layout.

On main at b3ae687
------------------

On the base that main builds at commit b3ae687, the respin (8 and 28 gates, 71 nets rerouted) met
setup with +2.058 ns at the new bit and passed frozen, routing and slack, with the slew faults of
Change B and the base's antenna fault of run 8.

What failed or went unchecked
-----------------------------

The respin carries Change B's slew faults of run 9. The clock report fails on this base as in run
8, and the current-density check and the whole sign-off were not run on the layout.
