# One round of the clock trim on the routed and extracted layout
# TRIM_DEF is the layout to trim, TRIM_DIR the round's folder.

source flow/config.tcl
source flow/config_route.tcl
source flow/held_route.tcl
set_thread_count $threads

set round_dir $::env(TRIM_DIR)
set round $::env(TRIM_ROUND)
file mkdir $round_dir/reports $round_dir/spef

proc stop {reason} {
    set file [open $::round_dir/stop w]
    puts $file $reason
    close $file
    puts "clock trim: stop, $reason"
    exit
}
if {!$clock_trim} {
    stop "the trim is off"
}

# slow corner only, the layout from its DEF, timed as the balancing rounds time it
read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(TRIM_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file [dict get $corner_rcx slow]
write_spef $round_dir/spef/slow.spef
read_spef $round_dir/spef/slow.spef
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return NULL
}

# The tree as the balancing rounds see it: clock cells from the mux down, each with its parent and
# the balanced pins below it. A leaf is the net of a group of balanced pins.
set clock_mux [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set parent [dict create]
set node_pins [dict create]
set register_pins {}
set pin_leaf [dict create]
set leaf_pins [dict create]

proc walk {inst} {
    global parent node_pins register_pins pin_leaf leaf_pins
    set pins {}
    set net [[output_iterm $inst] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] && !$::clock_balance_macros} {
            continue
        }
        if {![$master isBlock] && ([output_iterm $load] eq "NULL" || [[output_iterm $load] getNet] eq "NULL")} {
            continue
        }
        if {![$master isBlock] && ([$master findMTerm GCLK] ne "NULL" || ![$master isSequential])} {
            dict set parent $load $inst
            set pins [concat $pins [walk $load]]
        } else {
            set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            lappend register_pins $pin
            dict set pin_leaf $pin $net
            dict lappend leaf_pins $net $pin
            lappend pins $pin
        }
    }
    dict set node_pins $inst $pins
    return $pins
}
walk $clock_mux

set arrival [dict create]
foreach pin $register_pins {
    dict set arrival $pin [get_property $pin arrival_max_rise]
}

proc ends {} {
    set low 1e9
    set high -1e9
    dict for {pin value} $::arrival {
        if {$value < $low} {
            set low $value
            set earliest $pin
        }
        if {$value > $high} {
            set high $value
            set latest $pin
        }
    }
    return [list $low $earliest $high $latest]
}

proc write_arrivals {path} {
    set file [open $path w]
    dict for {pin value} $::arrival {
        puts $file [format "%s %.4f" [get_full_name $pin] $value]
    }
    close $file
}
write_arrivals $round_dir/reports/arrivals.txt

lassign [ends] low earliest high latest
set skew [expr {$high - $low}]
set file [open $round_dir/skew.txt w]
puts $file [format "%.4f %.4f %.4f %s %s" $skew $low $high [get_full_name $earliest] [get_full_name $latest]]
close $file
puts [format "clock trim: round %s, skew %.3f ns at the slow corner, %.3f to %.3f ns" $round $skew $low $high]
puts [format "clock trim:   earliest %s, latest %s" [get_full_name $earliest] [get_full_name $latest]]

# The window: clock_trim_skew wide, placed where the leaves outside it are fewest and nearest.
# A leaf's excursion is how far its earliest pin lies below the window or its latest above it.
proc leaf_range {leaf} {
    set low 1e9
    set high -1e9
    foreach pin [dict get $::leaf_pins $leaf] {
        set value [dict get $::arrival $pin]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
    }
    return [list $low $high]
}

proc excursion {range} {
    lassign $range low high
    return [expr {max(0.0, $::window_low - $low, $high - $::window_low - $::clock_trim_skew)}]
}

set ranges [dict create]
dict for {leaf pins} $leaf_pins {
    dict set ranges $leaf [leaf_range $leaf]
}
# Arrivals already within the window's width leave the trim nothing to do.
set best_cost 1e9
set best_low $low
for {set start $low} {$start <= $high - $clock_trim_skew} {set start [expr {$start + 0.0005}]} {
    set window_low $start
    set cost 0.0
    dict for {leaf range} $ranges {
        set cost [expr {$cost + [excursion $range]}]
    }
    if {$cost < $best_cost} {
        set best_cost $cost
        set best_low $start
    }
}
set window_low $best_low
puts [format "clock trim: window %.3f to %.3f ns" $window_low [expr {$window_low + $clock_trim_skew}]]

proc window_report {when} {
    set total 0.0
    set outside 0
    dict for {leaf range} $::ranges {
        set value [excursion $range]
        if {$value > 0} {
            incr outside
            set total [expr {$total + $value}]
        }
    }
    lassign [ends] low - high -
    puts [format "clock trim: %s, skew %.3f ns, %d leaves outside the window by %.3f ns in all" \
        $when [expr {$high - $low}] $outside $total]
}
window_report "as measured"

