Run 25: the east outputs hold through reset, in metal on every released layout
===============================================================================

The testbench now checks, at every edge in reset, that ``px_out_sof``/``eof`` and
``rsp_sof``/``eof`` are 0 and that every other east output keeps its last value. On the RTL of
release 1.4 three runs failed::

    BENCH FAIL reset: edge 23246: px_out data outputs changed in reset (3 errors)
    BENCH FAIL random_reset: edge 867: rsp_data changed from 81200000 to ffffff00 in reset (3 errors)
    BENCH FAIL worstcase: edge 6366: px_out data outputs changed in reset (1 errors)

The east data registers loaded on the valid bit entering ``dsc_output`` alone. All five regional
resets rise at the same edge, so at the edge where reset takes hold the repeater's ``east_valid`` and
the configuration unit's ``rsp_valid`` still carried the beat in flight, while ``px_out_valid`` and
``rsp_valid`` were cleared. The data registers now load on ``beat_valid & ~rst`` and
``response_valid & ~rst``, and the derivative's two output clock gates take the same enables
(commit 336727f). With the RTL as it stands, every run passes on the base, the respin, the grade,
the derivative and width 4, in the simulator and in sign-off's bench.

Base 1.1, its respin, the grade's revision 2 and the derivative's revision 2 get the change in metal,
as a script on each routed database (``flow/eco_hold.tcl``, commits 9427282 and e8bad95). The flow
synthesizes a copy of the RTL that ``frozen/`` takes back to the released source, and the four
databases rebuild byte for byte (DEF sha256 42ae9d73, 4e6db632, 382d40b5 and a2840d08), so the
change starts from the layouts that were signed off. We call the results base 1.2, the respin,
revision 2.1 of the grade and revision 2.1 of the derivative.

The script
----------

In each layout the stream's valid bit leaves its register through a tree of buffers and inverters
that synthesis and timing repair built. The script walks that tree, moves any scan input that the
stitching took from it to the register's own net, which carries the same bit, and cuts the tree
where every pin below reaches the stream's east registers alone. Three versions failed on the way,
each on a slew that its own timing report showed:

- A nor2_4 driving eight cut pins and an inverter reached 0.58 ns at ss on base 1.1. The enable is
  now a nand2 with an inverter after it, or a nor2 that drives one inverter alone.
- The inverted reset was taken from an inv_1 that also drives an inv_8, which reached 0.59 ns. A tap
  now needs 50 um of reach left after the cut pins that leave it.
