# Global placement, timing-driven, from the stitched netlist

set start_stage 2_scan
source flow/setup.tcl

global_placement -timing_driven -density $place_density

write_db $build_dir/3_global_place.odb
write_def $build_dir/3_global_place.def
