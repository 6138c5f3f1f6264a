Run 4: memory timing at the corners
===================================

The constraints of run 3 scaled the memories' typical-only delays and checks by 10% at every
corner. The kit's own flip-flops and buffers are 1.5 to 2.2 times slower at ss than at tt and 0.55
to 0.9 times as fast at ff, so that figure gave the memories' read data 0.5 ns at ss where 1 ns is
more likely. We derived corner factors from the kit's Liberty (Pembroke-DSC design plan, Memory
timing at the corners) and put them in ``constraints/common.sdc``: 2.10 on late delays and 2.31 on
setup checks at ss, 0.57 on early delays at ff, and at least 10% each way elsewhere.

The first form of the factors (commit 06f065f) also scaled the early delays and hold checks by the
kit's ratios at each corner, which gave 1.43 on early delays at ss and 0.52 on hold checks at ff.
Sign-off's constraint check failed it::

    FAIL  sdc          19 of 21 items passed
            fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_delay: the derate helps, by 43%; ...
                 -early -cell_check: the derate helps, by 5%

A typical-only view may not be credited with a slower early edge, so early delays stay at 0.90 or
below, and hold checks stay at 1.10 (commit c462cee). The memory's hold times are negative, so 1.10
makes them up to 31 ps easier than the kit's fast ratio would; the hold slack at the memory pins is
well above that (below, and run 7).

The layout was rebuilt with the new factors and the stock clock tree (commit 06f065f; the flow loads
both corners, so it takes the same factors under c462cee) and timed at c462cee with
``signoff run ... --only slack,clocks,electrical,sdc``. Every path into and out of the memories
closed without a design change.

Before and after
----------------

Memory paths were read with OpenSTA on sign-off's extracted parasitics, worst endpoint of each
class, functional mode.

=============================================  ==================  ==================
Figure                                         Run 3, 10%          Run 4, corner factors
=============================================  ==================  ==================
read data ``dout1`` at ss, after the fall       0.50 ns             0.96 ns
into the memories, setup at ss                  not read            +2.49 ns (``din0``)
out of the memories, setup at ss                not read            +3.89 ns (read register)
into the memories, hold at ff                   not read            +0.15 ns (``wmask0``)
setup slack, func, ss (sign-off)                +1.464 ns           +1.179 ns
hold slack, ff (sign-off)                       +0.108 ns           +0.087 ns
instances                                       87,237              86,541
=============================================  ==================  ==================

The memory figures of the run-4 column were read on the run-3 layout with the new constraints,
before the rebuild; the sign-off figures are of the rebuilt layout. Figures that rest on the
memories' typical-only view are estimates.
