# One timing view of the block read back in the timer, with the clock at its pin and zero port delays
# VIEW_LIB names the view and VIEW_HARNESS a netlist that holds the block alone.

read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_HARNESS)
link_design view_harness

# The views carry the tree's insertion delay as clock-tree arcs, which the timer adds only to a
# propagated clock.
set period [expr {[info exists ::env(VIEW_PERIOD)] ? $::env(VIEW_PERIOD) : 12.82}]
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

# every endpoint once: block inputs with their setup or hold check, and output ports
puts "VIEW max"
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4
puts "VIEW min"
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4
puts "VIEW end"
