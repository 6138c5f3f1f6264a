# Global routing, timing repair on the routes, and antenna repair

set start_stage 7_cts
set ::clock_tree_built 1
source flow/load.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Tracks that detailed routing can really use, lowest layers cut most, as the router's own setting
# and not the placer's.
dict for {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow against the adjusted capacity, from the router's final report
proc route_overflow {command} {
    with_output_to_variable log {uplevel #0 $command}
    puts $log
    set overflow -
    regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
    return $overflow
}

set overflow [route_overflow {global_route -verbose -congestion_report_file $build_dir/reports/congestion.rpt}]
puts "global route: overflow $overflow"

# repair on the routes, then the new cells are placed and their nets routed again
estimate_parasitics -global_routing
global_route -start_incremental

# The first repair after the spares sizes each spare flop down to its one scan load, but a change
# needs its drive. The flops take their group's master again and are kept from repair, which the
# clock tree no longer minds now that it is built.
foreach {kind master_name count} $spare_group {
    if {$kind eq "flop"} {
        set flop_master [[ord::get_db] findMaster $master_name]
    }
}
set resized 0
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_\\d+_flop\\d*$" [$inst getName]]} {
        if {[$inst getMaster] ne $flop_master} {
            $inst swapMaster $flop_master
            incr resized
        }
        $inst setDoNotTouch 1
    }
}
puts "global route: $resized spare flops back to [$flop_master getName]"

# The banks' saturation events are read only by a metal-only change, which takes them across the
# block to the STATUS register. Their registers get the spare flops' drive and are kept at it.
set events 0
foreach inst [$block getInsts] {
    if {[regexp {^u_bank_r\d_c\d\.saturated\$} [$inst getName]]} {
        $inst swapMaster $flop_master
        $inst setDoNotTouch 1
        incr events
    }
}
if {$events != 8} {
    error "global route: $events saturation event registers, not one for each of the eight banks"
}
puts "global route: $events saturation event registers at [$flop_master getName]"

# Change A reads the next value of the MODE spare bit's copy, of each lane's full-scale step
# register and of each lane's update register from their D nets, across up to 300 um of new wire. The cells that drive those nets get
# drive 4, where their function has it, and are kept at it.
set sources 0
foreach inst [$block getInsts] {
    if {![regexp {^u_input\.(spare_enable|full_scale_step\\\[\d\\\]|upd_valid\\\[\d\\\])\$} [$inst getName]]} {
        continue
    }
    set driver NULL
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "global route: no cell drives the D pin of [$inst getName]"
    }
    if {[regexp {^(.*_)\d+$} [[$driver getMaster] getName] -> stem]} {
        set strong [[ord::get_db] findMaster ${stem}4]
        if {$strong ne "NULL"} {
            $driver swapMaster $strong
        }
    }
    $driver setDoNotTouch 1
    incr sources
    puts "global route: [$inst getName] D driven by [$driver getName] ([[$driver getMaster] getName])"
}
if {$sources != 5} {
    error "global route: $sources of the five registers whose next values Change A reads"
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The macro's inputs now carry a gate area, so their nets are judged too.
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_ratio_margin
set antennas [check_antennas]
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_stage 8_global_route [dict create overflow $overflow]
write_db $build_dir/8_global_route.odb
write_def $build_dir/8_global_route.def
