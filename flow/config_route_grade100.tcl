# Layout settings of the 100 MHz grade after placement, where they differ from the base's

# balancing
# At 10.0 ns the held routing of a balancing round left one antenna fault that the router mended
# with a diode, which a round must not add. The round mends such faults in metal, as the metal-only
# changes do, with the router's words of ECO_ROUTE_ARGS.
set clock_balance_route_args [expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]

# The macros' clock pins join the balanced set: at 10.0 ns their spread against their own read
# registers counts in the read-modify-write loop.
set clock_balance_macros 1

# clock tree
# Sign-off holds register clock pins to 150 ps of slew at the typical corner. In run 15 the tree's
# balancing gave two leaves of nine registers a clkbuf_2, which reads 0.27 ns at the slow corner
# and 171 ps at typical, so the grade's leaves stop at drive 4.
set clock_leaf_sizes {16 12 8 6 4}
