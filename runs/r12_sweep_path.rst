Run 12: faster adders in the sweep's column merges
==================================================

In release 1.0 (run 7) the worst setup path at ss runs from ``u_bank_r0_c0.read_word[0]`` to
``u_merge_c0.bin_lo[15]``, with +0.655 ns against +1.464 ns in run 3. It is the column merge's
17-bit add of two bank words (``rtl/dsc_column_merge.sv``), and it loses time in two places. The
launch clock reaches the read register at 4.166 ns through the bank's clock tap, and the capture
clock reaches the merge register at 3.712 ns through slice tap 1, so the pair costs 0.454 ns, of
which pessimism removal gives 0.195 ns back. The clock tree is a separate piece of work and is not
changed here. The data part is a ripple chain of 14 full adders at about 0.75 ns each at ss, 11.07
ns from the read register to the merge register::

    4.1662 ^ u_bank_r0_c0.read_word[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
    5.8571 v _28594_/COUT (sky130_fd_sc_hd__fa_2)
      ...  12 more carries, then the sum
   15.2342 v u_merge_c0.bin_lo[15]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
    0.6547   slack (MET)

Synthesis sizes a carry network by the slack that it sees, with ideal clocks and wires estimated
from fan-out. Timed that way (OpenSTA on the synthesized netlist with the flow's constraints and no
wire load) the merge path had +1.00 ns, so the smallest adder stood. Synthesis itself reported
-3.106 ns worst and -617.7 ns total slack, on the full-scale counter of ``dsc_input`` and the
threshold sums, which layout then closed by sizing alone.

Synthesis settings
------------------

We tried the synthesis settings for speed and a late derate for synthesis alone. The derate is set
before the netlist is built and put back to the constraints' 1.05 for the reports, so every row is
timed alike. The merge column is the path from ``u_bank_r0_c0.read_word[*]`` to
``u_merge_c0.bin_*`` timed as above, with its data delay in parentheses (ns). Slacks are in ns, and
area is the cells' area without the memories.

=====================================  ======  ==========  ========  =========  =================
Setting                                Cells   Area (um2)  Worst     Total      Merge path (data)
=====================================  ======  ==========  ========  =========  =================
default (run 7)                        24,264  266,911     -3.106    -617.7     +1.00 (11.13)
high effort                            23,753  264,780     -2.800    -515.2     +1.66 (10.50)
speed goal                             24,264  266,911     -3.106    -617.7     +1.00 (11.13)
high effort, speed goal                23,753  264,780     -2.800    -515.2     +1.66 (10.50)
high effort, derate 1.10               24,340  266,337     -1.886    -280.0     +1.93 (10.04)
high effort, derate 1.15               24,664  268,106     -1.376    -81.2      +2.87 (9.29)
high effort, derate 1.20               24,333  266,832     -1.283    -58.2      +2.78 (9.37)
high effort, estimate derate 0.05      24,480  267,127     -1.994    -255.6     +2.78 (9.10)
highest effort, derate 1.10            23,877  264,639     -1.548    -225.6     not timed
=====================================  ======  ==========  ========  =========  =================

The speed goal gave the same result as the same effort without it, because synthesis built both
and kept the balanced build, which its estimate rated better (by 0.7% at the default effort). At
derates of 1.10 and 1.15 the medium-effort build stood against the high-effort one. A derate of
1.20 gave the best slack for no area, so ``tools/synth.tcl`` now builds at high effort under a late
cell derate of 1.20 (commit 9057da0). Synthesis now takes 26 s of CPU time in place of 6.

Layout
------

The trial layout was built with ``make layout`` at commit 9057da0 and checked by sign-off with
``signoff run signoff/pembroke_dsc.toml --only slack,electrical -j 4`` and ``--only power`` (all
passed). Its clock tree and spare cells come from release 1.0's scripts, which are due to change,
so it is a trial of the synthesis settings and not a new base. The column merges' carry chains are
now partly skipped (9.57 ns of data on the same pair), and the worst path is still that pair, now
to ``bin_lo[16]``::

    4.1704 ^ u_bank_r0_c0.read_word[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
   13.7355 v u_merge_c0.bin_lo[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
    2.1003   slack (MET)

Sign-off figures are from its setup and hold reports, functional mode. Flow figures are from
``build/flow/summary.txt`` (setup at ss, hold at ff).

=============================================  =====================  =====================
Figure                                         Run 7 (release 1.0)    Run 12 trial
=============================================  =====================  =====================
worst setup path at ss, endpoint               ``bin_lo[15]``         ``bin_lo[16]``
launch clock at ``read_word[0]``               4.166 ns               4.170 ns
capture clock at ``bin_lo``                    3.712 ns               3.646 ns
clock reconvergence pessimism                  0.195 ns               0.196 ns
data delay                                     11.068 ns              9.565 ns
setup slack, func, ss (sign-off)               +0.655 ns              +2.100 ns
setup slack, func, tt / ff (sign-off)          +4.861 / +5.228 ns     +5.027 / +5.271 ns
setup slack, shift, ss (sign-off)              +17.40 ns              +17.50 ns
hold slack, ff, both modes (sign-off)          +0.115 ns              +0.088 ns
setup slack at ss, flow, placed / final        +0.215 / +0.626 ns     +0.819 / +2.039 ns
total negative slack at ss, flow               0                      0
hold slack at ff, flow, final                  +0.118 ns              +0.092 ns
synthesis worst / total slack                  -3.106 / -617.7 ns     -1.283 / -58.2 ns
synthesized cells                              24,264                 24,333
placed cells, without taps and fill            40,086                 41,102
instances                                      85,712                 86,728
cell area, without taps, memories and fill     433,673 um2            439,807 um2
utilization                                    48.08%                 48.19%
global route overflow                          13                     8
power on the workload, tt (sign-off)           110.6 mW               110.4 mW
=============================================  =====================  =====================

The worst hold path is now ``u_feed1.bank_half[0]`` into ``u_bank_r1_c0.fetch_update`` at +0.088 ns,
27 ps below run 7's. It does not pass the column merges. The equivalence proof of the
placed netlist (``make equivalence``) ends EQUIVALENT, and ``make place check-constraints
check-floorplan early`` passes.

We also laid out the high-effort netlist without the derate. It reached +1.063 ns at ss in the flow,
on ``u_thresh.mean[2]`` into ``u_thresh.mean_square[19]``, with 443,587 um2 of cells, 48.27%
utilization and 214 global route overflows, so the gain comes from the derate more than from the
effort.

Base 1.1
--------

Base 1.1 (run 11) has these settings, the spare gates of run 13 and the clock tree balanced on its
final routes. Its whole sign-off gives +2.054 ns of setup slack at ss, and the worst path is still a
column merge's add, now in column 1 (``build/signoff/pembroke_dsc/timing/func/ss_100C_1v60/setup.rpt``)::

    4.0824 ^ u_bank_r0_c1.read_word[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
   13.8067 v u_merge_c1.bin_lo[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
    2.0544   slack (MET)

with the capture clock at 3.660 ns, 0.189 ns of pessimism removed and 9.725 ns of data, against
4.166, 3.712, 0.195 and 11.068 ns for the worst path of run 7.

Not checked
-----------

Only the slack, electrical and power checks of sign-off were run. The drop, DRC, LVS, antennas and
the project's own checks (clock report, spares, scan shift and the four-state reset run) were not
run on this layout, and neither was the testbench on its netlist. The respin's ECO scripts were
made on run 7's base and were not run on this one. The respin's synthesis (``make eco-synth``) uses
``tools/synth.tcl`` too, so it now builds with the new settings.
