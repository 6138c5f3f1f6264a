Run 13: spare gates of drive 4, and the 0.5 ns slew limit in sign-off (trial base)
===================================================================================

Change B of release 1.0 left 40 pins over 0.5 ns of slew at ss in its script's own report, the
worst at 1.02 ns (run 9), so for that release sign-off held the cells only to their own 1.5 ns.
The cause was the spare cells. Every group held gates of the smallest drive (inv_1, nand2_1,
nor2_1, mux2_1 and sdfxtp_1), and an inv_1 reaches 0.5 ns at about 39 fF, some 120 um of routed
wire, while Change B spans 4.8 mm of edges with the 18 gates that its logic leaves over. Sign-off
with the 0.5 ns limit back in the constraints shows the same on that layout (Change B of release
1.0 rebuilt from the scripts of commit 13a45a0, run with ``--only electrical``)::

    FAIL  electrical   15 of 19 items passed, 125 s
            fail slew/func/ss_100C_1v60: 44 pins over; worst spare_134_nor20/A 1.048 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 9 pins over; worst spare_134_nor20/A 0.6899 ns (at most 0.5)

Fix
---

The constraints of both modes read the 0.5 ns limit from the shared file again (commit da3456b),
so layout and sign-off hold the base and every change to the same limit. The spare groups keep
their functions and counts but take gates of drive 4 (commit 464d521): nand2_4, nor2_4, inv_4,
mux2_4 and sdfxtp_4, with conb_1 as the tie. The design plan derives the drive (Spare cells and
the late changes). The first repair after the spares sized the spare flops down to their one scan
load (282 to sdfxtp_1 and 254 to sdfxtp_2), so global routing now gives them their master back and
keeps them from later repair.

With stronger inverters Change B's old repeater plan, which spread every gate left over evenly
along the edges, used its whole budget and still left the event registers of drive 1 to drive long
stubs. The plan now follows reach (commit 8706f09). Each edge's first inverter stands within its
driver's reach of the source, which for a bank's event register means in the nearest group, and
each further one within an inverter's reach of the one before. An inverter is added where the gate
at the far end wants the other polarity, and never taken away. The script's wire estimate is
0.24 fF/um along x plus y, from the 0.12 to 0.24 fF/um (0.18 on average) measured on the routed
nets of run 9. The Change A script is unchanged apart from these shared estimates.

The trial base was built by ``make layout`` from release 1.0's scripts (commit 13a45a0) with these
three commits alone applied, and the three layouts of the respin by ``make eco`` on it. It is a
trial, since base 1.1 also changes the clock tree and the synthesis settings.

Before and after
----------------

Release 1.0 figures are those of runs 7 and 9. The slews are from each change script's own
extraction (``timing_after.txt``) unless sign-off is named.

==============================================  =======================  =======================
Figure                                          Release 1.0 (runs 7, 9)  Trial (run 13)
==============================================  =======================  =======================
spare masters                                   nand2_1, nor2_1, inv_1,  nand2_4, nor2_4, inv_4,
                                                mux2_1, sdfxtp_1         mux2_4, sdfxtp_4
cell area of a group                            124 um2                  209 um2
utilization after spares / routed               47.82% / 48.08%          48.23% / 48.58%
spare share of instances                        5.47%                    5.44%
farthest cell from a complete group             130.4 um                 130.9 um
setup / hold slack of the base (sign-off)       +0.655 / +0.115 ns       +1.319 / +0.100 ns
worst slew of the base at ss (sign-off)         not read                 0.474 ns
Change A gates, nets rerouted                   8, 14                    8, 14
Change B gates, nets rerouted                   28, 57                   30, 61
respin gates (A + B), nets rerouted             36, 71                   38, 75
Change B pins over 0.5 ns at ss (script)        40                       5
Change B worst new slew at ss (script)          1.02 ns                  0.51 ns
Change B pins over 0.5 ns at ss / tt / ff       44 / 9 / 0               3 / 0 / 0
(sign-off)
Change B worst slew at ss / tt / ff (sign-off)  1.048 / 0.690 / 0.472    0.506 / 0.307 / 0.216
==============================================  =======================  =======================

Of the five pins in Change B's script report, two (``remap16755/Y`` and ``_33946_/C``, 0.51 ns)
are in the base and are over in that report before the change too. Sign-off reads the base's worst
pin at 0.474 ns. The other three are on the event net of ``u_bank_r1_c3``. Every tap of Change B
now ends in a NAND2 as planned, and no NOR2 drives the trunk.

Sign-off on the trial layouts, ``signoff run signoff/pembroke_dsc.toml --only electrical,slack``
and ``signoff run signoff/pembroke_dsc_eco_b.toml --only electrical,slack,frozen``::

    PASS  electrical   19 of 19 items passed, 118 s
    PASS  slack        36 of 36 items passed, 118 s

    PASS  frozen       7 of 7 items passed, 76 s
    FAIL  electrical   17 of 19 items passed, 121 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst spare_092_inv3/A 0.5056 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 3 pins over; worst spare_092_inv3/A 0.5056 ns (at most 0.5)
    PASS  slack        36 of 36 items passed, 121 s

``make check-spares`` passes on the trial base (276 complete groups, farthest cell 130.9 um, 5.44%
of 86,269 instances), and ``make eco-xor`` finds the layers up to li1 clean for Change A, Change B
and the respin (33 layers, none differ). ``make eco-checks`` gives on each layout:

==========  ==========  ==========  ==================================  ===============  ==========
Layout      scan shift  four-state  spares (complete, farthest, share)  current density  clock
==========  ==========  ==========  ==================================  ===============  ==========
Change A    pass        pass        275, 131.5 um, 5.43%                pass, 0.957      fail
Change B    pass        pass        257, 134.5 um, 5.40%                pass, 0.957      fail
respin      pass        pass        256, 134.5 um, 5.39%                pass, 0.957      fail
==========  ==========  ==========  ==================================  ===============  ==========

The current density figure is the worst ratio to the limit, via4 of ``VGND`` as on release 1.0.

What failed or went unchecked
-----------------------------

- Change B misses the limit by 6 ps at ss on one net. The event register ``u_bank_r1_c3.saturated``
  is an sdfxtp_1 of the base, and every spare inverter is 94 um or more from it along x plus y, so
  the wire to the nearest one plus its 9 fF input is just over what a drive-1 register can drive.
  No spare size mends this, since the wire alone takes most of that budget. It needs a group nearer
  the registers that the changes read, or those registers at a higher drive in the base.
- Change B uses all 30 gates, two more than before, because the plan adds an inverter wherever a
  gate wants the other polarity rather than taking a weaker gate.
- Sign-off's electrical check was not run on Change A or the respin. The respin's script report
  shows the same pins as Change B's.
- The clock report fails on every layout as on release 1.0: skew at the registers 0.281 to 0.289
  ns at ss and 0.161 to 0.167 ns at tt against 0.15 ns (0.123 ns at ff passes). The next base
  changes the clock tree, so this was not pursued here.
- ``make eco-checks`` first failed its current-density step on every layout because the patched
  RTL that the supply current run reads had not been made. It passed after ``make eco-rtl``.
- The whole sign-off and the equivalence jobs were not run on the trial layouts.

On base 1.1 the banks' event registers take the spare flops' drive, and Change B and the respin
then have no pin over 0.5 ns (run 14).
