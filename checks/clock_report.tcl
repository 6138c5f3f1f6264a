# Clock insertion delay and skew of one mode at one corner, CLOCK_RUN=MODE_CORNER

source flow/config.tcl
source flow/config_route.tcl
set_thread_count 4

lassign [split $::env(CLOCK_RUN) _] mode corner
set database $::env(CHECK_ODB)
set checks_dir $::env(CHECKS)
set report_libs [dict replace $corner_libs typical $typical_lib]
if {![dict exists $report_libs $corner]} {
    error "clock report: no corner $corner"
}

read_liberty [dict get $report_libs $corner]
read_liberty $sram_lib
read_db $database
set block [ord::get_db_block]

# A routed database is extracted with the corner's own rules, as the flow does. Extracted wires
# reach the timer through a SPEF file. Before routing the placement estimates stand in.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
}
if {$routed} {
    dict for {layer ohms} $via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set rules [dict get $corner_rcx $corner]
    extract_parasitics -ext_model_file $rules
    file mkdir $checks_dir/spef
    set spef $checks_dir/spef/${mode}_$corner.spef
    write_spef $spef
    read_spef $spef
    set wires "wires extracted with [file tail $rules]"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}

read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Late arrivals at the rising edge, with the constraints' derates, at flip-flops and at the macros'
# clock pins. The clock gates' own pins are not registers here.
set registers {}
set macro_pins {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [list $name $arrival]
    } else {
        lappend registers [list $name $arrival]
    }
}

proc spread {pins} {
    set sorted [lsort -real -index 1 $pins]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex $pin 1]}]
    }
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    return [list [lindex $first 1] [expr {$sum / [llength $pins]}] [lindex $last 1] [lindex $first 0] [lindex $last 0]]
}

set lines [list "mode $mode, corner $corner ([file rootname [file tail [dict get $report_libs $corner]]]), $wires"]
set faults {}
if {[llength $registers] == 0} {
    lappend faults "no clocked register"
} else {
    lassign [spread $registers] low mean high earliest latest
    set skew [expr {$high - $low}]
    lappend lines [format "  registers   %5d pins  insertion %.3f to %.3f ns, mean %.3f  skew %.3f ns" \
        [llength $registers] $low $high $mean $skew]
    lappend lines [format "    earliest  %s %.3f" $earliest $low]
    lappend lines [format "    latest    %s %.3f" $latest $high]
    if {$skew > $clock_max_skew} {
        lappend faults [format "skew at the registers %.3f ns over the clock tree's bound of %.3f ns" $skew $clock_max_skew]
    }
}
if {[llength $macro_pins]} {
    lassign [spread $macro_pins] macro_low macro_mean macro_high
    lappend lines [format "  macros      %5d pins  insertion %.3f to %.3f ns, mean %.3f  skew %.3f ns, %+.3f ns from the registers' mean" \
        [llength $macro_pins] $macro_low $macro_high $macro_mean [expr {$macro_high - $macro_low}] [expr {$macro_mean - $mean}]]
}
# The faster grade balances the macros' clock pins with the registers, and must keep the base's
# insertion so that the top takes either grade. CLOCK_REFERENCE gives the base's mean insertion at
# the registers in mode func, as corner=ns pairs.
set balance_macros [expr {[info exists ::env(CLOCK_MACROS_BALANCED)] && $::env(CLOCK_MACROS_BALANCED) eq "1"}]
if {$balance_macros && [llength $registers] && [llength $macro_pins]} {
    lassign [spread [concat $registers $macro_pins]] all_low all_mean all_high
    set all_skew [expr {$all_high - $all_low}]
    lappend lines [format "  both        %5d pins  skew %.3f ns" [expr {[llength $registers] + [llength $macro_pins]}] $all_skew]
    if {$all_skew > $clock_max_skew} {
        lappend faults [format "skew at the registers and macros %.3f ns over the bound of %.3f ns" $all_skew $clock_max_skew]
    }
}
set insertion_tolerance 0.15
if {[info exists ::env(CLOCK_REFERENCE)] && $::env(CLOCK_REFERENCE) ne "" && $mode eq "func" && [llength $registers]} {
    set reference [dict create {*}[string map {= " " , " "} $::env(CLOCK_REFERENCE)]]
    if {![dict exists $reference $corner]} {
        lappend faults "no reference insertion for corner $corner"
    } else {
        set delta [expr {$mean - [dict get $reference $corner]}]
        lappend lines [format "  reference   mean %.3f ns, this layout %+.3f ns from it" [dict get $reference $corner] $delta]
        if {abs($delta) > $insertion_tolerance} {
            lappend faults [format "mean insertion %.3f ns is %+.3f ns from the reference, over %.2f ns" $mean $delta $insertion_tolerance]
        }
    }
}
if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] clock pins reached by no clock, first [lindex $unclocked 0]"
}
if {[llength $faults]} {
    foreach fault $faults {
        lappend lines "FAIL $mode $corner: $fault"
    }
} else {
    lappend lines [format "PASS %s %s: skew at the registers within %.3f ns" $mode $corner $clock_max_skew]
    if {[info exists delta]} {
        lappend lines [format "PASS %s %s: mean insertion within %.2f ns of the reference" $mode $corner $insertion_tolerance]
    }
}

set report [open $checks_dir/clock_$::env(CLOCK_RUN).txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
