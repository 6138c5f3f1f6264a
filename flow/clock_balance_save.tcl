# The balanced layout: the round whose layout had the least skew, saved as the stage after routing
# (9_balance), or with BALANCE_PASS=rebalance as the stage after the trim (9_rebalance)

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set pass [expr {[info exists ::env(BALANCE_PASS)] ? $::env(BALANCE_PASS) : "balance"}]
set stage [dict get {balance 9_balance rebalance 9_rebalance} $pass]
set given [dict get {balance 9_route rebalance 9_trim} $pass]

# Without the second pass the trimmed layout goes on to fill exactly as it is.
if {$pass eq "rebalance"} {
    source flow/config.tcl
    source flow/config_route.tcl
    if {!$clock_rebalance} {
        file copy -force $build_dir/9_trim.odb $build_dir/9_rebalance.odb
        file copy -force $build_dir/9_trim.def $build_dir/9_rebalance.def
        puts "clock balance: the second pass is off, the trimmed layout is kept"
        exit
    }
}

set rounds [lsort -dictionary [glob -nocomplain -directory $build_dir/$pass -type d round_*]]
if {![llength $rounds]} {
    error "clock balance: no rounds in $build_dir/$pass"
}

# Each round measured the layout that it was given: the routed one, or the round before's.
set best {}
set lines {}
foreach dir $rounds {
    set round [string range [file tail $dir] 6 end]
    if {![file exists $dir/skew.txt]} {
        error "clock balance: round $round measured nothing"
    }
    set skew [lindex [exec cat $dir/skew.txt] 0]
    set layout [expr {$round == 1 ? "$build_dir/$given.def" : "$build_dir/$pass/round_[expr {$round - 1}]/spliced.def"}]
    if {![llength $best] || $skew < [lindex $best 0]} {
        set best [list $skew $round $layout]
    }
    if {[file exists $dir/reports/summary.txt]} {
        lassign [exec cat $dir/reports/summary.txt] resized routed
    } else {
        lassign {0 0} resized routed
    }
    lappend lines [format "round %2d  skew of its layout %.3f ns  cells resized %3d  nets routed %4d" $round $skew $resized $routed]
}
lassign $best skew round layout
lappend lines [format "kept the layout measured in round %d, skew %.3f ns at the slow corner" $round $skew]
file mkdir $build_dir/reports
set file [open $build_dir/reports/$pass.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

set start_def $layout
set ::clock_tree_built 1
set parasitics extracted
source flow/load.tcl

# A DEF holds the supply connections but not the rules that make them, which the fill stage needs
# for its filler cells: they are those of the power grid stage.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

check_placement -verbose
detailed_route -check_only
set drc [detailed_route_num_drvs]
puts "clock balance: $drc routing violations"

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def

report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage $stage [dict create drc $drc]
