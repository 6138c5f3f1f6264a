# Synthesis and layout: both modes at once, with scan_en left free

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# The two clocks never run at the same time and meet only at the clock mux, where scan_en picks
# one of them. With scan_en free both pass the mux, so they are kept apart here, while each mode's
# case analysis lets only one through.
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# scan_en is timed as a west edge input here, so that layout builds its buffer tree and repairs the
# shift paths, which each mode's case analysis holds in sign-off.
set west_inputs [get_ports {rst_n scan_en px_in_* scan_in[*]}]

# clk
set functional [at_mean_arrival clk]
set_input_delay {*}$functional -max 5.1 $west_inputs
set_input_delay {*}$functional -min 0.0 $west_inputs
set_output_delay {*}$functional -max 6.4 [all_outputs]
set_output_delay {*}$functional -min 0.0 [all_outputs]

# scan_clk
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 12.0 -add_delay $west_inputs
set_input_delay {*}$shift -min 0.0 -add_delay $west_inputs
set_output_delay {*}$shift -max 12.0 -add_delay [all_outputs]
set_output_delay {*}$shift -min 0.0 -add_delay [all_outputs]
