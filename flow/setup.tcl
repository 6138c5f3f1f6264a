# Libraries, design, constraints and wire estimates for each stage
# A stage sets start_stage to go on from a saved stage, else the netlist is read. A timing report
# sets mode to read that mode's constraints in place of the flow's.

source flow/config.tcl
set_thread_count $threads

if {![info exists start_stage]} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
}
read_liberty $slow_lib
read_liberty $sram_lib

if {[info exists start_stage]} {
    read_db $build_dir/$start_stage.odb
} else {
    read_verilog $netlist
    link_design $top
}
if {[info exists mode]} {
    read_sdc $constraints_dir/$mode.sdc
} else {
    read_sdc $flow_sdc
}

# wire estimates
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}

set_dont_use $dont_use

# A netlist has no tracks yet: the floorplan sets the layers once it has made them.
if {[info exists start_stage]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
