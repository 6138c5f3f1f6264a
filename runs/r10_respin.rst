Run 10: the respin, Change B on the Change A layout
===================================================

The respin is ``flow/eco_b.tcl`` run on the Change A layout of run 8, so that either change can
also ship alone. ``make eco`` built it with the scripts of commit e3181dd, on the routed base of
run 7 (commit e294921) through the layout of run 8. The whole sign-off ran with
``signoff/pembroke_dsc_respin.toml`` of that commit, against the base of run 7 as the frozen
start, and gave SIGNOFF PASS.

Change B found the same nets on the Change A layout as on the base and took the same cells as in
run 9 but one. The trunk's last inverter is ``spare_119_inv3`` at (2685.7, 716.7) um, since Change
A had used ``spare_146_inv2``. The respin so uses 36 spare cells, 8 for Change A and 28 for
Change B. 258 of the 276 groups stay complete, and every cell is within 134.0 um of one. The router
took the 57 nets of Change B and mended four antenna faults on them with jumpers, with no
violations left.

Before and after
----------------

The script's figures compare the Change A layout (before) with the respin (after). The sign-off
figures of the base are those of run 7.

==============================================  ================  ================
Figure                                          Base (run 7)      Respin
==============================================  ================  ================
setup slack, func, ss (sign-off)                +0.655 ns         +0.655 ns
setup slack, func, tt / ff (sign-off)           +4.861 / +5.228   +4.857 / +5.229
setup slack, shift, ss (sign-off)               +17.40 ns         +17.40 ns
hold slack, ff (sign-off)                       +0.115 ns         +0.115 ns
setup / hold slack of the block (script)        +0.626 / +0.118   +0.626 / +0.118
setup slack at the new bit, ss                  none              +2.058 ns
hold slack at the new bit, ff                   none              +0.650 ns
setup slack at ``local_capture[4]``, ss         +6.544 ns         +5.564 ns
pins over 0.5 ns of slew at ss (script)         0                 40
pins over their limits (sign-off)               0                 0
gates of Change A and Change B                  none              8 and 28
cells added, removed, moved, resized            none              0, 0, 0, 0
nets rerouted against the base (sign-off)       none              71
wire length (sign-off)                          1,936,880 um      1,943,895 um
skew over all clock pins (sign-off)             0.292 ns          0.282 ns
power on the workload, tt                       110.61 mW         110.62 mW
==============================================  ================  ================

The 71 rerouted nets are Change A's 14 and Change B's 57.

Sign-off excerpt
----------------

From ``build/signoff/pembroke_dsc_respin.log``::

    PASS  frozen       7 of 7 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  electrical   19 of 19 items passed, 327 s
    PASS  slack        36 of 36 items passed, 332 s
    PASS  rtl          7 of 7 items passed, 863 s
            note: not a full proof: 210 of 21644 compare points rest on 20000 random cycles (u_sweep.count_sum[10], u_sweep.count_sum[11], u_sweep.count_sum[12] and 207 more)
    PASS  drc          3 of 3 items passed, 1248 s
    SIGNOFF PASS pembroke_dsc-respin: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in ports, pins, pin order, outline, placement, clock tree and the
base layers against run 7. Sign-off's equivalence check proved all 7,026 registers and 94 outputs
equal to the synthesized netlist of the RTL with both changes.

``make eco-checks`` on the layout: the scan shift through all 8 chains, the four-state run, the
spare check and the current-density check pass (via4 of ``VGND`` at 0.956 of its limit).

What failed or went unchecked
-----------------------------

- The respin carries the slew of Change B (run 9): 40 pins over the 0.5 ns that layout repairs to
  at ss, the worst at 1.02 ns (``spare_134_nor20/A``), and ``spare_119_inv3/A`` at 0.93 ns in
  place of ``spare_146_inv2/A`` at 0.99 ns. Sign-off's limits of 1.5 ns for the cells and 0.5 ns
  for the memory inputs are met.
- The clock report fails as on the base: skew at the registers 0.277 ns at ss and 0.169 ns at tt
  against 0.15 ns (0.126 ns at ff passes).
- The equivalence job (``make eco-equivalence``) first ended inconclusive on the final layouts: no
  register of the layout was paired with the clock gate copies that the designed tree adds. The
  job's netlist now joins each copy to its original gate (commit d2ed402), and the job then proved
  this layout's netlist equal to the RTL of the respin (EQUIVALENT, exit 0, about a minute); the base's
  netlist is proved equal to the base RTL the same way, and Change A's netlist against Change B's
  RTL fails (NOT-EQUIVALENT), as it must. Sign-off's own equiv and rtl checks prove the netlist as
  it stands, copies included.
- ``make eco-xor`` found the layers up to li1 clean against the base (33 layers, none differ; above li1
  mcon, met1, via, met2, via2, met3, via3 and met4 differ). The clean-checkout rebuild of the
  release (``make signoff``) gave the same DEF, byte for byte, and the same XOR result.
- The Change A figures at ``upd_valid`` were not read again on the respin.
