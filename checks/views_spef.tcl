# One SPEF view read back on the block's netlist, with the corner's cells and the macro's view
# VIEW_NETLIST, VIEW_SPEF, VIEW_CELL_LIB and VIEW_MACRO_LIB name the files.

read_liberty $::env(VIEW_CELL_LIB)
read_liberty $::env(VIEW_MACRO_LIB)
read_verilog $::env(VIEW_NETLIST)
link_design pembroke_dsc
read_spef $::env(VIEW_SPEF)

# A driver without parasitics fails unless nothing loads it (spare cells, unused macro outputs).
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unloaded 0
set missing {}
set listed 0
foreach line [split $report "\n"] {
    if {[string match "Found *" $line]} {
        puts "SPEF $line"
    }
    if {![string match " *" $line]} {
        continue
    }
    incr listed
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend missing $name
        continue
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        incr unloaded
        continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
set nets [llength [get_nets *]]
puts "SPEF nets $nets listed $listed unloaded $unloaded missing [llength $missing] [lrange $missing 0 9]"
