Run 3: routed layout after the last RTL change, whole sign-off
==============================================================

The layout was rebuilt from synthesis after the divider, square-root and marginal-write change of
commit 747ec30 and the ``and2_0`` exclusion of commit 77c4b6d, and taken through the whole sign-off
(``signoff run signoff/pembroke_dsc.toml --record``). The run was made at commit 2e5c8ca and again at commit 7ab2333, after
the column merges' unused valid registers were dropped from the RTL. Synthesis had already removed
those registers, so the netlist and every layout stage came out unchanged, and both runs gave the
same figures. It is the first layout that passed every check: SIGNOFF PASS, with frozen, rebuilt, levels and faults not applicable (nothing is frozen, no
committed view is rebuilt, the block has no hardened partition and lists no fault of its own). The
kit's DRC deck took 19 minutes and LVS 9 of the run's 19 minutes of wall time at 8 jobs, since they
run side by side with the rest.

Before and after
----------------

======================================  ==================  ==================
Figure                                  Run 2               Run 3
======================================  ==================  ==================
setup slack, func, ss (flow's report)   +1.249 ns           +1.321 ns
setup slack, func, ss (sign-off)        not run             +1.464 ns
hold slack, ff (sign-off)               not run             +0.108 ns
kit DRC markers                         8 (npc.2)           0
LVS                                     not run             clean
instances                               87,693              87,237
utilization                             48.12%              48.13%
======================================  ==================  ==================

Sign-off report excerpt
-----------------------

::

    PASS  slack        36 of 36 items passed
            note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VGND over its 62 pin shapes on met5; VPWR over its 62 pin shapes on met5
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 235 of 21611 compare points rest on 20000 random cycles (u_sweep.count_sum[10], ...)
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  lvs          10 of 10 items passed
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    SIGNOFF PASS pembroke_dsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths by mode and corner
------------------------------

=================  ==========  =========  ====================================================
Mode, corner       Setup (ns)  Hold (ns)  Worst setup path
=================  ==========  =========  ====================================================
func, ss           +1.464      +0.523     ``u_bank_r1_c0.read_word[16]`` to ``u_merge_c0.bin_hi[16]``
func, tt           +4.897      +0.223     memory ``dout1`` to the read register
func, ff           +5.117      +0.108     memory ``dout1`` to the read register
shift, ss          +17.95      +0.523     memory ``dout1`` to the read register
shift, ff          +18.71      +0.108     memory ``dout1`` to the read register
=================  ==========  =========  ====================================================

The worst hold path at the fast corner runs from ``u_thresh.held_upper[37]`` to the scan input of
``u_classify1.stage_upper[2]``.

Other figures: clock latency 5.29 ns at ss with 0.271 ns of skew over all clock pins (0.204 ns at the
registers by the project's clock report), port-register skew 0.073 ns (limit 0.5), clock slew at
typical 114 ps (limit 150), power 110.2 mW on the workload run at tt (82.8 mW of it the memories'
6 mW each plus their Liberty power), static IR drop 0.051% on VPWR and 0.045% on VGND. The IR figure
feeds the block over all 62 of its met5 supply straps with ideal supplies, so it is the block's own
share of the drop; the top's comes on top.

What went unchecked: metal density (the deck's density rules were not run), the inside of the
memories (black boxes to DRC and LVS), and the 235 compare points of the RTL comparison that rest on
random cycles rather than proof.

The own checks passed on this layout: ``make checks`` (scan shift through all 8 chains of 946 and
947 flops, the four-state reset run, 276 complete spare groups with the farthest cell 139.8 um away
and spares at 5.38% of instances, and clock skew at the registers of 0.204 ns at ss and 0.117 ns at
ff against the tree's bound of 0.25 ns).
