# Timing view and parasitics of the routed block at one corner, in a session of its own
# CORNER names a corner of the kit (ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95), VIEW_LAYOUT the
# folder of the routed block, VIEW_SDC the functional constraints without their driving cells and
# VIEWS the folder of the views, all in the environment.

source flow/config.tcl
source flow/config_route.tcl
set corner $::env(CORNER)
set layout_dir $::env(VIEW_LAYOUT)
set views_dir $::env(VIEWS)

# Four threads, so that runs repeat and the views of both layouts can be built side by side.
set_thread_count 4

# One corner only. With several loaded, the fast view gets the slow corner's clock-to-output, which
# hides hold misses at the level above.
set role [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $layout_dir/$top.odb

# parasitics
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file [dict get $corner_rcx $role]
write_spef $views_dir/${top}_$corner.spef
read_spef $views_dir/${top}_$corner.spef

# The constraints carry no driving cells, since the model would count the west drivers into every
# arc from a port, and the level above brings its own drivers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
