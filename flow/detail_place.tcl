# Detailed placement, and the placed views for sign-off's early check and equivalence

set start_stage 4_repair
source flow/setup.tcl

# conb_1 beside some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $build_dir/5_placed.odb
write_def $build_dir/5_placed.def
write_verilog $build_dir/5_placed.v
