# Setup timing of one mode at the slow corner on the placed design, with wires estimated from
# placement and ideal clocks
# MODE=func or MODE=shift in the environment

set mode $::env(MODE)
set start_stage 5_placed
source flow/setup.tcl
estimate_parasitics -placement

set report [open $build_dir/timing_$mode.txt w]
puts $report "mode $mode, slow corner, placed"
puts $report "worst setup slack [format %.3f [worst_slack -max]] ns"
puts $report "total negative slack [format %.3f [total_negative_slack -max]] ns"
puts $report "pins over their slew, capacitance and fanout limits\
    [sta::max_slew_violation_count], [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"
puts $report ""

# worst endpoints with their logic depth, buffers and inverters counted apart
puts $report [format "%8s %6s %6s  %s" slack cells buffers "start -> end"]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set start_instance [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
    set cells 0
    set buffers 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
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
    puts $report [format "%8.3f %6d %6d  %s -> %s" [get_property $path slack] $cells $buffers \
        [get_full_name $start] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $build_dir/timing_$mode.txt
