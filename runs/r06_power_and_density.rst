Run 6: supply feed points, current density and metal density
=============================================================

This run takes no new layout. It judges the run-3 layout (built at commit 7ab2333, GDS sha256
``e68e15f8...``) again with the supplies fed where the top can reach them, checks the current density
of the grid, and runs the kit's density rules.

Feed points and drop
--------------------

Run 3 fed each supply over the whole length of its 62 met5 straps, which are the block's supply
pins. That gave 0.051% of drop, but sky130 has no layer above met5, so the top cannot drop vias onto
the straps. It can only join them with met5 at their ends on the west and east edges. We now give
sign-off those points as ``[power] sources``: both ends of every strap, 0.8 um in from the end, 124
points for each net (``VPWR`` straps at y = 32.64 + 27.2 k um, ``VGND`` at y = 19.04 + 27.2 k um,
x = 5.4 and 3394.0 um). The grid was left as it is. Its derivation in ``flow/pdn.tcl`` already
assumed straps fed at both ends and predicted 7 mV, against 7.5 mV measured.

The figures come from ``signoff run signoff/pembroke_dsc.toml --only power,ir -j 4`` at commit
94b89a9, with 110.2 mW on the workload run at tt (82.8 mW of it the memories', 6 mW each plus their
Liberty power). ``make check-current`` at commit d33680c ran the same analysis again into
``build/checks/ir`` and gave the same figures.

::

    PASS  power        3 of 3 items passed, 124 s
    PASS  ir           2 of 2 items passed, 294 s
            note: static, with ideal supplies: VGND at the 124 points of power.sources; VPWR at the 124 points of power.sources
    drop/VGND  0.40506 % (at most 3), 7.29 mV at u_bank_r1_c1.u_memory.u_sram (1298.35, 296.23)
    drop/VPWR  0.41578 % (at most 3), 7.48 mV at u_bank_r0_c2.u_memory.u_sram (2101.51, 1408.07)

========  ===========================  ==============================
Rail      Run 3, fed along the straps  Run 6, fed at the straps' ends
========  ===========================  ==============================
``VPWR``  0.051%                       0.416% (7.48 mV)
``VGND``  0.045%                       0.405% (7.29 mV)
========  ===========================  ==============================

Each net draws 61.2 mA. Per feed point the current is 0.29 to 1.19 mA, 0.49 mA on average. The west
ends take 29.1 mA of ``VPWR`` and 29.5 mA of ``VGND``, the east ends 32.2 and 31.7 mA. These come
from the current of the outermost met5 segment of each strap.

Both edges are needed. If the frame buffer abuts the west edge and does not carry the straps
through, the top can feed them from the east ends alone. We ran that case too, with a copy of the
configuration that keeps only the 62 east points of each net (not committed). The drop was still
within the limit (``VPWR`` 1.21%, 21.8 mV, ``VGND`` 1.18%, 21.2 mV), but the via4 next to the east
rings of the ``c3`` memories went over its current limit (``VPWR`` 2.920 mA, 1.173 of the limit, and
``VGND`` 3.244 mA, 1.303), so ``make check-current`` would fail.

Current density
---------------

``checks/current_density.py`` (``make check-current``, part of ``make checks``) reads the current of
each supply segment and via from the drop analysis and holds it to ``DCCURRENTDENSITY AVERAGE`` of
the technology LEF that the flow reads. A wire's current is divided by the width of its shape, and a
via's is shared among its cuts. The worst ratio to the limit, for each layer:

=========  ============  ==============  ============  ==============
Layer      ``VPWR`` r3   ``VPWR`` r6     ``VGND`` r3   ``VGND`` r6
=========  ============  ==============  ============  ==============
met1       0.030         0.040           0.025         0.047
via        0.024         0.048           0.023         0.044
via2       0.018         0.036           0.017         0.033
via3       0.018         0.036           0.017         0.033
met4       0.148         0.305           0.164         0.330
via4       0.511         0.736           0.659         0.959
met5       0             0.122           0             0.152
=========  ============  ==============  ============  ==============

Run 3 is the same check on the run-3 sign-off's currents, where the straps were sources and carried
nothing. The worst via4 is a single cut at 2.388 mA (limit 2.49 mA) where the west supply ring of
``u_bank_r0_c0`` meets a ``VGND`` strap at (155.87, 1406.24). The analysis puts each memory's whole
current into one node of its ring, so the ring and the vias next to that node carry more than they
would with the current spread over the memory's own grid. Still, the margin is only 4%. The next
respin can give the straps over the rings two via4 cuts, since only met5 and via4 change.

::

    net    layer      worst         size         density           limit  ratio  segment
    VGND   met4    3.903 mA 1.74 um wide    2.243 mA/um     6.800 mA/um   0.330  (155.87, 291.04) to (155.87, 296.23)
    VGND   via4    2.388 mA        1 cut    2.388 mA/cut    2.490 mA/cut  0.959  (155.87, 1406.24) to (155.87, 1406.24)
    VGND   met5    2.481 mA  1.6 um wide    1.551 mA/um    10.170 mA/um   0.152  (139.6, 1406.24) to (149.6, 1406.24)
    CURRENT DENSITY PASS

The check was seen to fail on five broken inputs (see the checks' README): a via4 current raised
over its limit, a current that cannot be read, a missing current file, a segment moved off its rail
and a LEF whose via4 limit is written as a table.

Metal density
-------------

The block is placed four times as a hard macro, so the top's fill never reaches inside it. The kit's
density deck was run on the run-3 GDS with ``[decks] density = true`` (``--only drc``, 1,097 s) and
passed with no marker, so no fill was added and the layout is unchanged. The deck bounds the
density of each metal from above over the whole die (clear area at least 40%, 24% on met5):

=====  =============  =====
Layer  Metal density  Bound
=====  =============  =====
li1    16.4%          60%
met1   21.3%          60%
met2   10.4%          60%
met3   4.5%           60%
met4   5.5%           60%
met5   11.6%          76%
=====  =============  =====

::

    PASS  drc          3 of 3 items passed, 1097 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

Density is now on in ``signoff/pembroke_dsc.toml``, so every later sign-off runs it.

Not done
--------

- No minimum density and no windowed density were checked, since the kit's deck has neither. The
  technology LEF's ``MAXIMUMDENSITY 70`` over 700 um windows is not checked either. met3 and met4
  are at 4.5% and 5.5% over the die, which a foundry's minimum density rule would likely flag. Fill
  inside the block would then be needed, and it can go into a metal respin.
- The via current per cut assumes that the cuts of a via share its current equally. Only average
  (DC) limits at a junction temperature of 90 C were checked, not the LEF's RMS limits.
- The drop is static, with ideal supplies at the feed points, and the memories' power is Liberty's
  plus the 6 mW of the specification, so it is an estimate.
- ``routing``, ``drc`` and ``lvs`` were not run again, since the layout did not change.
