Run 9: Change B on the routed base
==================================

Change B adds the sticky ``STATUS`` bit 4, set by the saturation detect of any of the eight banks
and cleared by a read of ``STATUS`` that is carried out. ``make eco-b`` ran ``flow/eco_b.tcl`` on the
run-3 base at commit 67bdc0e, and the sign-off groups frozen, routing, antenna, slack and electrical
ran on the result with ``signoff/pembroke_dsc_eco_b.toml`` at the same commit. The layout
is equal to the Change B RTL (``make eco-eq-b``), and its GDS is clean against the base's up to li1,
but the new bit misses setup by 6.6 ns and 22 of its nets break the slew limit.

The base has no saturation event registers: the banks' ``sat_event`` outputs had no load, so
synthesis removed them, and the Change B RTL takes the detect (``count_full``) of each bank
straight to the OR in front of the new bit. The script finds each detect by its function, since
its gate has no name of its own. It simulates the cone of ``near_count[0]`` over 256 patterns in
which a one-hot ``select_count`` picks one of the six source words, half of them all ones, and keeps
the net that equals the AND of the selected count's 16 bits or its complement. In the same way it
finds the reset, the ``STATUS`` read decode and the ``STATUS`` index from the orphan bit's next value,
and bit 4 of the register read from ``local_capture[4]``, which the base reads as 0 at the
``STATUS`` index.

=====================  ==================================  ============================
Net                    Function                            Found
=====================  ==================================  ============================
detect, 8 banks        all 16 bits of the selected count   7 inverted, 1 true
``net10745``           reset of the configuration unit     buffered ``rst_centre``
``net5995``            not (read of ``STATUS``)            orphan bit's next value
``_15063_``            ``request_index`` = ``STATUS``      same, with ``reg_read`` high
``net7593``            register read bit 4                 ``local_capture[4]``'s next
=====================  ==================================  ============================

The OR tree follows the floorplan. The two banks of each column meet in the centre channel, and a
trunk along the channel takes the columns from west to east to the bit beside the ``STATUS``
register. Each OR is one gate whatever the polarities of its inputs (a mux2, a NAND2, or a mux2
with an inverted output), and inverters repeat the edges. 12 gates make the logic (7 ORs, the
spare scan flop of the bit, three gates of its next value and the read mux), and the other 18 of
the 30 are inverters as repeaters spread so that the longest stretch of wire is as short as the budget allows.
Each detect's first repeater stands beside its bank, so that the loop's net carries no long wire.

Before and after
----------------

==============================================  ==============  ==============
Figure                                          Base (run 3)    Change B
==============================================  ==============  ==============
setup slack, func, ss (sign-off)                +1.464 ns       -6.556 ns
setup slack at the new bit, ss                  none            -6.705 ns
setup slack at ``local_capture[4]``, ss         +6.091 ns       +4.579 ns
hold slack, ff (sign-off)                       +0.108 ns       +0.110 ns
pins over the 0.5 ns slew limit, ss (sign-off)  0               44
gates used                                      none            30 of 30
cells added, removed, moved, resized            0               0, 0, 0, 0
nets rerouted                                   0               62
router violations, antenna violations           0, 0            0, 0
==============================================  ==============  ==============

The detect of bank ``r0_c0`` arrives 8.2 ns after its clock edge, at the end of the bank's
read-modify-write loop, and leaves 3.6 ns for the 2.7 mm to the new bit. The path through 17 spare
cells takes 10.3 ns (the script's extraction)::

    13.78 v _18800_/Y (sky130_fd_sc_hd__inv_4)          detect of u_bank_r0_c0
    14.45 ^ spare_206_inv3/Y (sky130_fd_sc_hd__inv_1)   repeater beside the bank
    15.31 ^ spare_128_mux20/X (sky130_fd_sc_hd__mux2_1) column 0
    ...
    22.68 v spare_145_mux21/X (sky130_fd_sc_hd__mux2_1) trunk at column 3
    24.06 ^ spare_147_flop1/D (sky130_fd_sc_hd__sdfxtp_1)
    -6.70   slack (VIOLATED)

No placement of 30 spare cells closes this, since wire alone at the drive of a spare ``inv_1``
costs about 3 ns a millimetre. The specification allows the bit to be set as late as the edge
*W* + 8 after the saturating pair is sampled. A trial layout with a register per column (spare
scan flops on the OR of each column's two detects, not equivalent to the present RTL and not kept)
met setup at the bit with +1.10 ns, with 16 gates of logic and 14 repeaters. That change belongs in
the Change B RTL patch first.

Sign-off and mask check
-----------------------

::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 44 pins over; worst spare_147_mux20/A0 1.01 ns (at most 0.5), spare_145_mux21/X 1.01 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 20 pins over; worst spare_147_mux20/A0 0.5944 ns (at most 0.5), spare_145_mux21/X 0.5944 ns (at most 0.5)
    FAIL  slack        35 of 36 items passed
            fail setup/func/ss_100C_1v60: -6.5558 ns (at least 0), u_bank_r0_c0.select_count[1]$_DFF_P_/Q to spare_147_flop1/D; 1 of 15123 endpoints miss, by 6.556 ns in all
    PASS  routing      6 of 6 items passed

``make eco-xor-b`` compared
the GDS with the base's on 52 layers: the 33 layers up to li1 are clean, and mcon, met1, via,
met2, via2, met3, via3 and met4 differ (XOR PASS).

What failed or went unchecked
-----------------------------

Setup at the new bit (-6.56 ns at sign-off) and the slew limit on 22 nets at the slow corner (10 at
the typical one), most of them repeater hops between
spare groups that lie about 120 um apart. The read mux stands 206 um from the read bit's driver,
since the nearer groups would leave cells more than 150 um from a complete group, and its wire puts
the base's net ``net7593`` at 0.57 ns. The whole sign-off was not run on this layout. ``make checks`` passed on it: the scan shift, the
four-state reset run, 256 complete spare groups with every cell within 143.9 um of one, and the
clock skew at the registers.