- On the derivative a scan input (``east_eof``'s) hung on the pixel tree below its root, so the cut
  fell to 26 pixel and 12 response pins, and the response's valid bit was taken from a net that
  drives a clkinv_8 in the tree, 170 um from the nearest free spare group. Its 76 loads reached
  0.69 ns. The scan inputs are now moved to the root first, the cut stays below any repeater whose
  net is driven more weakly than an inv_4, and a driver takes at most eight cut pins.

=========================  =========  =========  ==========  ===========  ===========  ===========
Layout                     Cut pins   Scan       Gates       Nets         Router       GDS XOR up
                                      inputs     (of 30)     routed       violations   to li1
                                      moved
=========================  =========  =========  ==========  ===========  ===========  ===========
base 1.2 (on base 1.1)     2 + 2      1          4           10           0            clean
respin (on run 14's)       2 + 2      1          4           10           0            clean
grade, revision 2.1        6 + 4      1          5           11           0            clean
derivative, revision 2.1   18 + 23    2          12          22           0            clean
=========================  =========  =========  ==========  ===========  ===========  ===========

The cut pins are the pixel stream's and then the response's. The respin's change is made on the
respin's layout and takes the same cells and nets as base 1.2's, because Change A and Change B use
other spare groups. The XOR compares base 1.2 and the respin with base 1.1, and the grade's and the
derivative's layouts with their revision 2. No cell is added, moved or resized. On the derivative
the gates stand 150 to 200 um from the east registers, in the nearest groups whose use leaves every
cell within 150 um of a complete group; its farthest cell is now 149.2 um from one.

.. figure:: ../doc/layout_compact_hold.png
   :width: 420
   :alt: east end of the derivative's channel with the nets of the change highlighted

   The east end of the derivative's revision 2.1 (x = 3,060 to 3,400 um, y = 380 to 880 um), the
   22 nets of the change highlighted, from run 25's layout by ``flow/picture_eco.tcl`` with
   ``ECO_DIR=build/compact/eco/hold``, ``ECO_PICTURE_AREA="3060 380 3400 880"`` and
   ``ECO_PICTURE_WIDTH=420``. The gates stand in the spare groups north, west and south of the east
   port registers.

The script's own timing (setup at ss, hold at ff, each corner extracted) before and after:

=========================  ==================  ==================  ===================
Layout                     Block, before       Block, after        ``px_out_valid``
                           setup / hold        setup / hold        setup, before / after
=========================  ==================  ==================  ===================
base 1.2                   +2.016 / +0.107     +2.016 / +0.107     +10.366 / +9.907
respin                     +2.016 / +0.102     +2.016 / +0.101     +10.366 / +9.907
grade, revision 2.1        +0.542 / +0.105     +0.542 / +0.105     +7.401 / +6.756
derivative, revision 2.1   +1.748 / +0.121     +1.748 / +0.121     +10.069 / +8.816
=========================  ==================  ==================  ===================

No pin is over its slew, capacitance or fanout limit at either corner after the change.

Checks
------

The equivalence tool proves each changed netlist equal to its RTL as it stands (``make
eco-equivalence``, with ``GRADE=100`` and ``DERIVATIVE=compact``): EQUIVALENT for base 1.2, the
respin, the grade and the derivative. The same job on base 1.1's netlist fails, as it must::

    Found difference for PO: px_out_ref0[0] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The project's checks on the changed layouts:

================  ==================  ==================  ==================  ==================
Check             base 1.2            respin              grade, rev. 2.1     derivative,
                                                                              rev. 2.1
================  ==================  ==================  ==================  ==================
skew at the       0.116 / 0.102 /     0.145 / 0.123 /     0.144 / 0.099 /     0.144 / 0.133 /
registers, ss /   0.082               0.092               0.078               0.106
tt / ff (ns)
scan shift        8 chains of 947     8 chains of 947     8 chains of 947     8 chains of 930
                  to 948, intact      to 948, intact      to 948, intact      to 931, intact
spare groups      275 of 276,         257 of 276,         275 of 276,         195 of 198,
complete,         132.0 um            140.8 um            131.3 um            149.2 um
farthest cell
================  ==================  ==================  ==================  ==================

The change routed no clock net again. The skew of base 1.2 and of the derivative is that of the
layouts before it to the picosecond; the respin's is 1 ps above run 14's 0.144 ns at ss, and the
grade's is 2 ps below run 19's 0.080 ns at ff, with its insertion within 1 ps of run 19's at each
corner.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the build of these layouts ran the whole sign-off of each
with ``--record``, which renewed ``runs/signoff.csv``. Each gives SIGNOFF PASS, and its frozen check
finds no change to ports, pins, pin order, outline, placement, clock tree or base layers against the
layout that the change started from.

==============================  ============  ============  ============  ============
Figure (sign-off)               base 1.2      respin        grade,        derivative,
                                                            rev. 2.1      rev. 2.1
==============================  ============  ============  ============  ============
setup, func, ss (ns)            +2.054        +2.054        +0.757        +1.867
hold, ff (ns)                   +0.088        +0.084        +0.113        +0.111
worst slew, ss (ns)             0.470         0.470         0.427         0.493
power at tt, workload (mW)      110.23        110.24        142.31        76.14
IR drop, worst rail             0.42%         0.42%         0.52%         0.31%
nets routed again               10            86            11            22
cells at synthesis              24,242        24,231        26,569        24,186
mutants caught (all draw)       28 of 30      28 of 30      28 of 30      27 of 30
==============================  ============  ============  ============  ============

Before the change the same four gave +2.054 / +0.088, +2.054 / +0.085, +0.754 / +0.113 and
+1.867 / +0.111 ns of setup and hold (runs 11, 14, 19 and 24). The respin counts the nets of
Change A and Change B with its own. The synthesis counts are of the RTL as it stands (base 24,325,
respin 24,237, grade 26,487 and derivative 24,793 before). The surviving mutants are 4, 16, 93 and 108
on the base, the respin and the grade, and 3, 8, 16, 93 and 109 on the derivative, which the
README's open points list. The gate-level runs of the reset, random_reset and worstcase cases pass on the
synthesized and the final netlist of each, so ``signoff/pending`` is empty.

Not checked
-----------

- The scan inputs that moved to a valid register's own net shorten their shift path by the
  repeaters that they left. Sign-off's hold check of the shift mode covers them (its worst slack at
  ff equals the functional mode's on each layout); no shift simulation with delays was run.
- Change A alone and Change B alone are not made again with the change, and their sign-off
  configurations are not run; they were signed off at commit 72c0be0.