# Routing a trim's nets again moves the branches by as much as the trims themselves, so a round's
# trims are judged by the next round on the routed and extracted layout. The layout is kept where
# the skew does not grow and the leaves outside the window come nearer; otherwise the next round
# starts again from the best layout with half as many trims, and a single trim that fails is not
# tried again.
set state_dir [file dirname $round_dir]/state
file mkdir $state_dir
proc state {name default} {
    set path $::state_dir/$name
    return [expr {[file exists $path] ? [string trim [exec cat $path]] : $default}]
}
proc set_state {name value} {
    set file [open $::state_dir/$name w]
    puts $file $value
    close $file
}
set batch [state batch $clock_trim_batch]
set tried [dict create]
foreach key [split [state tried {}] \n] {
    if {$key ne ""} {
        dict set tried $key 1
    }
}
set best [state best {}]

# Trims that failed go back to the best layout: a single one is not tried again, and a group is
# tried again in halves.
proc refuse {keys} {
    if {[llength $keys] <= 1} {
        foreach key $keys {
            dict set ::tried $key 1
        }
        set_state tried [join [dict keys $::tried] \n]
    }
    set_state batch [expr {max(1, [llength $keys] / 2)}]
    set file [open $::round_dir/revert w]
    puts $file [lindex $::best 0]
    close $file
    exit
}
set layout $::env(TRIM_DEF)
set previous_trims [file dirname $round_dir]/round_[expr {$round - 1}]/reports/trims.txt
if {![llength $best] || $layout eq [lindex $best 0]
        || ($skew <= [lindex $best 1] + 0.0005 && $best_cost < [lindex $best 2] - 0.001)} {
    set_state best [list $layout $skew $best_cost]
    if {[file exists $previous_trims]} {
        set batch [expr {min($clock_trim_batch, 2 * $batch)}]
        set_state batch $batch
    }
    puts [format "clock trim: layout kept, skew %.3f ns, %.3f ns outside the window" $skew $best_cost]
} else {
    puts [format "clock trim: layout refused, skew %.3f ns, %.3f ns outside the window, against %.3f and %.3f" \
        $skew $best_cost [lindex $best 1] [lindex $best 2]]
    refuse [split [string trim [exec cat $previous_trims]] \n]
}
if {$skew <= $clock_trim_skew} {
    stop [format "the skew is within the trim's aim of %.3f ns" $clock_trim_skew]
}
if {$round > $clock_trim_rounds} {
    stop "last round"
}

# Swaps: a clock cell takes another master of its own kind, where the excursions summed over the
# leaves fall, no leaf moves further out, the skew does not grow and the slews stay within
# clock_trim_max_slew. A swap changes the arrivals below the cell that drives it, through its
# input, so only those leaves are timed again for each trial.
proc kind_of {master} {
    set name [string map {sky130_fd_sc_hd__ {}} [$master getName]]
    foreach kind $::clock_trim_masters {
        if {$name in $kind} {
            return $kind
        }
    }
    return {}
}

proc affected_leaves {inst} {
    set feed [dict get $::parent $inst]
    set leaves {}
    foreach pin [dict get $::node_pins $feed] {
        set leaf [dict get $::pin_leaf $pin]
        if {![dict exists $leaves $leaf]} {
            dict set leaves $leaf 1
        }
    }
    return [dict keys $leaves]
}

proc leaves_cost {leaves} {
    set cost 0.0
    foreach leaf $leaves {
        set cost [expr {$cost + [excursion [dict get $::ranges $leaf]]}]
    }
    return $cost
}

proc retime {leaves} {
    foreach leaf $leaves {
        foreach pin [dict get $::leaf_pins $leaf] {
            dict set ::arrival $pin [get_property $pin arrival_max_rise]
        }
        dict set ::ranges $leaf [leaf_range $leaf]
    }
}

# worst slew at the pins that a cell drives
proc load_slew {inst} {
    set slew 0.0
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return $slew
}

proc slew_kept {inst before} {
    return [expr {[load_slew $inst] <= max($::clock_trim_max_slew, $before + 0.001)}]
}

# free span of the row around each clock cell, as the balancing rounds take it
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set core [$block getCoreArea]
set span [dict create]
dict for {y cells} $row_cells {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $cells $index 2]
        if {![dict exists $parent $inst]} {
            continue
        }
        set left [expr {$index > 0 ? [lindex $cells [expr {$index - 1}] 1] : [$core xMin]}]
        set right [expr {$index < $count - 1 ? [lindex $cells [expr {$index + 1}] 0] : [$core xMax]}]
        dict set span $inst [list $left $right]
    }
}

