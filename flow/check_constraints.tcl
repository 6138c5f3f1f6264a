# Constraints of one mode on the globally placed design: every endpoint and clock pin constrained,
# and every name in the SDC matched (the make rule reads this stage's log for misses)
# MODE=func or MODE=shift in the environment

set mode $::env(MODE)
set start_stage 3_global_place
source flow/setup.tcl

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
