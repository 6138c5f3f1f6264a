# Worst setup path of each register group at the slow corner, with its logic depth and wire length
# GROUPS_STAGE is a saved stage, GROUPS_SPEF the extracted wires of a routed one, GROUPS_PROPAGATED
# set for the clock tree's arrivals, and GROUPS_REPORT the report.

# Port budgets count from the tree's mean arrival once the tree is built, as in sign-off.
set start_stage $::env(GROUPS_STAGE)
set mode func
if {[info exists ::env(GROUPS_PROPAGATED)]} {
    set ::clock_tree_built 1
}
source flow/setup.tcl
if {[info exists ::env(GROUPS_SPEF)]} {
    read_spef $::env(GROUPS_SPEF)
    set wires "wires from [file tail $::env(GROUPS_SPEF)]"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}
if {[info exists ::env(GROUPS_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}

proc group_of {name} {
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\$_\w+} $name {} name
    if {![string match *u_sram* $name]} {
        regsub {/[A-Za-z0-9_]+$} $name {} name
    }
    return $name
}

# Wire of a net: routed length where the database holds wires, else the half perimeter of its pins
proc wire_length {net} {
    set dbu [[ord::get_db_block] getDefUnits]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / double($dbu)}]
    }
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double($dbu)}]
}

set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set group [group_of $endpoint]
    if {![dict exists $worst $group]} {
        dict set worst $group $path
    }
}

set report [open $::env(GROUPS_REPORT) w]
puts $report "mode func, slow corner, $wires"
puts $report [format "%8s %6s %6s %9s  %-46s %s" slack cells buffers "wire um" group "worst start"]
dict for {group path} $worst {
    set start [get_property $path startpoint]
    set start_instance [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
    set cells 0
    set buffers 0
    set length 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
            set length [expr {$length + [wire_length $net]}]
        }
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] eq $start_instance} {
            continue
        }
        incr cells
        if {[regexp {__(buf|inv|clkbuf|clkinv)_} [get_property $cell ref_name]]} {
            incr buffers
        }
    }
    puts $report [format "%8.3f %6d %6d %9.0f  %-46s %s" [get_property $path slack] $cells $buffers $length \
        $group [get_full_name $start]]
}
close $report
