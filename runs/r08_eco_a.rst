Run 8: Change A on the routed base
==================================

Change A skips a lane's histogram update when its pair is at full scale and the pass's copy of
``MODE`` bit 2 is set. ``make eco-a`` ran ``flow/eco_a.tcl`` on the run-3 base at commit 67bdc0e, and
the sign-off groups frozen, routing, antenna, slack and electrical ran on the result with
``signoff/pembroke_dsc_eco_a.toml`` at the same commit.

The script finds its nets from the registers of the input stage. The update register of each lane
loads ``accept & lane_enable_now`` and the full-scale step register ``accept & full_scale`` in the
same cycle, both cleared by reset, and the next value of the spare MODE copy is the copy that the
beat works with. So the patched update is the old one ANDed with ``~(skip & step)``, one NAND2 and
one mux2 a lane, with the mux's unused input on its group's tie. The equivalence job
(``make eco-eq-a``) proved the routed netlist equal to the Change A RTL.

The gates stand beside the update registers at the east end of the centre channel, where groups
146 and 147 are the nearest. Group 146 could not be opened, because 294 cells would then be more
than 150 um from a complete group, so the script took group 120 instead. The full-scale detect of
lane 0 is driven by a weak cell 243 um from there, and goes through two inverters, one in group
147 beside the detect and one in group 120, 256 um apart. Opening group 147 or 120 leaves groups
121 and 146 the only cover of their cells, so no group between them can take a repeater, and that
hop's net is the one slew fault of the run.

Gates
-----

====================  ========  =============  ==================================
Cell                  Function  Place (um)     Use
====================  ========  =============  ==================================
``spare_147_inv0``    inverter  2940.1, 850.0  lane 0 full scale, repeater 1 of 2
``spare_120_inv0``    inverter  2806.7, 716.7  lane 0 full scale, repeater 2 of 2
``spare_120_nand23``  NAND2     2798.9, 716.7  lane 0, not (skip and full scale)
``spare_120_mux20``   mux2      2816.3, 722.2  lane 0, update while not skipped
``spare_120_nand22``  NAND2     2797.5, 716.7  lane 1, not (skip and full scale)
``spare_120_mux21``   mux2      2795.7, 722.2  lane 1, update while not skipped
====================  ========  =============  ==================================

6 gates of the 30 allowed.

Before and after
----------------

=========================================  ==============  ==============
Figure                                     Base (run 3)    Change A
=========================================  ==============  ==============
setup slack, func, ss (sign-off)           +1.464 ns       +1.464 ns
hold slack, ff (sign-off)                  +0.108 ns       +0.108 ns
setup slack at ``upd_valid[0]``, ss        +4.815 ns       +3.092 ns
setup slack at ``upd_valid[1]``, ss        +4.838 ns       +3.505 ns
hold slack at ``upd_valid[0]``, ff         +0.378 ns       +0.533 ns
pins over the 0.5 ns slew limit, ss        0               2 (one net)
cells added, removed, moved, resized       0               0, 0, 0, 0
nets rerouted                              0               13
router violations, antenna violations      0, 0            0, 0
=========================================  ==============  ==============

The register figures come from the script's own extraction at both corners
(``build/eco/a/reports/timing_before.txt`` and ``timing_after.txt``). The 13 rerouted nets are the
new ones, the nets that gained or lost a pin, and the tie nets of groups 120 and 147. Every other
net kept its wiring, held as a special net while the router worked.

Sign-off and mask check
-----------------------

::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst spare_120_inv0/A 0.7398 ns (at most 0.5), spare_147_inv0/Y 0.7397 ns (at most 0.5)
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed

``make eco-xor-a`` compared the GDS with the base's on 52 layers: the 33 layers up to li1 are
clean, and mcon, met1, via, met2, via2, met3, via3 and met4 differ (XOR PASS).

What failed or went unchecked
-----------------------------

The slew of ``spare_147_inv0_y`` is 0.74 ns against the 0.5 ns limit at the slow corner. A spare
``inv_1`` drives about 115 um of routed wire within the limit, while neighbouring groups lie about
120 um apart along x plus y, some 145 um of routed wire, so no spare cell carries a signal from one
group to the next within the limit. The whole sign-off
(DRC, LVS, power, the testbench on the netlist) was not run on this layout. ``make checks`` passed
on it: the scan shift through all 8 chains, the four-state reset run, 274 complete spare groups with
every cell within 139.8 um of one, and the clock skew at the registers (0.204 ns at ss). The
current-density check was not part of this branch.
