# Scan shift mode: scan_clk through the clock mux

source constraints/common.sdc

# scan_en high selects scan_clk at the mux, opens every clock gate, turns the flops to their scan
# inputs and holds the macros deselected.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# scan_clk
set outside [at_mean_arrival scan_clk]

# west edge
set west_inputs [get_ports {rst_n px_in_* scan_in[*]}]
set_input_delay {*}$outside -max 12.0 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# east edge
set_output_delay {*}$outside -max 12.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
