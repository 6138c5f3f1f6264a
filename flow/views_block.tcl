# Abstract and netlists of the routed block for the level above
# VIEW_LAYOUT names the folder of the routed block and VIEWS the folder of the views, in the
# environment.

source flow/config.tcl
source flow/config_route.tcl
set layout_dir $::env(VIEW_LAYOUT)
set views_dir $::env(VIEWS)
set_thread_count 4

read_liberty $typical_lib
read_liberty $sram_lib
read_db $layout_dir/$top.odb

write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

# The abstract blocks every layer in use over the whole die, met5 too. On met5 the block holds only
# its supply straps, which are pins, so we take met5 out of the obstructions: the level above must
# reach the straps at their ends and may route between them.
set lef [open $views_dir/$top.lef]
set lines [split [read $lef] "\n"]
close $lef
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
        set skipping [expr {[lindex $words 1] eq "met5"}]
    }
    if {!$skipping} {
        lappend kept $line
    }
}
set lef [open $views_dir/$top.lef w]
puts -nonewline $lef [join $kept "\n"]
close $lef

# Taps, decap and fill have no logic and are left out of the logical netlist. The netlist with
# supply pins keeps the taps, which join the wells to the rails.
write_verilog -remove_cells [concat [list $tap_master] [dict keys $decap_cells] $filler_cells] $views_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells [concat [dict keys $decap_cells] $filler_cells] $views_dir/$top.pg.v
