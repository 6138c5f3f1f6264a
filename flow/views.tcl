# Timing view and parasitics of the routed block at one corner, in a session of its own
# CORNER names a corner of the kit (ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95) in the environment.
# Several corners in one session give the fast view the slow corner's clock-to-output, which hides
# hold misses at the level above.

source flow/config.tcl
source flow/config_route.tcl
set_thread_count $threads
set corner $::env(CORNER)
set views_dir $::env(VIEWS)

set role [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $build_dir/final/$top.odb

dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file [dict get $corner_rcx $role]
write_spef $views_dir/${top}_$corner.spef
read_spef $views_dir/${top}_$corner.spef

# The functional constraints without their driving cells: the model would count the west drivers
# into every arc from a port, and the level above brings its own drivers.
rename ::set_driving_cell ::kept_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename ::set_driving_cell {}
rename ::kept_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
