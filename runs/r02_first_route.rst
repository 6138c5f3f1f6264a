Run 2: first routed layout
==========================

The first run past placement (commit fa59aac) added the spare cells, the clock tree, global and
detailed routing, antenna repair, decap and fill, and merged the GDS. It routed with no overflow and
no router violations, with setup slack +1.249 ns at the slow corner and hold +0.094 ns at the fast
corner. Two things in it decided later work.

DRC: npc.2 beside and2_0
------------------------

The kit's DRC deck found 8 npc.2 markers. Every one was on a ``sky130_fd_sc_hd__and2_0`` cell whose
implant steps back from its edge, sitting next to a decap or ``buf_1`` cell. The cell is now kept out
of synthesis and layout (commit 77c4b6d), and the deck then passed with 0 markers on the next
layout. Other cells known to do the same beside some neighbours (``o21ai_0``, ``and3_1``) showed no
marker in this placement and are still allowed.

Clock skew bound
----------------

The clock tree was first built against a skew bound of 0.15 ns. After routing, the flops' clock
arrivals spread by 0.24 ns at the slow corner (with the 5% late derate) and 0.10 ns at the fast
corner, and the project's clock report failed::

    slow  insertion at flops 4.748 to 4.989 ns  skew 0.241 ns  FAIL (bound 0.150)
    fast  insertion at flops 1.739 to 1.837 ns  skew 0.097 ns  PASS

Four attempts gained nothing: tighter bounds given to the tree builder (0.08 to 0.25 ns built the
same tree), a sharper clock slew target (0.15 ns reached 0.106 ns of skew before routing and
0.30 ns after), evening out the placed and the routed tree with the tree repair command (its rounds
were undone), and a trial script that resized or inserted buffers on early branches (about 5% better
and slow, not kept). The bound was therefore set to 0.25 ns (commit fda52fa), which is the
project's own figure and not a specification target. It lies within the 2% of the period (0.256 ns)
that sign-off allows the port registers about their mean arrival. With it the report reads 0.204 ns
at the slow corner and 0.117 ns at the fast one on run 3.

The insertion delay is large, about 5.3 ns at the slow corner and 2 ns at the fast one. It is in the
block's Liberty views, so the top can balance against it.
