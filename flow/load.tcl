# A saved stage with both corners loaded, its wire estimates and the flow's constraints
# The stage sets start_stage (or start_def), and parasitics to placement, global_routing, extracted or none.
# Once the clock tree stands, the constraints are read with port budgets that follow it.

source flow/config.tcl
source flow/config_route.tcl
source flow/report_stage.tcl
set_thread_count $threads

define_corners slow fast
dict for {corner lib} $corner_libs {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $sram_lib
}
# A stage may start from a DEF in place of the saved database (start_def).
if {[info exists start_def]} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $start_def
} else {
    read_db $build_dir/$start_stage.odb
}
set block [ord::get_db_block]

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimates follow the slow corner's extraction rules, and the routed design is extracted at each
# corner with its own.
set_extraction_rules_file [dict get $corner_rcx slow]
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc extract_corners {} {
    global build_dir corner_rcx
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file [dict get $corner_rcx $corner]
        write_spef $build_dir/spef/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/spef/$corner.spef
    }
}

if {![info exists parasitics]} {
    set parasitics placement
}
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        file mkdir $build_dir/spef
        extract_corners
    }
}

# Behind the clock tree the mean arrival at the registers is known, and the port budgets count
# from it. The stages after the tree set clock_tree_built.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc $flow_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
