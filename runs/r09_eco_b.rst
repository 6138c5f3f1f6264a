Run 9: Change B on the respin's base
====================================

Change B adds the sticky ``STATUS`` bit 4. It is set when any bank's saturation event register is
set, and a read of ``STATUS`` that is carried out clears it. ``make eco`` ran ``flow/eco_b.tcl`` and
``flow/eco_finish.tcl`` with the scripts of commit e3181dd on the routed base of run 7 (commit
e294921), and the whole sign-off ran on the result with ``signoff/pembroke_dsc_eco_b.toml`` of that
commit. It gave SIGNOFF PASS, with the base frozen.

The script finds each net by its function, from the cones of the registers at its ends. It found
the eight ``saturated`` registers of the banks, the configuration unit's reset, the not-read of
``STATUS``, the ``STATUS`` index and register read bit 4 (``local_capture[4]``). The OR of the
eight events runs as a trunk along the centre channel at the height of the ``STATUS`` register,
with three taps, each an OR of NAND2 and NOR2 gates. Inverters repeat the long edges and bring
each edge to the polarity that its gate wants.
The bit is a spare scan flop on its clock leaf and chain, with
``bit' = ~rst & (event | (bit & ~read_status))``, and a mux2 puts it on read bit 4 at the
``STATUS`` index, where the base reads 0. The router took the 57 new and changed nets and mended
five antenna faults on them with jumpers, with no violations left.

Gates
-----

======================  =========  ==============  ========================================
Cell                    Function   Place (um)      Use
======================  =========  ==============  ========================================
``spare_077_inv1``      inverter   595.0, 597.0    event of ``r1_c0``, repeater 1
``spare_105_inv3``      inverter   853.5, 716.7    trunk to tap 1, repeater 1
``spare_134_nor20``     NOR2       1239.5, 850.0   tap 1
``spare_159_inv3``      inverter   1120.3, 986.0   event of ``r0_c1``, repeater 1
``spare_134_nand20``    NAND2      1234.0, 850.0   tap 1
``spare_136_inv0``      inverter   1504.9, 852.7   trunk to tap 2, repeater 1
``spare_136_inv3``      inverter   1512.7, 847.3   trunk to tap 2, repeater 2
``spare_138_inv3``      inverter   1770.3, 850.0   trunk to tap 2, repeater 3
``spare_140_inv0``      inverter   2027.0, 850.0   event of ``r0_c0``, repeater 1
``spare_140_nand20``    NAND2      2018.7, 847.3   tap 2
``spare_191_inv3``      inverter   1899.6, 1113.8  event of ``r0_c2``, repeater 1
``spare_165_inv3``      inverter   1901.0, 983.3   event of ``r0_c2``, repeater 2
``spare_140_nor21``     NOR2       2021.5, 850.0   tap 2
``spare_088_inv1``      inverter   2027.9, 594.3   event of ``r1_c2``, repeater 1
``spare_140_nand21``    NAND2      2016.9, 850.0   tap 2
``spare_142_inv0``      inverter   2286.0, 850.0   trunk to tap 3, repeater 1
``spare_142_inv3``      inverter   2291.5, 850.0   trunk to tap 3, repeater 2
``spare_196_inv2``      inverter   2553.2, 1108.4  event of ``r0_c3``, repeater 1
``spare_144_inv3``      inverter   2556.9, 850.0   event of ``r0_c3``, repeater 2
``spare_144_nor22``     NOR2       2549.6, 844.6   tap 3
``spare_092_inv2``      inverter   2549.1, 586.2   event of ``r1_c3``, repeater 1
``spare_144_nand23``    NAND2      2544.9, 847.3   tap 3
``spare_146_inv2``      inverter   2805.3, 850.0   trunk to ``STATUS``, repeater 1
``spare_121_flop1``     scan flop  2935.5, 727.6   ``STATUS`` bit 4
``spare_121_mux20``     mux2       2941.9, 724.9   bit and not read of ``STATUS``
``spare_121_mux21``     mux2       2928.1, 716.7   not (event or kept)
``spare_121_nor22``     NOR2       2932.3, 719.4   reset or not set
``spare_148_mux21``     mux2       3059.7, 852.7   read bit 4 at the ``STATUS`` index
======================  =========  ==============  ========================================

28 of the 30 gates allowed are used: 7 for the OR, 5 for the bit and 16 inverters. The script
planned 18 repeaters over edges of 4.8 mm in all, and placed 16. The event of ``r1_c1`` and the
trunk to tap 1 each got one fewer than planned, and these two nets carry the worst slews (below).
259 of the 276 groups stay complete (17 groups gave 28 cells), and every cell is within 134.0 um of
one.

