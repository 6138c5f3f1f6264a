# Timing at the memories' ports of the routed layout, with the extracted wires of each corner and
# the clock arriving through the port gates: the gates' enables, the loop into din0, the other
# inputs and the read data into the read registers at the slow corner, and hold at every input of
# the macros and at the gates' enables at the fast corner. The clock report gives the macros'
# insertion at each corner.

set start_stage final/pembroke_dsc
set ::clock_tree_built 1
set parasitics extracted
source flow/load.tcl
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]

set lines {}
proc worst {label kind corner args} {
    global lines
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "memory paths: no path for $label"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend lines [format "%-34s %-5s %-4s %+7.3f ns  %s -> %s" $label $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack $start $end]
}

set memories [get_cells -hierarchical *u_sram]
if {![llength $memories]} {
    error "memory paths: no macro"
}
proc macro_pins {pattern} {
    set pins {}
    foreach memory $::memories {
        set pins [concat $pins [get_pins -quiet [get_full_name $memory]/$pattern]]
    }
    if {![llength $pins]} {
        error "memory paths: no macro pin $pattern"
    }
    return $pins
}
set write_gates [get_pins -quiet -hierarchical *u_gate_write*/GATE]
set read_gates [get_pins -quiet -hierarchical *u_gate_read*/GATE]

# setup at ss
if {[llength $write_gates]} {
    worst "port 0 gate enable" max slow -to $write_gates
    worst "port 1 gate enable" max slow -to $read_gates
}
worst "loop into din0" max slow -to [macro_pins din0*]
worst "wmask0, addr0, csb0" max slow -to [concat [macro_pins wmask0*] [macro_pins addr0*] [macro_pins csb0]]
worst "addr1, csb1" max slow -to [concat [macro_pins addr1*] [macro_pins csb1]]
worst "dout1 into the read registers" max slow -from [macro_pins dout1*]

# hold at ff
worst "hold at din0, wmask0" min fast -to [concat [macro_pins din0*] [macro_pins wmask0*]]
worst "hold at addr0, csb0" min fast -to [concat [macro_pins addr0*] [macro_pins csb0]]
worst "hold at addr1, csb1" min fast -to [concat [macro_pins addr1*] [macro_pins csb1]]
if {[llength $write_gates]} {
    worst "hold at the gate enables" min fast -to [concat $write_gates $read_gates]
}

file mkdir $build_dir/reports
set file [open $build_dir/reports/memory_paths.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
