# Port buffers and electrical repair after global placement

set start_stage 3_global_place
source flow/setup.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

write_db $build_dir/4_repair.odb
write_def $build_dir/4_repair.def
