# One line of figures for a stage, kept in build/flow/reports/ and gathered into summary.txt
# Setup is read at the slow corner and hold at the fast one, where both are loaded. Area and
# utilization count as sign-off does: cells, taps and macros over the core, without fill and decap.

proc is_fill {master_name} {
    return [regexp {__(fill|decap)_} $master_name]
}

proc format_slack {value} {
    if {abs($value) > 1e20} {
        return "-"
    }
    return [format %.3f $value]
}

proc report_stage {stage {figures {}}} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    # instances
    set instances 0
    set taps 0
    set spares 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[is_fill $name]} {
            continue
        }
        incr instances
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set used_area [expr {$used_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
        } elseif {![$master isBlock]} {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[string match ${::spare_prefix}_* [$inst getName]]} {
            incr spares
        }
    }

    # timing, where cells are placed
    set corners [lmap scene [sta::scenes] {$scene name}]
    if {![dict exists $figures untimed]} {
        set setup_corner [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
        set hold_corner [expr {"fast" in $corners ? "fast" : [lindex $corners 0]}]
        set wns [format_slack [worst_slack -max -corner $setup_corner]]
        set tns [format %.3f [total_negative_slack -max -corner $setup_corner]]
        set hold [format_slack [worst_slack -min -corner $hold_corner]]
        set hold_tns [format %.3f [total_negative_slack -min -corner $hold_corner]]
    } else {
        lassign {- - - -} wns tns hold hold_tns
    }
    set overflow [expr {[dict exists $figures overflow] ? [dict get $figures overflow] : "-"}]
    set drc [expr {[dict exists $figures drc] ? [dict get $figures drc] : "-"}]

    set line [format "%-16s wns %7s tns %9s hold %7s hold_tns %8s overflow %6s drc %5s cell_area %9.0f util %5.2f%% instances %6d taps %6d spares %5d" \
        $stage $wns $tns $hold $hold_tns $overflow $drc $cell_area [expr {100.0 * $used_area / $core_area}] \
        $instances $taps $spares]
    file mkdir $build_dir/reports
    set file [open $build_dir/reports/$stage.txt w]
    puts $file $line
    close $file
    puts "stage: $line"
}
