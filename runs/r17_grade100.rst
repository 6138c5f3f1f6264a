Run 17: the 100 MHz grade of release 1.2
========================================

Run 17 is the grade as it ships: ``make GRADE=100 layout`` at commit 8843c4b, from synthesis to the
filled GDS, then ``make GRADE=100 views check-views dropin-check``, ``make -k GRADE=100 checks``
and the whole sign-off, ``signoff run signoff/pembroke_dsc_100.toml --record``. Three things
changed from run 16c, each for a miss that run 16c's whole sign-off showed:

- The die came out 3,406.30 x 1,710.88 um, since the floorplan sizes the core from the
  synthesized area, which is 2% larger at 10.0 ns, and every pin moved with it (sign-off's goals and
  frozen checks). The grade now takes base 1.1's core (``core_size`` in
  ``flow/config_grade100.tcl``, commit 9ea6733).
- A clkbuf_4 leaf of thirteen registers read 153 ps of clock slew at typical against 150 ps. The
  tree stage had shrunk it to make its branch later, so the grade's tree stage no longer takes a
  smaller leaf size where its registers would be over 0.2 ns at ss on estimated wires (commit
  75f4543).
- A balancing round's held routing left ``clock_tap_6_out`` over the met3 antenna ratio (593
  against 400). A round whose routing leaves an antenna fault now ends the rounds, and the layout
  it was given is the last one measured (commit 75f4543).

The grade also has the second via4 cut at every ring crossing (480 crossings), with the memory
abstract's met4 obstructions in the ring gaps taken out of its run-time copy, where the memory's
layout has no met4 (commits 36267ad to 57dd67c). On base 1.1's core the tree stage made a clock
gate copy that clocks no register, which stopped the stage until such a gate was left out of the
balance (commit 8843c4b).

Results
-------

Sign-off: every check of ``signoff run signoff/pembroke_dsc_100.toml`` passes, and the figures are
recorded in ``runs/signoff.csv``::

    SIGNOFF PASS pembroke_dsc-100: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_pairs_per_cycle=2 bench_turnaround_cycles=1740 bench_latency_cycles=5
      synth_cells=26487 die_area_um2=5.8075e+06 core_area_um2=5.7549e+06 cell_area_um2=4.7284e+05
      wire_length_um=1.9963e+06 power_mw=142.27 period_ns=10 setup_slack_ns=0.7557
      hold_slack_ns=0.11334 timed_endpoints=30566 exceptions=2 excepted_endpoints=0

The project's checks on the grade:

======================  ===========================================================================
Check                   Result
======================  ===========================================================================
``make check-views``    VIEWS PASS; clock to output at ss 4.752 to 5.300 ns, input setup -1.605 ns
                        and hold 3.151 ns at the worst port
``make dropin-check``   DROPIN PASS: outline, 153 pins and the 124 met5 straps match base 1.1's
``make scan-sim``       SCAN PASS: 8 chains of 947 to 948 flops, 512 bits shifted through intact
``make xsim``           XSIM PASS: control outputs known in all 4,630 cycles from edge 7
``make check-spares``   SPARES PASS: 276 complete groups, farthest cell 131.3 um, 5.29% of instances
``make check-current``  CURRENT DENSITY PASS at 7.7 mW a memory: worst via4 0.792 of its limit on
                        ``VGND`` and 0.522 on ``VPWR`` (1.017 and 1.039 with one cut, run 16 with
                        the base's grid)
``make clock-report``   CLOCK FAIL at ss: skew 0.163 ns over the 0.15 ns bound, listed in
                        ``signoff/pending``; tt and ff pass, and the insertion is within 0.15 ns of
                        base 1.1's at every corner
======================  ===========================================================================

==================================  ====================  ====================  ====================
Figure                              Base 1.1 (run 11)     Grade, run 15         Grade, run 17
==================================  ====================  ====================  ====================
clock period                        12.82 ns              10.0 ns               10.0 ns
die (um)                            3,399.86 x 1,708.16   3,406.30 x 1,710.88   3,399.86 x 1,708.16
setup slack at ss, func             +2.054 ns             +0.655 ns             +0.756 ns
hold slack at ff                    +0.088 ns             +0.099 ns             +0.113 ns
worst slew at ss                    0.470 ns              not read              0.427 ns
clock pin slew at tt                within 150 ps         171 ps                within 150 ps
skew at the registers ss / tt / ff  0.116 / 0.102 /       0.224 / 0.130 /       0.163 / 0.102 /
                                    0.082 ns              0.099 ns              0.080 ns
mean insertion ss / tt / ff         4.147 / 2.321 /       4.270 / 2.385 /       4.158 / 2.321 /
                                    1.564 ns              1.610 ns              1.568 ns
instances                           86,795                89,112                88,616
utilization, final                  48.60%                48.62%                48.76%
IR drop VPWR / VGND                 0.42% / 0.41%         not run               0.52% / 0.48%
                                    at 6 mW                                     at 7.7 mW
worst via4 current                  0.955 of the limit    not run               0.792 of the limit
power at tt, workload               110.2 mW              not run               142.3 mW
==================================  ====================  ====================  ====================

The worst setup path is now the pass-2 segment select, from ``u_input.p2_valid`` to
``u_classify0.stage_seg``, at +0.756 ns. The sweep sums follow at +0.874 ns and the column merge at
+0.913 ns. The loop into ``din0`` has +2.190 ns and the ``dout1`` path +2.263 ns.

The layout picture is ``doc/layout_100.png`` (``flow/picture_routed.tcl`` on run 17's DEF).
