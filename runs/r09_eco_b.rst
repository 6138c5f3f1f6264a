Run 9: Change B on the routed base
==================================

Change B adds the sticky ``STATUS`` bit 4, set when any bank's saturation event register is set,
and cleared by a read of ``STATUS`` that is carried out. ``make eco-b`` ran ``flow/eco_b.tcl``
(commit fcd3960) on the base that the layout flow builds from main at commit 84507d4, and the
sign-off groups frozen, routing, antenna, slack and electrical ran with
``signoff/pembroke_dsc_eco_b.toml``. The layout is equal to the Change B RTL (``make eco-eq-b``),
meets setup with 1.9 ns to spare at the new bit, and is XOR clean up to li1, but 20 of its nets
break the 0.5 ns slew limit.

The first layout of the change, on the run-3 base, found no event registers: nothing read the
banks' ``sat_event`` outputs, so synthesis had removed them, and the patch then took each bank's
unregistered detect to the new bit. The detect of bank ``r0_c0`` arrives 8.2 ns after its clock
edge, at the end of the read-modify-write loop, and 17 spare cells over the 2.7 mm to the bit
took 10.3 ns, so setup failed by 6.6 ns at sign-off. The base RTL now keeps the register
(``saturated`` in each bank), the patch reads it, and the bit is set one edge later, at *W* + 7.

How the nets are found
----------------------

Each net is found by its function. The script simulates a register's or a net's cone over 256
patterns from the registers at its ends and compares the values with what the RTL gives.

=======================  ==============================================  ==========================
Net                      Function                                        Found in
=======================  ==============================================  ==========================
event register, 8 banks  next value is the detect while the reset is     each register of the bank
                         low, and 0 while it is high
reset                    the configuration unit's reset                  the orphan bit's cone
not read of ``STATUS``   the orphan bit's next value with the reset      the orphan bit's cone
                         low, the bit high and no event
``STATUS`` index         the same with ``reg_read`` high                 the orphan bit's cone
register read bit 4      ``local_capture[4]``'s next value while         its cone, and 0 at the
                         ``request_valid`` is high                       ``STATUS`` index
=======================  ==============================================  ==========================

The detect, all 16 bits of the selected count being ones, comes from patterns in which a one-hot
``select_count`` picks one of the six source words, half of them full. The script also checks that
the detect is among the count logic's nets, so a wrong pattern set stops it. On the run-3 base it
stops with ``u_bank_r0_c0 has 0 saturation event registers, not 1``.

Logic
-----

The OR of the eight events runs as a trunk along the centre channel at the height of the
``STATUS`` register, from the westmost event to the register. Events whose registers lie within
250 um of each other along x join the trunk at one tap. At a tap the trunk and the stubs are ORed
one after the other in NAND2 and NOR2 gates, and inverters repeat the edges; each edge gets an
inverter more or fewer so that it arrives in the polarity that its gate wants, and every tap ends
in a NAND2. The sticky bit is a spare scan flop on its clock leaf and chain, with
``bit' = ~rst & (event | (bit & ~read_status))`` in three gates, and a mux2 puts it on register
read bit 4 at the ``STATUS`` index, where the base reads 0. 28 of the 30 gates are used: 7 ORs, 5
for the bit and 16 inverters.

Before and after
----------------

==============================================  ==============  ==============
Figure                                          Base            Change B
==============================================  ==============  ==============
setup slack, func, ss (sign-off)                not run         +0.729 ns
hold slack, ff (sign-off)                       not run         +0.052 ns
setup slack of the block, ss (script)           +0.638 ns       +0.638 ns
setup slack at the new bit, ss                  none            +1.920 ns
setup slack at ``local_capture[4]``, ss         +6.509 ns       +5.475 ns
pins over the 0.5 ns slew limit, ss (sign-off)  0               39
gates used                                      none            28 of 30
cells added, removed, moved, resized            0               0, 0, 0, 0
nets rerouted                                   0               57
router violations, antenna violations           0, 0            0, 0
==============================================  ==============  ==============

The longest path to the new bit starts at ``u_bank_r1_c0.saturated`` (Q at 5.68 ns) and reaches the
bit at 14.51 ns, against 16.43 ns required.

Sign-off and mask check
-----------------------

::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 39 pins over; worst spare_134_nor21/A 1.026 ns (at most 0.5), spare_105_inv1/Y 1.024 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 6 pins over; worst spare_134_nor21/A 0.6621 ns (at most 0.5), spare_105_inv1/Y 0.6604 ns (at most 0.5)
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed

``make eco-xor-b`` compared the GDS with the base's on 52 layers: the 33 layers up to li1 are
clean, and mcon, met1, via, met2, via2, met3, via3 and met4 differ (XOR PASS). The scan shift, the
four-state reset run and the spare check passed (259 groups complete, every cell within 142.3 um of
one).

On main at b3ae687
------------------

On the base that main builds at commit b3ae687, Change B took 28 gates, rerouted 57 nets, met
setup with +2.066 ns at the new bit and passed frozen, routing and slack; electrical failed on 44
pins (22 nets, worst 1.05 ns) and antenna on the base's own ``net4253``, as in run 8. The
equivalence job ended inconclusive there too, as it did for Change A and for the base itself.

What failed or went unchecked
-----------------------------

The slew limit on 20 nets at the slow corner, the worst at 1.03 ns. The OR spans about 3.8 mm of
wire between the eight registers and the bit, and a spare ``inv_1`` keeps within 0.5 ns over about
115 um of routed wire, so 30 spare cells can't meet the limit on all of it. The clock report fails
on this base as in run 8, and the current-density check and the whole sign-off were not run on the
layout.
