# Constraints of one mode as they stand on the routed block, with the port budgets that its clock
# tree sets, in a session of its own
# MODE names the mode (func or shift), VIEW_LAYOUT the folder of the routed block and VIEWS the
# folder of the views, in the environment.

source flow/config.tcl
source flow/config_route.tcl
set mode $::env(MODE)
set layout_dir $::env(VIEW_LAYOUT)
set views_dir $::env(VIEWS)
set_thread_count 4

read_liberty $typical_lib
read_liberty $sram_lib
read_db $layout_dir/$top.odb
read_spef $views_dir/${top}_tt_025C_1v80.spef

set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins $views_dir/${top}_$mode.sdc
