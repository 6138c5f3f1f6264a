Run 22: where the compact derivative's power goes
=================================================

The compact derivative of release 1.3 (run 21) draws 111.7 mW over the workload at tt, against the
85 mW that the next stepping allows a tap. Before changing anything we split that figure by unit
and by kind of cell, counted how often each memory port and each unit really works in each phase
of the workload, and estimated from those counts what clock gates on the memories and on the
pass-1 and pass-2 units can save. No layout was built and sign-off was not run for this record:
every power figure comes from run 21's sign-off power run, kept as it ran, and the activity from
our own simulation of the same workload.

Power by unit
-------------

``make DERIVATIVE=compact power-units POWER_REPORT=<run 21>/power/instances.tsv`` reads run 21's
instance table with its netlist. The table sums to 63.693 mW, which with the specification's
6 mW for each of the 8 macros gives sign-off's 111.693 mW, and its macro instances (34.738 mW)
plus 48 mW give sign-off's ``macro_power_mw`` of 82.738 mW. The clock tree found by tracing
``clk`` and ``scan_clk`` comes to 12.331 mW, sequential and spares to 11.327 mW and the logic to
5.297 mW, the same as sign-off's clock, sequential and combinational groups. Flat cells get their
unit as ``checks/README.rst`` describes: 798 clock cells by the unit they clock, 119 leaves by
most of their registers, 216 trunk cells shared, 27,543 logic cells by their loads, 2,180 by their
drivers, and 664 that reach no single unit either way stay shared (together under 0.001 mW).

======================  ======  =========  =============  =============  ================  =============  =========  ========
unit                    cells   macros mW  clock tree mW  sequential mW  combinational mW  taps, fill mW  spares mW  total mW
======================  ======  =========  =============  =============  ================  =============  =========  ========
u_bank_r1_c0               751      4.343          0.550          0.498             0.312          0.000      0.000     5.704
u_bank_r1_c2               710      4.344          0.374          0.503             0.406          0.000      0.000     5.627
u_bank_r0_c0               727      4.343          0.514          0.503             0.256          0.000      0.000     5.615
u_bank_r1_c1               658      4.339          0.264          0.514             0.397          0.000      0.000     5.514
u_bank_r0_c2               677      4.342          0.312          0.502             0.302          0.000      0.000     5.457
u_bank_r0_c3               665      4.343          0.379          0.503             0.204          0.000      0.000     5.429
u_bank_r0_c1               632      4.341          0.241          0.526             0.302          0.000      0.000     5.410
u_bank_r1_c3               668      4.342          0.273          0.496             0.260          0.000      0.000     5.371
clock trunk                216      0.000          4.614          0.000             0.000          0.000      0.000     4.614
u_thresh                 17149      0.000          1.968          2.058             0.022          0.000      0.000     4.047
u_input                   1104      0.000          0.311          0.793             0.829          0.000      0.000     1.933
u_config                  1829      0.000          0.377          0.776             0.132          0.000      0.000     1.285
spares                    3366      0.000          0.000          0.000             0.000          0.000      1.228     1.228
u_sweep                   6618      0.000          0.529          0.253             0.204          0.000      0.000     0.986
u_feed1                    372      0.000          0.222          0.236             0.218          0.000      0.000     0.677
u_merge_c3                 276      0.000          0.058          0.153             0.433          0.000      0.000     0.644
u_feed0                    353      0.000          0.157          0.237             0.208          0.000      0.000     0.602
u_marginal                2289      0.000          0.478          0.000             0.003          0.000      0.000     0.482
u_merge_c2                 252      0.000          0.044          0.153             0.274          0.000      0.000     0.471
u_merge_c0                 168      0.000          0.126          0.150             0.180          0.000      0.000     0.456
u_output                   444      0.000          0.108          0.308             0.035          0.000      0.000     0.451
u_classify1                455      0.000          0.082          0.265             0.096          0.000      0.000     0.443
u_classify0                439      0.000          0.088          0.263             0.075          0.000      0.000     0.426
u_merge_c1                 160      0.000          0.103          0.159             0.142          0.000      0.000     0.404
top                         93      0.000          0.087          0.230             0.004          0.000      0.000     0.321
u_reset                     73      0.000          0.032          0.019             0.000          0.000      0.000     0.051
column merges (shared)       2      0.000          0.036          0.000             0.000          0.000      0.000     0.036
u_clock_mux                  1      0.000          0.004          0.000             0.000          0.000      0.000     0.004
banks (shared)              22      0.000          0.000          0.000             0.003          0.000      0.000     0.003
classifiers (shared)       401      0.000          0.000          0.000             0.001          0.000      0.000     0.001
lane feeds (shared)         18      0.000          0.000          0.000             0.000          0.000      0.000     0.000
physical                220487      0.000          0.000          0.000             0.000          0.000      0.000     0.000
shared                     664      0.000          0.000          0.000             0.000          0.000      0.000     0.000
all                     262739     34.738         12.331         10.099             5.297          0.000      1.228    63.693