# A trimmed cell's nets are routed again, and so is every net whose lower wires cross it. A long
# net routed again beside held wires comes out differently: a tap net moved the pins below it by up
# to 0.05 ns in the first trials, and signal nets routed anew beside the trunk, which loses its
# double spacing to the router as a held special net, delayed the taps by 0.02 to 0.05 ns through
# their coupling. So the trunk, the taps' nets, every net longer than clock_trim_net_length and
# every signal net that comes within clock_trim_keep_out of the trunk stay as routed. No trim touches
# them, and they are routed again only where the router leaves a fault beside them.
set trunk_nets {}
set tap_nets {}
foreach inst [dict keys $parent] {
    if {[string match clock_trunk_* [$inst getName]]} {
        lappend trunk_nets [[output_iterm $inst] getNet]
    } elseif {[string match clock_tap_* [$inst getName]]} {
        lappend tap_nets [[output_iterm $inst] getNet]
    }
}
set bin [expr {round(20.0 * $dbu)}]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set trunk_bins [dict create]
set margin [expr {round($clock_trim_keep_out * $dbu)}]
foreach net $trunk_nets {
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set box [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
            [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        for {set x [expr {[lindex $box 0] / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
            for {set y [expr {[lindex $box 1] / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
                dict lappend trunk_bins "$x $y" $box
            }
        }
    }
}

proc near_trunk {net} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
            for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
                if {![dict exists $::trunk_bins "$x $y"]} {
                    continue
                }
                foreach box [dict get $::trunk_bins "$x $y"] {
                    lassign $box bx0 by0 bx1 by1
                    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set held_nets [dict create]
foreach net [concat $trunk_nets $tap_nets] {
    dict set held_nets $net 1
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $held_nets $net]} {
        continue
    }
    if {[$wire getLength] > $clock_trim_net_length * $dbu || ([$net getSigType] ne "CLOCK" && [near_trunk $net])} {
        dict set held_nets $net 1
    }
}
set held_boxes [dict create]
foreach net [dict keys $held_nets] {
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $clock_balance_pin_layers} {
            continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set x [expr {[$shape xMin] / $bin}]} {$x <= [$shape xMax] / $bin} {incr x} {
            for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin} {incr y} {
                dict lappend held_boxes "$x $y" $box
            }
        }
    }
}
puts "clock trim: [dict size $held_nets] nets held as routed"

proc under_held_wire {x0 y0 x1 y1} {
    set margin [expr {round(0.5 * $::dbu)}]
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
        for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
            if {![dict exists $::held_boxes "$x $y"]} {
                continue
            }
            foreach box [dict get $::held_boxes "$x $y"] {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc trimmable {inst} {
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
        return 0
    }
    if {[dict exists $::held_nets [[clock_input $inst] getNet]]
            || [dict exists $::held_nets [[output_iterm $inst] getNet]]} {
        return 0
    }
    return 1
}

# A swapped cell gets new pins where it stands, so it may not lie under held wires.
proc swappable {inst} {
    set box [$inst getBBox]
    return [expr {![under_held_wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
}

# Candidates: every cell above a leaf outside the window, and the cells beside the leaf's driver
# and beside that driver's feed, whose input loads the same net.
proc candidates {} {
    set cells [dict create]
    dict for {leaf range} $::ranges {
        if {[excursion $range] <= 0} {
            continue
        }
        set level 0
        for {set node [driver_of $leaf]} {$node ne $::clock_mux} {set node [dict get $::parent $node]} {
            dict set cells $node 1
            if {$level < 2} {
                foreach iterm [[[output_iterm [dict get $::parent $node]] getNet] getITerms] {
                    set other [$iterm getInst]
                    if {![$iterm isOutputSignal] && [dict exists $::parent $other]} {
                        dict set cells $other 1
                    }
                }
            }
            incr level
        }
    }
    return [lmap inst [dict keys $cells] {
        expr {[dict exists $::trimmable $inst] && [swappable $inst] ? $inst : [continue]}
    }]
}
set trimmable [dict create]
foreach inst [dict keys $parent] {
    if {[trimmable $inst]} {
        dict set trimmable $inst 1
    }
}
puts "clock trim: [dict size $trimmable] of [dict size $parent] clock cells may be trimmed"

# Swaps take half of a round's trims, and register moves and detours the rest; a round of one
# trim takes a swap or one of the others in turn.
set swap_share [expr {$batch > 1 ? $batch / 2 : $round % 2}]
set changed [dict create]
set moved [dict create]
set seen [dict create]
for {set step 1} {$step <= min($clock_trim_moves, $swap_share)} {incr step} {
    lassign [ends] low - high -
    set skew [expr {$high - $low}]
    set best {}
    set best_gain 0.0005
    foreach inst [candidates] {
        set master [$inst getMaster]
        set leaves [affected_leaves $inst]
        set before_cost [leaves_cost $leaves]
        set before_ranges [lmap leaf $leaves {dict get $ranges $leaf}]
        set before_arrivals [lmap leaf $leaves {lmap pin [dict get $leaf_pins $leaf] {dict get $arrival $pin}}]
        set feed [dict get $parent $inst]
        set before [load_slew $inst]
        set feed_before [load_slew $feed]
        lassign [dict get $span $inst] left right
        foreach name [kind_of $master] {
            set trial [$db findMaster sky130_fd_sc_hd__$name]
            if {$trial eq $master || [dict exists $seen "$inst $name"] || [dict exists $tried "swap [$inst getName] $name"]
                    || [$trial getWidth] > $right - $left} {
                continue
            }
            $inst swapMaster $trial
            retime $leaves
            set gain [expr {$before_cost - [leaves_cost $leaves]}]
            set worse 0
            foreach leaf $leaves range $before_ranges {
                if {[excursion [dict get $ranges $leaf]] > [excursion $range] + 0.001} {
                    set worse 1
                    break
                }
            }
            if {$gain > $best_gain && !$worse} {
                lassign [ends] trial_low - trial_high -
                if {$trial_high - $trial_low <= $skew + 0.0002 && [slew_kept $inst $before] && [slew_kept $feed $feed_before]} {
                    set best [list $inst $trial]
                    set best_gain $gain
                }
            }
            $inst swapMaster $master
            foreach leaf $leaves range $before_ranges values $before_arrivals {
                dict set ranges $leaf $range
                foreach pin [dict get $leaf_pins $leaf] value $values {
                    dict set arrival $pin $value
                }
            }
        }
    }
    if {![llength $best]} {
        break
    }

    lassign $best inst trial
    set master [$inst getMaster]
    $inst swapMaster $trial
    retime [affected_leaves $inst]
    if {![dict exists $changed $inst]} {
        dict set changed $inst [$master getName]
    }
    dict set seen "$inst [string map {sky130_fd_sc_hd__ {}} [$master getName]]" 1
    dict set seen "$inst [string map {sky130_fd_sc_hd__ {}} [$trial getName]]" 1
    puts [format "clock trim:   swap %d, %s %s to %s, %.4f ns less outside the window" $step [$inst getName] \
        [$master getName] [$trial getName] $best_gain]
}

dict for {inst old} $changed {
    if {[[$inst getMaster] getName] eq $old} {
        dict unset changed $inst
    }
}
window_report "after [dict size $changed] swaps on the present wires"

# Detours: the driver of a leaf still outside the window moves to a free place in its own or a
# nearby row, away from its pins to make the leaf later and towards them to make it earlier, where
# the leaf's wire grows or shrinks by what the shift needs. clock_trim_wire_delay is the delay of a
# micron of leaf wire behind a drive-16 cell, and a weaker driver gets proportionally more. The
# next round measures what the routed wire gave.
proc pin_box {leaf} {
    set xs {}
    set ys {}
    foreach pin [dict get $::leaf_pins $leaf] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc box_length {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
}

# free gaps of each row segment, with the segment's orientation
set gaps [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cells {}
    if {[dict exists $row_cells $y]} {
        foreach cell [dict get $row_cells $y] {
            lassign $cell left right
            if {$right > [$box xMin] && $left < [$box xMax]} {
                lappend cells $cell
            }
        }
    }
    set edge [$box xMin]
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell left right inst
        if {$left > $edge} {
            dict lappend gaps $y [list $edge $left [$row getOrient]]
        }
        set edge [expr {max($edge, $right)}]
    }
    if {[$box xMax] > $edge} {
        dict lappend gaps $y [list $edge [$box xMax] [$row getOrient]]
    }
}

# pins of the net that feeds a driver, but the driver's own
proc feed_box {driver} {
    set xs {}
    set ys {}
    foreach iterm [[[clock_input $driver] getNet] getITerms] {
        if {[$iterm getInst] eq $driver} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The place whose change of leaf wire comes nearest to the length wanted, within clock_trim_max_detour
# of the driver and clear of held wires. Its feeding net may not grow, since a longer feed delays
# every leaf beside it: a driver moved 53 um out of its feed's span behind a clkbuf_4 made its
# siblings 0.05 ns later in the first trials.
proc detour_place {driver box length} {
    global gaps dbu site_width clock_trim_max_detour clock_trim_rows
    lassign [$driver getLocation] x y
    set master [$driver getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set half [expr {$width / 2}]
    set start [box_length [expr {$x + $half}] [expr {$y + $height / 2}] $box]
    set feed [feed_box $driver]
    set feed_start [box_length [expr {$x + $half}] [expr {$y + $height / 2}] $feed]
    set site [expr {round($site_width * $dbu)}]
    set reach [expr {round($clock_trim_max_detour * $dbu)}]
    set best {}
    set best_error 1e18
    for {set row -$clock_trim_rows} {$row <= $clock_trim_rows} {incr row} {
        set row_y [expr {$y + $row * $height}]
        if {![dict exists $gaps $row_y]} {
            continue
        }
        foreach gap [dict get $gaps $row_y] {
            lassign $gap left right orient
            if {$right < $x - $reach || $left > $x + $reach} {
                continue
            }
            for {set place $left} {$place + $width <= $right} {incr place $site} {
                if {abs($place - $x) > $reach} {
                    continue
                }
                if {[box_length [expr {$place + $half}] [expr {$row_y + $height / 2}] $feed] > $feed_start + $site} {
                    continue
                }
                set change [expr {[box_length [expr {$place + $half}] [expr {$row_y + $height / 2}] $box] - $start}]
                set error [expr {abs($change - $length)}]
                if {$error < $best_error && ![under_held_wire $place $row_y [expr {$place + $width}] [expr {$row_y + $height}]]} {
                    set best [list $place $row_y $orient $change]
                    set best_error $error
                }
            }
        }
    }
    return $best
}

# A move also changes the feed of the leaf's driver and so the leaves beside it. Places for a few
# lengths around the one that the shift needs are judged as the swaps are, by the excursions of
# the leaves on that feed, each leaf taking the shift that the move makes in placement estimates.
# The extracted wires are read again afterwards.
proc estimated_range {leaf} {
    set low 1e9
    set high -1e9
    foreach pin [dict get $::leaf_pins $leaf] {
        set value [get_property $pin arrival_max_rise]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
    }
    return [list $low $high]
}
set measured_slews [dict create]
dict for {leaf pins} $leaf_pins {
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    dict set measured_slews $leaf $slew
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set outside {}
dict for {leaf range} $ranges {
    if {[excursion $range] >= $clock_trim_detour_min} {
        lappend outside [list $leaf [excursion $range]]
    }
}
set outside [lsort -real -decreasing -index 1 $outside]

# Registers moved between leaves of one clock: a register of a late leaf goes to an early leaf
# nearby that carries the same clock, so the first gets lighter and the second heavier, and only
# the two leaf nets are routed again. Leaves carry the same clock when no gate lies above them or
# when the gates above them are copies with the same enable and test enable.
proc leaf_clock {leaf} {
    set enables {}
    for {set node [driver_of $leaf]} {$node ne $::clock_mux} {set node [dict get $::parent $node]} {
        if {[[$node getMaster] findMTerm GCLK] ne "NULL"} {
            lappend enables [[[$node findITerm GATE] getNet] getName] [[[$node findITerm SCE] getNet] getName]
        }
    }
    return [expr {[llength $enables] ? $enables : "free"}]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clocks [dict create]
dict for {leaf pins} $leaf_pins {
    dict lappend clocks [leaf_clock $leaf] $leaf
}
set leaf_clock_of [dict create]
dict for {clock leaves} $clocks {
    foreach leaf $leaves {
        dict set leaf_clock_of $leaf $clock
    }
}

proc leaf_slew {leaf} {
    set slew 0.0
    foreach pin [dict get $::leaf_pins $leaf] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

# Registers of a leaf that may go to another, the nearest to its driver first. Where
# clock_trim_register_from_pins is set, only those within reach of that driver, and none from a
# leaf that would be left with none.
proc trade_pins {source target} {
    lassign [inst_xy [driver_of $target]] target_x target_y
    set pins {}
    foreach pin [dict get $::leaf_pins $source] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $::tried "pin [$inst getName] [$target getName]"]} {
            continue
        }
        lassign [inst_xy $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$::clock_trim_register_from_pins && $distance > $::reach} {
            continue
        }
        lappend pins [list $pin $distance]
    }
    if {$::clock_trim_register_from_pins && [llength [dict get $::leaf_pins $source]] < 2} {
        return {}
    }
    return [lsort -integer -index 1 $pins]
}

set rewired [dict create]
set rewired_pins [dict create]
set pin_shift [dict create]
set reach [expr {round($clock_trim_register_reach * $dbu)}]
foreach entry $outside {
    if {[dict size $changed] + [dict size $rewired_pins] >= $batch} {
        break
    }
    lassign $entry leaf value
    if {![dict exists $leaf_clock_of $leaf] || [dict exists $rewired $leaf]} {
        continue
    }
    set early [expr {[lindex [dict get $ranges $leaf] 0] < $window_low}]
    lassign [inst_xy [driver_of $leaf]] leaf_x leaf_y
    set best {}
    set best_gain 0.0005
    # The leaves to trade with: those whose drivers lie within reach of this leaf's driver, or,
    # where clock_trim_register_from_pins is set, the clock_trim_register_leaves nearest of those
    # with a register within reach of the driver of the leaf that would take it.
    set trades {}
    foreach other [dict get $clocks [dict get $leaf_clock_of $leaf]] {
        if {$other eq $leaf || [dict exists $rewired $other]} {
            continue
        }
        lassign [inst_xy [driver_of $other]] other_x other_y
        if {!$clock_trim_register_from_pins && abs($other_x - $leaf_x) + abs($other_y - $leaf_y) > $reach} {
            continue
        }
        # registers go from the later leaf to the earlier, the nearest to the earlier's driver first
        lassign [expr {$early ? [list $other $leaf] : [list $leaf $other]}] source target
        if {$clock_trim_register_from_pins} {
            set pins [trade_pins $source $target]
            if {[llength $pins]} {
                lappend trades [list $source $target [lindex $pins 0 1]]
            }
        } else {
            lappend trades [list $source $target 0]
        }
    }
    if {$clock_trim_register_from_pins} {
        set trades [lrange [lsort -integer -index 2 $trades] 0 [expr {$clock_trim_register_leaves - 1}]]
    }
    foreach trade $trades {
        lassign $trade source target
        set pins [trade_pins $source $target]
        if {!$clock_trim_register_from_pins && [llength $pins] < 2} {
            continue
        }
        foreach candidate [lrange $pins 0 [expr {$clock_trim_register_tries - 1}]] {
        set pin [lindex $candidate 0]
        set iterm [sta::sta_to_db_pin $pin]
        set before [dict create]
        foreach net [list $source $target] {
            dict set before $net [list [estimated_range $net] [leaf_slew $net]]
        }
        set before_cost [leaves_cost [list $source $target]]
        $iterm disconnect
        $iterm connect $target
        dict set leaf_pins $source [lsearch -all -inline -not -exact [dict get $leaf_pins $source] $pin]
        dict lappend leaf_pins $target $pin
        estimate_parasitics -placement
        set cost 0.0
        set worse 0
        set shifts [dict create]
        foreach net [list $source $target] {
            lassign [dict get $before $net] estimate slew
            set shift [expr {[lindex [estimated_range $net] 0] - [lindex $estimate 0]}]
            dict set shifts $net $shift
            lassign [dict get $ranges $net] low high
            set range [list [expr {$low + $shift}] [expr {$high + $shift}]]
            set cost [expr {$cost + [excursion $range]}]
            set new_slew [expr {[dict get $measured_slews $net] + [leaf_slew $net] - $slew}]
            if {[excursion $range] > [excursion [dict get $ranges $net]] + 0.001
                    || $new_slew > max($clock_trim_max_slew, [dict get $measured_slews $net])} {
                set worse 1
            }
        }
        $iterm disconnect
        $iterm connect $source
        dict set leaf_pins $target [lsearch -all -inline -not -exact [dict get $leaf_pins $target] $pin]
        dict lappend leaf_pins $source $pin
        if {!$worse && $before_cost - $cost > $best_gain} {
            set best_gain [expr {$before_cost - $cost}]
            set best [list $iterm $pin $source $target $shifts]
        }
        }
    }
    estimate_parasitics -placement
    if {![llength $best]} {
        continue
    }
    lassign $best iterm pin source target shifts
    $iterm disconnect
    $iterm connect $target
    dict set leaf_pins $source [lsearch -all -inline -not -exact [dict get $leaf_pins $source] $pin]
    dict lappend leaf_pins $target $pin
    dict set pin_leaf $pin $target
    dict set rewired $source 1
    dict set rewired $target 1
    dict set rewired_pins $iterm $target
    dict for {net shift} $shifts {
        dict set pin_shift $net $shift
    }
    puts [format "clock trim:   register %s from %s to %s, %.4f ns less outside the window" \
        [[$iterm getInst] getName] [$source getName] [$target getName] $best_gain]
}
estimate_parasitics -placement

set detour_shift [dict create]
foreach entry $outside {
    lassign $entry leaf value
    set range [dict get $ranges $leaf]
    if {[dict size $changed] + [dict size $rewired_pins] + [dict size $moved] >= $batch} {
        break
    }
    lassign $range leaf_low leaf_high
    set driver [driver_of $leaf]
    set reason {}
    if {[dict exists $rewired $leaf]} {
        set reason "it took a register move"
    } elseif {[dict exists $changed $driver]} {
        set reason "its driver was swapped"
    } elseif {[dict exists $tried "move [$driver getName]"]} {
        set reason "its detour was tried and refused"
    } elseif {![dict exists $trimmable $driver]} {
        set reason "its driver's nets are held"
    } elseif {[llength [dict get $node_pins $driver]] != [llength [dict get $leaf_pins $leaf]]} {
        set reason "its driver drives more than the leaf"
    } elseif {$leaf_low < $window_low && [load_slew $driver] > $clock_trim_max_slew - $clock_trim_detour_slew} {
        set reason "its slew leaves no room"
    }
    if {$reason ne ""} {
        puts [format "clock trim:   %s stays %.4f ns outside: %s" [$leaf getName] $value $reason]
        continue
    }
    if {$leaf_low < $window_low} {
        set shift [expr {min($window_low - $leaf_low + $clock_trim_inset, $window_low + $clock_trim_skew - $leaf_high)}]
    } else {
        set shift [expr {-min($leaf_high - $window_low - $clock_trim_skew + $clock_trim_inset, $leaf_high - $window_low)}]
    }
    regexp {_(\d+)$} [[$driver getMaster] getName] -> drive
    set rate [expr {$clock_trim_wire_delay * 16.0 / $drive / $dbu}]
    lassign [$driver getLocation] x y
    set orient_before [$driver getOrient]
    set leaves [affected_leaves $driver]
    set before [dict create]
    foreach other $leaves {
        dict set before $other [estimated_range $other]
    }
    set before_cost [leaves_cost $leaves]
    set place {}
    set best_gain 0.0005
    set places [dict create]
    foreach scale $clock_trim_detour_scales {
        set found [detour_place $driver [pin_box $leaf] [expr {$scale * $shift / $rate}]]
        if {![llength $found] || [dict exists $places [lrange $found 0 1]]} {
            continue
        }
        dict set places [lrange $found 0 1] 1
        lassign $found new_x new_y orient change
        $driver setOrient $orient
        $driver setLocation $new_x $new_y
        estimate_parasitics -placement
        set cost 0.0
        set worse 0
        foreach other $leaves {
            lassign [dict get $ranges $other] other_low other_high
            lassign [dict get $before $other] estimate_low estimate_high
            lassign [estimated_range $other] trial_low trial_high
            set range [list [expr {$other_low + $trial_low - $estimate_low}] [expr {$other_high + $trial_high - $estimate_high}]]
            set cost [expr {$cost + [excursion $range]}]
            if {[excursion $range] > [excursion [dict get $ranges $other]] + 0.001} {
                set worse 1
            }
        }
        set estimate [expr {[lindex [estimated_range $leaf] 0] - [lindex [dict get $before $leaf] 0]}]
        $driver setOrient $orient_before
        $driver setLocation $x $y
        if {!$worse && $before_cost - $cost > $best_gain} {
            set best_gain [expr {$before_cost - $cost}]
            set place [list $new_x $new_y $orient $change $estimate]
        }
    }
    estimate_parasitics -placement
    if {![llength $place]} {
        puts [format "clock trim:   %s stays %.4f ns outside: no free place gives its wire" [$leaf getName] $value]
        continue
    }
    lassign $place new_x new_y orient change estimate
    set width [[$driver getMaster] getWidth]
    set row_gaps {}
    foreach gap [dict get $gaps $new_y] {
        lassign $gap left right gap_orient
        if {$new_x >= $left && $new_x + $width <= $right} {
            lappend row_gaps [list $left $new_x $gap_orient] [list [expr {$new_x + $width}] $right $gap_orient]
        } else {
            lappend row_gaps $gap
        }
    }
    dict set gaps $new_y $row_gaps
    dict set moved $driver [list $x $y $new_x $new_y [$driver getPlacementStatus] [$driver getOrient]]
    dict set detour_shift $leaf $estimate
    $driver setOrient $orient
    $driver setLocation $new_x $new_y
    puts [format "clock trim:   detour of %s, %+.4f ns outside, shift %+.4f ns, wire %+.1f um, driver %s moved by %.1f um" \
        [$leaf getName] [expr {$leaf_low < $window_low ? $leaf_low - $window_low : $leaf_high - $window_low - $clock_trim_skew}] \
        $estimate [expr {$change / double($dbu)}] [$driver getName] \
        [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]]
}

read_spef $round_dir/spef/slow.spef

# The arrivals that the round aims at, for the next round to compare with what it measures
dict for {leaf shift} [dict merge $pin_shift $detour_shift] {
    foreach pin [dict get $leaf_pins $leaf] {
        dict set arrival $pin [expr {[dict get $arrival $pin] + $shift}]
    }
}
write_arrivals $round_dir/reports/planned.txt

puts [format "clock trim: round %s, %d cells swapped, %d registers moved, %d leaf drivers moved" $round \
    [dict size $changed] [dict size $rewired_pins] [dict size $moved]]
if {![dict size $changed] && ![dict size $moved] && ![dict size $rewired_pins]} {
    stop "no trim is left"
}

# Only the swapped and moved cells are legalized. A swapped cell that would move further than
# clock_balance_max_move keeps its master, and a moved driver that lands further than that from
# its aim goes back, since the wires that judged them would no longer hold. Either is undone too
# where it lands under a held clock net.
set origin [dict create]
dict for {inst old} $changed {
    dict set origin $inst [list [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set max_move [expr {round($clock_balance_max_move * $dbu)}]
for {set pass 1} {1} {incr pass} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed $inst] || [dict exists $moved $inst]} {
            $inst setPlacementStatus PLACED
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set reverted 0
    dict for {inst old} $changed {
        lassign [dict get $origin $inst] location status orient
        lassign [$inst getLocation] x y
        if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) > $max_move} {
            $inst swapMaster [$db findMaster $old]
            $inst setOrient $orient
            $inst setLocation {*}$location
            dict unset changed $inst
            incr reverted
        }
    }
    dict for {inst entry} $moved {
        lassign $entry old_x old_y new_x new_y status orient
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        if {abs($x - $new_x) + abs($y - $new_y) > $max_move
                || [under_held_wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            $inst setOrient $orient
            $inst setLocation $old_x $old_y
            dict unset moved $inst
            incr reverted
        }
    }
    puts "clock trim: legalizing pass $pass, $reverted trims would move too far and are undone"
    if {!$reverted} {
        break
    }
}
dict for {inst entry} $origin {
    $inst setPlacementStatus [lindex $entry 1]
}
dict for {inst entry} $moved {
    $inst setPlacementStatus [lindex $entry 4]
}
set file [open $round_dir/reports/trims.txt w]
dict for {inst old} $changed {
    puts $file "swap [$inst getName] [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]"
}
dict for {inst entry} $moved {
    puts $file "move [$inst getName]"
}
dict for {iterm net} $rewired_pins {
    puts $file "pin [[$iterm getInst] getName] [$net getName]"
}
close $file
set file [open $round_dir/reports/changes.txt w]
dict for {inst old} $changed {
    puts $file "swap [$inst getName] $old [[$inst getMaster] getName]"
}
dict for {inst entry} $moved {
    lassign $entry old_x old_y
    lassign [$inst getLocation] x y
    puts $file [format "move %s %.2f %.2f to %.2f %.2f" [$inst getName] [expr {$old_x / double($dbu)}] \
        [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {iterm net} $rewired_pins {
    puts $file "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$net getName]"
}
close $file
if {![dict size $changed] && ![dict size $moved] && ![dict size $rewired_pins]} {
    stop "every trim would move its cell too far"
}
if {[catch {check_placement -verbose} message]} {
    puts "clock trim: the placement check failed ($message), the round's trims are refused"
    refuse [split [string trim [exec cat $round_dir/reports/trims.txt]] \n]
}

# The trimmed cells' input and output nets and the leaves that traded registers are routed again,
# every other net held. A net whose
# wires on the lower layers cross a trimmed cell may shut in its new pins, and is routed again too.
set trimmed [concat [dict keys $changed] [dict keys $moved]]
set touched [dict keys $rewired]
foreach inst $trimmed {
    foreach net [list [[clock_input $inst] getNet] [[output_iterm $inst] getNet]] {
        if {[lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
set bin [expr {round(20.0 * $dbu)}]
set margin [expr {round(0.5 * $dbu)}]
set boxes [dict create]
foreach inst $trimmed {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set x [expr {[lindex $area 0] / $bin}]} {$x <= [lindex $area 2] / $bin} {incr x} {
        for {set y [expr {[lindex $area 1] / $bin}]} {$y <= [lindex $area 3] / $bin} {incr y} {
            dict lappend boxes "$x $y" $area
        }
    }
}
set crossing 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact $touched $net] >= 0 || [dict exists $held_nets $net]} {
        continue
    }
    $shapes begin $wire
    set found 0
    while {!$found && [$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $clock_balance_pin_layers} {
            continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set x [expr {$x0 / $bin}]} {!$found && $x <= $x1 / $bin} {incr x} {
            for {set y [expr {$y0 / $bin}]} {!$found && $y <= $y1 / $bin} {incr y} {
                if {![dict exists $boxes "$x $y"]} {
                    continue
                }
                foreach area [dict get $boxes "$x $y"] {
                    lassign $area ax0 ay0 ax1 ay1
                    if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
                        set found 1
                        break
                    }
                }
            }
        }
    }
    if {$found} {
        lappend touched $net
        incr crossing
    }
}
puts "clock trim: $crossing nets cross the trimmed cells and are routed again"
# A trimmed pin that the held wires shut in stops the router, and the round's trims then count as
# failed.
if {[catch {held_route $touched $round_dir $clock_balance_route_rounds 3.0 $clock_balance_route_args} touched]} {
    puts "clock trim: the router stopped ($touched), the round's trims are refused"
    refuse [split [string trim [exec cat $round_dir/reports/trims.txt]] \n]
}

# A round may not add diodes, so a net that its routing leaves over an antenna rule ends the
# trim, and the layout that this round was given stays the last one measured.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    stop "the routing left $antenna_nets nets over an antenna rule"
}
set file [open $round_dir/reports/summary.txt w]
puts $file "[dict size $changed] [dict size $moved] [llength $touched]"
close $file
