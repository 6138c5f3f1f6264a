# Functional mode: clk through the clock mux

source constraints/common.sdc

# scan_en low selects clk at the mux, and the scan flops, clock gates and macro chip selects work as
# in the function.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# clk
set outside [at_mean_arrival clk]

# west edge
set west_inputs [get_ports {rst_n px_in_* scan_in[*]}]
set_input_delay {*}$outside -max 5.1 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# east edge
set_output_delay {*}$outside -max 6.4 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