======================  ======  =========  =============  =============  ================  =============  =========  ========

=================  =====  =========  =============  =============  ================  =============  =========  ========
unit               cells  macros mW  clock tree mW  sequential mW  combinational mW  taps, fill mW  spares mW  total mW
=================  =====  =========  =============  =============  ================  =============  =========  ========
banks (8)           5510     34.738          2.906          4.045             2.441          0.000      0.000    44.130
lane feeds (2)       743      0.000          0.379          0.474             0.426          0.000      0.000     1.279
column merges (4)    858      0.000          0.367          0.615             1.029          0.000      0.000     2.012
classifiers (2)     1295      0.000          0.170          0.529             0.171          0.000      0.000     0.870
=================  =====  =========  =============  =============  ================  =============  =========  ========

The eight macros take 34.738 mW of Liberty power, and all of it is the clock pins. The typical view
charges 13.808 pJ for every rise and every fall of ``clk0`` and ``clk1`` under every chip select
condition, so one pin costs 27.617 pJ a cycle, 2.154 mW at 12.82 ns, and 16 pins 34.467 mW. The
instance table has 4.3084 mW of internal power per macro, which is exactly two pins; the other
0.271 mW is switching and leakage at the macro pins. The rest of the clock tree is 12.3 mW, of
which 4.6 mW is the trunk above the units. The spare flops sit on clock leaves and take 1.2 mW.

Memory accesses per phase
-------------------------

``make DERIVATIVE=compact access-counts`` runs the workload case of the locked testbench on the
derivative's RTL (``build/compact/rtl``) in the simulator (the same counts came from a Verilator build at seed 1, as in sign-off's activity run), with
``checks/access_count.sv`` bound into the design. The run passes (BENCH PASS, 2.000 pairs per
cycle, 1,740 turnaround cycles, latency 5). The phase of each edge comes from the sequencer state
of ``dsc_thresh``; while it idles, pass 1 runs from the pass-1 ``sof`` beat at the west port to the
start of the drain and pass 2 from the pass-2 ``sof`` beat to the edge after its ``eof`` beat
leaves the east port. The 16-cycle drain is counted with the thresholds. The monitor counts 21,540
edges, one more than sign-off's 21,539 for the power run.

====================  ======  ===============  ========  ============  ===============  ========  ============
phase                 cycles  port 0 selected  range     port 0 gated  port 1 selected  range     port 1 gated
====================  ======  ===============  ========  ============  ===============  ========  ============
initial clear            534             4096   512-512          4104                0       0-0             0
pass 1                  8194            16376  376-4310         25090            11876  370-2735         19995
sweep A                  523                0       0-0             0             4096   512-512          4104
segmentation             376                0       0-0             0                0       0-0             0
sweep B                  524             4096   512-512          4104             4096   512-512          4104
drain and thresholds     315                8       0-4            12                2       0-1             4
pass 2                  8198                0       0-0             0                0       0-0             0
packets and idle        2876                0       0-0             0                0       0-0             0
whole run              21540            24576                   33310            20070                   28207
====================  ======  ===============  ========  ============  ===============  ========  ============

A port's gated edges are those where its select is active at that edge or was at the edge before,
the one deselecting edge that every selected edge needs. Pass 1 is far from even across banks.
The workload's test levels put 4,310 of a lane's updates into one bank and 376 into another, so
the one-in-four estimate holds only on average. Port 0 is clocked in 19.3% of the cycles and
port 1 in 16.4%, which makes 6.15 mW of clock pin power in place of 34.47 mW (4.47 mW if only
selected edges were clocked).

The units' own valid bits give the edges that each unit needs, with a window after each valid bit
that covers its pipeline: 3 edges for a lane feed, 5 for a bank (fetch, modify, write and both
forwarding entries), 4 for a column merge after a sweep read of its column, 3 for the classifiers
after ``p2_valid`` and 3 for the output path after the classifiers' last valid bit or a response.

====================  ======  ===============  ================  ==================  =================  =================
phase                 cycles  lane feed edges  bank edges        column merge edges  classifiers edges  output path edges
====================  ======  ===============  ================  ==================  =================  =================
initial clear            534              514               516                   0                  0                  0
pass 1                  8194             8192  4423 (1398-7840)                   0                  0                  0
sweep A                  523              514               516                 515                  0                  5
segmentation             376                0                 0                   0                  0                  0
sweep B                  524              514               516                 515                  0                  0
drain and thresholds     315                2           2 (0-6)                   0                  0                  0
pass 2                  8198                0                 0                   0               8194               8194
packets and idle        2876                0                 0                   0                  0                245
whole run              21540             9736              5974                1030               8194               8444
====================  ======  ===============  ================  ==================  =================  =================

Estimates
---------

The macros' Liberty power with a gate per port falls from 34.74 to about 6.42 mW (6.15 mW at the
clock pins and the 0.27 mW at the other pins, unchanged). The 16 gates and their 16 enable flops
add about 0.09 mW, taken from run 21's mean ``sdlclkp`` (2.2 uW) and a clocked flop (3.1 uW).