Before and after
----------------

The script's figures come from its own extraction before and after the change. The sign-off
figures of the base are those of run 7.

==============================================  ================  ================
Figure                                          Base (run 7)      Change B
==============================================  ================  ================
setup slack, func, ss (sign-off)                +0.655 ns         +0.655 ns
setup slack, func, tt / ff (sign-off)           +4.861 / +5.228   +4.857 / +5.229
setup slack, shift, ss (sign-off)               +17.40 ns         +17.40 ns
hold slack, ff (sign-off)                       +0.115 ns         +0.115 ns
setup / hold slack of the block (script)        +0.626 / +0.118   +0.626 / +0.118
setup slack at the new bit, ss                  none              +2.066 ns
hold slack at the new bit, ff                   none              +0.649 ns
setup slack at ``local_capture[4]``, ss         +6.544 ns         +5.564 ns
pins over 0.5 ns of slew at ss (script)         0                 40
pins over their limits (sign-off)               0                 0
cells added, removed, moved, resized            none              0, 0, 0, 0
nets rerouted (sign-off)                        none              57
wire length (sign-off)                          1,936,880 um      1,943,496 um
skew over all clock pins (sign-off)             0.292 ns          0.284 ns
power on the workload, tt                       110.61 mW         110.62 mW
==============================================  ================  ================

The longest path to the new bit starts at ``u_bank_r1_c0.saturated`` (clock at 4.12 ns) and reaches
the bit at 13.67 ns, against 15.73 ns required.

Sign-off excerpt
----------------

From ``build/signoff/pembroke_dsc_eco_b.log``::

    PASS  equiv        6 of 6 items passed, 118 s
    PASS  frozen       7 of 7 items passed, 318 s
    PASS  electrical   19 of 19 items passed, 767 s
    PASS  slack        36 of 36 items passed, 767 s
    PASS  rtl          7 of 7 items passed, 952 s
            note: not a full proof: 210 of 21638 compare points rest on 20000 random cycles (u_sweep.count_sum[10], u_sweep.count_sum[11], u_sweep.count_sum[12] and 207 more)
    PASS  drc          3 of 3 items passed, 1222 s
    SIGNOFF PASS pembroke_dsc-eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in ports, pins, pin order, outline, placement, clock tree and the
base layers. Sign-off's equivalence check proved all 7,026 registers and 94 outputs equal to the
synthesized netlist of the Change B RTL.

``make eco-checks`` on the layout: the scan shift through all 8 chains, the four-state run, the
spare check and the current-density check pass (via4 of ``VGND`` at 0.956 of its limit).

What failed or went unchecked
-----------------------------

- 40 pins are over the 0.5 ns of slew that layout repairs to at ss, and none at ff (the script
  does not check tt). The worst are ``spare_134_nor20/A`` and ``spare_105_inv3/Y`` at 1.02 ns, on
  the trunk to tap 1, and the ``saturated`` registers of ``r1_c1``, ``r0_c1`` and ``r0_c0`` drive
  0.99, 0.74 and 0.53 ns. Spare cells of the smallest drive can't hold 4.8 mm of edges to 0.5 ns
  with the gates left. Sign-off holds these pins to the cells' own limit of 1.5 ns and the memory
  inputs to 0.5 ns (Pembroke-DSC design plan, Timing budgets), and passed. The worst memory input
  is at 0.388 ns.
- The clock report fails as on the base: skew at the registers 0.277 ns at ss and 0.170 ns at tt
  against 0.15 ns (0.126 ns at ff passes).
- The equivalence job (``make eco-equivalence``) first ended inconclusive on the final layouts: no
  register of the layout was paired with the clock gate copies that the designed tree adds. The
  job's netlist now joins each copy to its original gate (commit d2ed402), and the job then proved
  this layout's netlist equal to the RTL of Change B (EQUIVALENT, exit 0, about a minute); the base's
  netlist is proved equal to the base RTL the same way, and Change A's netlist against Change B's
  RTL fails (NOT-EQUIVALENT), as it must. Sign-off's own equiv and rtl checks prove the netlist as
  it stands, copies included.
- ``make eco-xor`` found the layers up to li1 clean against the base (33 layers, none differ; above li1
  mcon, met1, via, met2, via2, met3, via3 and met4 differ). The clean-checkout rebuild of the
  release (``make signoff``) gave the same DEF, byte for byte, and the same XOR result.
