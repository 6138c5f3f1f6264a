# Filler cells and supply connections, and the final database, DEF and netlist for sign-off

set start_stage 9_rebalance
set ::clock_tree_built 1
set parasitics none
source flow/load.tcl

filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VPWR
check_power_grid -net VGND
detailed_route -check_only
set drc [detailed_route_num_drvs]

# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $build_dir/10_fill.odb
write_def $build_dir/10_fill.def
file mkdir $build_dir/final
write_db $build_dir/final/$top.odb
write_def $build_dir/final/$top.def
write_verilog -remove_cells [concat [list $tap_master] [dict keys $decap_cells] $filler_cells] $build_dir/final/$top.v

file mkdir $build_dir/spef
extract_corners
report_stage 10_fill [dict create drc $drc]
