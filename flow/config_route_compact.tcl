# Settings of the compact derivative's stages after placement, where they differ from the base's

# clock tree
# In the long, narrow channel a gate's part of a slice spreads up to 400 um along it: the engine's
# slot gates drove 531 um of wire to seven leaves and were the latest branches (run 21a). Parts
# wider than 150 um get copies of their own, so each needs a leaf or two.
set clock_gate_copy_span 150

# clock trim
# The balancing rounds leave the skew at the registers 0.204 ns at ss (run 21a): the east end's
# slice tap clocks 757 registers, and its leaves were slowed by whole cells on trial routes. The
# trim after the rounds makes the finer moves.
set clock_trim 1
# A late register at the far end of a long leaf had no early leaf of its clock within reach of its
# leaf's driver, though one ran beside the register itself (run 23b): the reach counts from the
# register to the driver of the leaf that would take it.
set clock_trim_register_from_pins 1
# Once the trim had moved that register, the two ends were leaves that the balancing rounds can
# resize, but the rounds had already stopped on the leaf that it left: they run again after the
# trim.
set clock_rebalance 1
