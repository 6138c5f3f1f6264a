# Clock tree from the clock mux to every flop, clock gate and macro, then timing repair at both
# corners with the port budgets taken from the tree

set start_stage 6_spares
source flow/load.tcl

# conb_1 beside some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The spares joined the scan enable tree, and its leaves are buffered again for their new loads.
repair_design

# Both clocks pass the clock mux, and one tree from its output reaches every flop, both clock pins
# of each macro and the clock gates.
source flow/clock_trunk.tcl
report_clock_latency

# The port budgets count from the mean arrival at the registers, which the tree has now fixed.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_stage 7_cts
write_db $build_dir/7_cts.odb
write_def $build_dir/7_cts.def
