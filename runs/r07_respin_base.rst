Run 7: the base of the respin, whole sign-off
=============================================

This is the layout that the respin's changes are made on. It takes the findings of the review of
the first full pass (Pembroke-DSC design review, Review of the first full pass): the memories'
corner factors of run 4, the designed clock tree of run 5, the supplies fed at the straps' ends and
the density rules of run 6, and the banks' saturation event registers, which synthesis had dropped
as unread and which are now kept (commit fd7d3b0). It was built from synthesis to the filled GDS by
``make layout`` at commit e294921 and signed off whole with
``signoff run signoff/pembroke_dsc.toml -j 8 --record``: SIGNOFF PASS, 29 checks passed. A rebuild
from the same commit gives the same DEF, byte for byte.

The first whole run on this layout (commit 56f2fa7) failed one check::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net4253 on met3 at _25357_/B (ratio 400.00, at most 400.00)

The router's own count after detailed routing was 0, since the net's met3 side area lay exactly at
the limit. The route stage now gives every net within 10% of a limit its diode after detailed
routing and routes again (one diode, commit e294921); sign-off's antenna and routing checks then
passed, and the whole run followed.

Figures
-------

=====================================  ==================  ==================
Figure                                 Run 3               Run 7
=====================================  ==================  ==================
setup slack, func, ss                  +1.464 ns           +0.655 ns
setup slack, func, tt / ff             +4.897 / +5.117     +4.861 / +5.228
setup slack, shift, ss                 +17.95 ns           +17.40 ns
hold slack, ff (both modes)            +0.108 ns           +0.115 ns
memory paths, setup at ss              not read            +3.51 ns into, +3.82 ns out
memory paths, hold at ff               not read            +0.18 ns into
clock latency at the port registers,   5.29 ns             3.89 ns
ss (sign-off)
clock skew, all clock pins (sign-off)  0.271 ns            0.292 ns
IR drop, VPWR                          0.051% (all along)  0.417% (strap ends)
power on the workload, tt              110.2 mW            110.6 mW
kit DRC, with density                  0, no density       0
LVS                                    clean               clean
synthesized cells (sign-off)           24,198              24,256
placed cells, without taps and fill    41,611              40,086
instances                              87,237              85,712
utilization                            48.13%              48.08%
=====================================  ==================  ==================

The worst setup path at ss runs from ``u_bank_r0_c0.read_word[0]`` to ``u_merge_c0.bin_lo[15]``,
the sweep's column merge, and the worst hold path at ff from ``u_merge_c3.bin_hi[6]`` to
``u_sweep.word_bins[125]``. The worst setup path runs between registers through the column
merge's adder and passes no memory; why it lost 0.8 ns against run 3 was not analysed further. The
memory paths were read with OpenSTA on sign-off's parasitics of commit b3807eb, whose layout differs
from this one by one diode.

The project's own checks on this layout: ``make scan-sim xsim check-spares`` pass (276 complete
spare groups, farthest cell 130.4 um from one, 5.47% of the instances), and ``make check-current``
passes with via4 of ``VGND`` at 0.956 of its limit, the worst ratio. ``make clock-report`` fails:
the skew at the registers is 0.284 ns at ss and 0.180 ns at tt, against the tree's bound of 0.15
ns (0.135 ns at ff passes). Insertion at ss is 3.94 to 4.23 ns. That miss is listed in
``signoff/pending``; run 5 records why the tree did not reach the bound.

Figures that rest on the memories' typical-only view are estimates.

Sign-off excerpt
----------------

::

    PASS  slack        36 of 36 items passed
            note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VGND at the 124 points of power.sources; VPWR at the 124 points of power.sources
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    SIGNOFF PASS pembroke_dsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
