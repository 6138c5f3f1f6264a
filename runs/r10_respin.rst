Run 10: the respin, Change B on the Change A layout
===================================================

The respin is ``flow/eco_b.tcl`` run on the Change A layout of run 8, so that either change can
also ship alone. ``make eco-respin`` built it at commit 67bdc0e, and the sign-off groups frozen,
routing, antenna, slack and electrical ran with ``signoff/pembroke_dsc_respin.toml`` at the same
commit, against the run-3 base as the frozen start. The respin's netlist is equal to the
RTL with both patches (``make eco-eq-respin``), and its GDS is clean against the base's up to li1.

Change B found the same nets on the Change A layout as on the base, and took the same 30 cells as
in run 9, since Change A had used none of them. Group 147, which Change A opened, gave Change B
four of them. So the respin uses 36 spare cells in two changes of 6 and 30, and leaves 255 of the
276 groups complete, with every cell within 143.9 um of one.

Before and after
----------------

==============================================  ==============  ==============
Figure                                          Base (run 3)    Respin
==============================================  ==============  ==============
setup slack, func, ss (sign-off)                +1.464 ns       -6.510 ns
hold slack, ff (sign-off)                       +0.108 ns       +0.110 ns
setup slack at the new ``STATUS`` bit, ss       none            -6.653 ns
pins over the 0.5 ns slew limit, ss (sign-off)  0               46
gates of Change A and Change B                  none            6 and 30
cells added, removed, moved, resized            0               0, 0, 0, 0
nets rerouted against the base                  0               74
router violations, antenna violations           0, 0            0, 0
==============================================  ==============  ==============

Sign-off and mask check
-----------------------

::

    PASS  frozen       7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 46 pins over; worst spare_147_mux20/A0 1.009 ns (at most 0.5), spare_145_mux21/X 1.009 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 17 pins over; worst spare_147_mux20/A0 0.594 ns (at most 0.5), spare_145_mux21/X 0.5939 ns (at most 0.5)
    FAIL  slack        35 of 36 items passed
            fail setup/func/ss_100C_1v60: -6.51 ns (at least 0), u_bank_r0_c0.select_count[1]$_DFF_P_/Q to spare_147_flop1/D; 1 of 15123 endpoints miss, by 6.51 ns in all

``make eco-xor-respin`` compared the GDS with the base's on 52 layers: the 33 layers up to li1 are
clean, and mcon, met1, via, met2, via2, met3, via3 and met4 differ (XOR PASS).

What failed or went unchecked
-----------------------------

The respin carries both misses: the new bit's setup path of run 9 and the slew of the repeater
hops of runs 8 and 9. The whole sign-off was not run on this layout. ``make checks`` passed on it:
the scan shift, the four-state reset run, the spare groups' reach and the clock skew.
