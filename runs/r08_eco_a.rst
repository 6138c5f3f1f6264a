Run 8: Change A on the respin's base
====================================

Change A skips a lane's histogram update when its pair is at full scale and the pass's copy of
``MODE`` bit 2 is set. The patched update is the old one ANDed with ``~(skip & step)``, so each lane
takes one NAND2 and one mux2, with the mux's unused input on its group's tie. ``make eco`` ran
``flow/eco_a.tcl`` and ``flow/eco_finish.tcl`` with the scripts of commit e3181dd on the routed base
of run 7 (commit e294921). The whole sign-off ran on the result with
``signoff/pembroke_dsc_eco_a.toml`` of that commit and gave SIGNOFF PASS, with the base frozen.

Every gate stands in group 146, beside the lanes' update registers. The full-scale detect of lane 0
and the skip net come from weak drivers, so each goes through a pair of inverters in the group.
The 14 nets that are new or gained or lost a pin were routed, and every other net was held as it
was. The router found one antenna fault on the new wires and mended it with a jumper, and it ended
with no violations.

Gates
-----

====================  ========  =============  =====================================
Cell                  Function  Place (um)     Use
====================  ========  =============  =====================================
``spare_146_inv0``    inverter  2813.1, 852.7  lane 0 full scale, repeater 1
``spare_146_inv1``    inverter  2815.0, 852.7  lane 0 full scale, repeater 2
``spare_146_inv3``    inverter  2818.7, 850.0  skip, repeater 1
``spare_146_inv2``    inverter  2805.3, 850.0  skip, repeater 2
``spare_146_nand23``  NAND2     2801.2, 850.0  lane 0, not (skip and full scale)
``spare_146_mux20``   mux2      2817.7, 852.7  lane 0, update unless skipped
``spare_146_nand21``  NAND2     2797.5, 847.3  lane 1, not (skip and full scale)
``spare_146_mux21``   mux2      2798.9, 852.7  lane 1, update unless skipped
====================  ========  =============  =====================================

8 of the 30 gates allowed are used, all from one group. 275 of the 276 groups stay complete and
every cell is within 131.9 um of one (``make eco-checks``).

Before and after
----------------

The script's figures come from its own extraction before and after the change
(``timing_before.txt`` and ``timing_after.txt`` in the ECO's reports). The sign-off figures of the
base are those of run 7.

=========================================  ================  ================
Figure                                     Base (run 7)      Change A
=========================================  ================  ================
setup slack, func, ss (sign-off)           +0.655 ns         +0.655 ns
setup slack, func, tt / ff (sign-off)      +4.861 / +5.228   +4.860 / +5.228
setup slack, shift, ss (sign-off)          +17.40 ns         +17.40 ns
hold slack, ff (sign-off)                  +0.115 ns         +0.115 ns
setup / hold slack of the block (script)   +0.626 / +0.118   +0.626 / +0.118
setup slack at ``upd_valid[0]``, ss        +3.222 ns         +1.663 ns
setup slack at ``upd_valid[1]``, ss        +3.078 ns         +1.871 ns
hold slack at ``upd_valid[0]``, ff         +0.372 ns         +0.477 ns
pins over 0.5 ns of slew (script)          0                 0
cells added, removed, moved, resized       none              0, 0, 0, 0
nets rerouted (sign-off)                   none              14
wire length (sign-off)                     1,936,880 um      1,937,294 um
skew over all clock pins (sign-off)        0.292 ns          0.291 ns
power on the workload, tt                  110.61 mW         110.61 mW
=========================================  ================  ================

The worst paths of the block are unchanged, since the new logic sits on paths with 1.6 ns or more
to spare.

Sign-off excerpt
----------------

From ``build/signoff/pembroke_dsc_eco_a.log``::

    PASS  frozen       7 of 7 items passed, 215 s
    PASS  electrical   19 of 19 items passed, 260 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  rtl          7 of 7 items passed, 508 s
            note: not a full proof: 208 of 21617 compare points rest on 20000 random cycles (u_sweep.count_sum[10], u_sweep.count_sum[11], u_sweep.count_sum[12] and 205 more)
    PASS  lvs          10 of 10 items passed, 819 s
    PASS  drc          3 of 3 items passed, 1191 s
    SIGNOFF PASS pembroke_dsc-eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in ports, pins, pin order, outline, placement, clock tree and the
base layers. Sign-off's equivalence check proved all 7,025 registers and 94 outputs equal to the
synthesized netlist of the Change A RTL, and its RTL check passed as well.

``make eco-checks`` on the layout: the scan shift through all 8 chains, the four-state run, the
spare check and the current-density check pass (via4 of ``VGND`` at 0.956 of its limit, as on the
base).

What failed or went unchecked
-----------------------------

- The clock report fails as on the base: skew at the registers 0.284 ns at ss and 0.177 ns at tt
  against the tree's bound of 0.15 ns (0.134 ns at ff passes). The change touches no clock net.
- The equivalence job (``make eco-equivalence``) first ended inconclusive on the final layouts: no
  register of the layout was paired with the clock gate copies that the designed tree adds. The
  job's netlist now joins each copy to its original gate (commit d2ed402), and the job then proved
  this layout's netlist equal to the RTL of Change A (EQUIVALENT, exit 0, about a minute); the base's
  netlist is proved equal to the base RTL the same way, and Change A's netlist against Change B's
  RTL fails (NOT-EQUIVALENT), as it must. Sign-off's own equiv and rtl checks prove the netlist as
  it stands, copies included.
- ``make eco-xor`` found the layers up to li1 clean against the base (33 layers, none differ; above li1
  mcon, met1, via, met2, via2, met3, via3 and met4 differ). The clean-checkout rebuild of the
  release (``make signoff``) gave the same DEF, byte for byte, and the same XOR result.