For the units, ``python3 checks/gating_estimate.py <run 21>/power/instances.tsv
build/compact/access/run.log`` takes each unit's clock-tree cells, and for its flops the power of a
clocked flop that holds its value (3.10 uW, the least of any flop in these units), and scales both
by the share of edges that the unit does not need. That is the low figure. The high figure scales
the unit's data and logic power the same way, which assumes that data toggles as much in idle
cycles as in busy ones. It does not in the banks, whose addresses and data move mostly in pass 1,
so the truth is nearer the low figure there.

=============  =============  =============  ======================  =============  =============  ==============
units          clock tree mW  flop clock mW  flop data and logic mW  clocked share  saving low mW  saving high mW
=============  =============  =============  ======================  =============  =============  ==============
lane feeds             0.379          0.421                   0.478            45%           0.44            0.70
banks                  2.906          3.371                   3.112            28%           4.52            6.75
column merges          0.331          0.421                   1.223             5%           0.72            1.88
classifiers            0.170          0.459                   0.241            38%           0.39            0.54
output path            0.195          0.493                   0.085            39%           0.42            0.47
all                                                                                          6.48           10.34
=============  =============  =============  ======================  =============  =============  ==============

Budget
------

======================  ==========  ===================  ===========================
mW at tt, workload      run 21      memory clocks gated  and the unit gates (low-high)
======================  ==========  ===================  ===========================
macros, 8 x 6 mW           48.00          48.00                  48.00
macros, Liberty            34.74           6.42                   6.42
cells                      28.96          29.04              22.61-18.75
total                     111.69          83.46              77.03-73.17
85 mW goal                 fails          +1.54                +7.97-+11.83
======================  ==========  ===================  ===========================

Gating the memory clocks alone brings the average to about 83.5 mW, only 1.5 mW under the goal, and
that margin rests on the workload's bank mix. The unit gates, with about 0.05 mW of their own,
add 6.5 to 10.3 mW of margin, two thirds of it in the banks. The spare flops (1.2 mW) and the trunk
(4.6 mW) are left as they are.

The peak and the drop
---------------------

In sweep B every memory port is clocked in each cycle, so the tap draws its most there. ``make
DERIVATIVE=compact check-current-sweep`` runs sign-off's power and drop over sweep B's window alone
(123,860 to 130,578 ns of the workload run, cycles 9,661 to 10,185, taken from the sequencer's state
in the simulator) with ``signoff/pembroke_dsc_compact_sweep.toml``. On run 21's final layout that
window draws 113.3 mW (82.8 mW of it the macros) and drops 0.458% (8.24 mV), against 111.7 mW and
0.448% over the whole run, since at 78 MHz the memories' free-running clocks already cost the same in
every phase. The worst via4 carries 0.702 of its limit in both (VGND, one cut at the ring corner
x = 155.9 um, y = 1,024.6 um), and the current density check passes.

Run 21's drop analysis of the placed block read 0.81% (12.9 mV at 1.60 V), about twice sign-off's
0.45% (8.07 mV at 1.80 V) on the routed one, although it counted less power: 65.5 mW, the macros at
6 mW each and the cells at the slow corner with the tool's default activity. We ran the two analyses
on the same inputs to find why. These were one-off scripts, not kept in the project:

==================================================  ========  =======  =====
analysis of run 21's final layout                   power mW  drop mV  drop
==================================================  ========  =======  =====
sign-off's script, as it ran                        112.0     8.07     0.45%
the same with our source file in place of its pins  112.0     8.05     0.45%
the router's solver, sign-off's instance powers     112.0     14.1     0.78%
the same with the flow's slow corner loaded         112.0     19.9     1.10%
the flow's own placed analysis (``ir-placed``)      65.5      12.9     0.81%
the flow's analysis of the final layout             96.7      17.1     1.07%
==================================================  ========  =======  =====

So the layout did not change the drop between placement and routing. The flow's solver gives 1.75
times sign-off's drop for the same powers and sources, the slow corner's wire resistance another 1.4
times, and its percentage is of 1.60 V, not 1.80 V. Against that it takes about 60% of sign-off's
power. The placed figure therefore stays a safe early estimate, and the routed one is sign-off's.

Not checked
-----------

* All of this is an estimate from run 21's table and the counts. No netlist with the gates has
  been built, timed or run through sign-off's power check.
* A gate behind a unit's tap leaves the tap buffer driving only the gate. We counted the whole
  tap as saved, and the macro leaves of a bank are counted both in the bank's clock tree and in
  the macro estimate, which overstates the bank figure by up to about 0.6 mW.
* The unit windows are our reading of the RTL's pipelines, not yet an enable in RTL. The
  classifier and output windows follow the beat and stay correct for a pass-2 beat outside a pass,
  as the plan requires. The counts are for the workload case at seed 1 only, and the sweep B peak,
  when all sixteen ports run, is not changed by any of this.
* Glitch power is left out, as in sign-off's activity run.
