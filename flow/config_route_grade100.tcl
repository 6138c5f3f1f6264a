# Layout settings of the 100 MHz grade after placement, where they differ from the base's

# balancing
# At 10.0 ns the held routing of a balancing round left one antenna fault that the router mended
# with a diode, which a round must not add. The round mends such faults in metal, as the metal-only
# changes do, with the router's words of ECO_ROUTE_ARGS.
set clock_balance_route_args [expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]

# The macros' clock pins join the balanced set: at 10.0 ns their spread against their own read
# registers counts in the read-modify-write loop.
set clock_balance_macros 1
