# Abstract and netlists of the routed block for the level above

source flow/config.tcl
source flow/config_route.tcl
set_thread_count $threads
set views_dir $::env(VIEWS)

read_liberty $typical_lib
read_liberty $sram_lib
read_db $build_dir/final/$top.odb

write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
write_verilog -remove_cells [concat [list $tap_master] [dict keys $decap_cells] $filler_cells] $views_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells [concat [dict keys $decap_cells] $filler_cells] $views_dir/$top.pg.v
