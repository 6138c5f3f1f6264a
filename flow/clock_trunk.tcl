# Clock trunk from the clock mux along the centre channel, its taps, and the leaf trees below them

set db [ord::get_db]
set dbu [$block getDefUnits]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc port_loads {port} {
    set insts {}
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        lappend insts [$iterm getInst]
    }
    return $insts
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [microns $x] [microns $y]]
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [pin_xy $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# clock mux: the one cell that both clock ports drive
set clock_mux {}
set scan_clock_loads [port_loads scan_clk]
foreach inst [port_loads clk] {
    if {$inst in $scan_clock_loads} {
        set clock_mux $inst
    }
}
if {$clock_mux eq ""} {
    error "clock trunk: no cell takes both clk and scan_clk"
}
set root_net [output_net $clock_mux]
lassign [$clock_mux getLocation] mux_x mux_y
set mux_x [microns $mux_x]

# The sinks of the mux are registers, clock gates and the macros' clock pins. A memory talks to
# the registers of its bank, whose names share its first level of hierarchy (u_bank_r0_c1).
set sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
    }
}
# A memory's clock gate clocks nothing but one clock pin of its macro, and belongs to that macro's
# bank like the pin itself.
proc memory_gate {inst} {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    return [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]}]
}
proc bank_of {inst} {
    if {[regexp {^([^.]+)\.} [$inst getName] -> bank] && [dict exists $::bank_sinks $bank]} {
        return $bank
    }
    return ""
}
set bank_sinks [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {([[$inst getMaster] isBlock] || [memory_gate $inst]) && [regexp {^([^.]+)\.} [$inst getName] -> bank]} {
        dict set bank_sinks $bank {}
    }
}
foreach iterm $sinks {
    set bank [bank_of [$iterm getInst]]
    if {$bank ne ""} {
        dict lappend bank_sinks $bank $iterm
    }
}

# The trunk runs along the middle of the core, which is the middle of the centre channel.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set trunk_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
set core_width [expr {$core_x1 - $core_x0}]

# A trunk cell goes down at its point and is legalized with the rest afterwards.
set trunk_cells {}
set trunk_nets {}
proc trunk_cell {master name x y input_net} {
    global block db trunk_cells trunk_nets
    set cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [to_dbu [expr {$x - [microns [$cell getWidth]] / 2.0}]] [to_dbu $y]
    $inst setPlacementStatus PLACED
    foreach mterm [$cell getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $input_net
        } else {
            set net [odb::dbNet_create $block ${name}_out]
            $net setSigType CLOCK
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
    lappend trunk_cells $inst
    lappend trunk_nets $net
    return $net
}

# A run of wire from one trunk cell to the next, with repeaters where one cell would drive more
# than clock_trunk_reach of wire. A cell at a branch point drives both arms.
set inverters 0
proc trunk_run {net from_x to_x arms name} {
    global clock_trunk_reach clock_trunk_inverter inverters trunk_y
    set length [expr {abs($to_x - $from_x)}]
    set segments [expr {max(1, int(ceil($arms * $length / $clock_trunk_reach)))}]
    for {set segment 1} {$segment < $segments} {incr segment} {
        set x [expr {$from_x + ($to_x - $from_x) * $segment / double($segments)}]
        set net [trunk_cell $clock_trunk_inverter ${name}_$segment $x $trunk_y $net]
        incr inverters
    }
    return $net
}

# root, beside the clock mux
set net [trunk_cell $clock_trunk_root clock_trunk_root [expr {$mux_x + 10.0}] $trunk_y $root_net]

# feed to the centre of the core
set centre_x [expr {$core_x0 + $core_width / 2.0}]
set net [trunk_run $net $mux_x $centre_x 1 clock_trunk_feed]
set net [trunk_cell $clock_trunk_inverter clock_trunk_node_0 $centre_x $trunk_y $net]
incr inverters

# Branch points halve the core's width at each level, so every tap is reached over the same
# cells and the same length of wire. The taps stand at the centres of the last halves.
set level_nets [list [list $centre_x $net]]
set path_inverters $inverters
for {set level 1} {$level <= $clock_tap_levels} {incr level} {
    set arm [expr {$core_width / double(2 ** ($level + 1))}]
    set next {}
    set index 0
    foreach node $level_nets {
        lassign $node x parent
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $arm}]
            set inverters 0
            set net [trunk_run $parent $x $child_x 2 clock_trunk_arm_${level}_$index]
            if {$level < $clock_tap_levels} {
                set net [trunk_cell $clock_trunk_inverter clock_trunk_node_${level}_$index $child_x $trunk_y $net]
                incr inverters
            }
            lappend next [list $child_x $net]
            incr index
        }
    }
    incr path_inverters $inverters
    set level_nets $next
}

# Each slice tap drives one slice of the core. An odd count of inverters ahead of it makes the
# taps inverters too.
set tap_master [expr {$path_inverters % 2 ? $clock_trunk_inverter : $clock_trunk_root}]
set taps {}
set index 0
foreach node $level_nets {
    lassign $node x net
    set tap_net [trunk_cell $tap_master clock_tap_$index $x $trunk_y $net]
    lappend taps [list $x $net $tap_net]
    incr index
}
proc nearest_tap {x} {
    global taps
    set best 0
    set best_distance 1e30
    set index 0
    foreach tap $taps {
        set distance [expr {abs([lindex $tap 0] - $x)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Each bank has a tap of its own in the middle of its registers, which also clocks both ports of
# its memory. It hangs on the branch of the nearest slice tap.
set bank_taps [dict create]
dict for {bank iterms} $bank_sinks {
    set registers [lmap iterm $iterms {expr {[[[$iterm getInst] getMaster] isBlock] || [memory_gate [$iterm getInst]] ? [continue] : $iterm}}]
    lassign [centre_of $registers] x y
    set branch [lindex $taps [nearest_tap $x] 1]
    dict set bank_taps $bank [trunk_cell $tap_master clock_tap_$bank $x $y $branch]
}
puts "clock trunk: [llength $trunk_cells] cells, $path_inverters inverters ahead of [llength $taps] slice taps and [dict size $bank_taps] bank taps"

# Legalize the trunk where it was put, then hold it there and as it is.
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
global_connect

# Sinks beyond the centre channel, in the channels round the macros and along the core's edges,
# go to the nearest bank tap, whose tree is small and early enough to reach them. Every other sink
# goes to the slice tap nearest to it along the trunk.
set channel_y0 [microns [$core yMin]]
set channel_y1 [microns [$core yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[microns [$box yMax]] < $trunk_y} {
            set channel_y0 [expr {max($channel_y0, [microns [$box yMax]])}]
        } else {
            set channel_y1 [expr {min($channel_y1, [microns [$box yMin]])}]
        }
    }
}
proc nearest_bank_tap {x y} {
    global bank_taps
    set best {}
    set best_distance 1e30
    dict for {bank net} $bank_taps {
        lassign [pin_xy [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set tap_nets [concat [lmap tap $taps {lindex $tap 2}] [dict values $bank_taps]]
set gates {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set bank [bank_of $inst]
    lassign [pin_xy $iterm] x y
    if {$bank ne ""} {
        set net [dict get $bank_taps $bank]
    } elseif {$y < $channel_y0 || $y > $channel_y1} {
        set net [nearest_bank_tap $x $y]
    } else {
        set net [lindex $taps [nearest_tap $x] 2]
    }
    $iterm disconnect
    $iterm connect $net
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
    }
}
set loads [lmap net $tap_nets {expr {[llength [$net getITerms]] - 1}}]
puts "clock trunk: sinks on the taps [join $loads { }], [llength $gates] clock gates"

# A clock gate whose registers spread over several slices, or that clocks more than
# clock_gate_copy_max of them, gets copies with the same enables: one for each further slice and
# each part of a slice, split in halves across the longer side, and each beside its registers. A
# gated branch then needs no deeper tree than the rest of its tap. Where clock_gate_copy_span is
# set, a part whose registers spread further than that is split too, while both halves keep
# clock_gate_copy_min registers.
proc split_loads {loads} {
    global clock_gate_copy_max clock_gate_copy_span clock_gate_copy_min
    set xs [lmap iterm $loads {lindex [pin_xy $iterm] 0}]
    set ys [lmap iterm $loads {lindex [pin_xy $iterm] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set spread [expr {$clock_gate_copy_span ne "" && max($width, $height) > $clock_gate_copy_span
        && [llength $loads] >= 2 * $clock_gate_copy_min}]
    if {[llength $loads] <= $clock_gate_copy_max && !$spread} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [pin_xy $iterm] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
    set second [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
    return [concat [split_loads $first] [split_loads $second]]
}

proc place_at {inst xy} {
    lassign $xy x y
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
}

set gated_nets {}
set copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    lappend gated_nets $gated_net

    # A memory's gate stands beside the macro's clock pin, and legalizing takes it out of the halo.
    if {[memory_gate $gate]} {
        place_at $gate [pin_xy [lindex [lmap iterm [$gated_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0]]
        continue
    }
    lassign [pin_xy [$gate findITerm CLK]] gate_x gate_y
    set home [nearest_tap $gate_x]
    set groups [dict create]
    # A gate of a bank keeps all its parts on the bank's own tap, whose tree the bank's other
    # registers and its memory's gates share, so no part of a bank hangs on a slice tap.
    set bank [bank_of $gate]
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend groups [expr {$bank ne "" ? $home : [nearest_tap [lindex [pin_xy $iterm] 0]]}] $iterm
        }
    }
    set parts {}
    dict for {tap loads} $groups {
        foreach part [split_loads $loads] {
            lappend parts [list $tap $part]
        }
    }

    # The gate keeps the part of its own slice nearest to it, and moves to the middle of it.
    set kept -1
    set best 1e30
    set index 0
    foreach part $parts {
        lassign $part tap loads
        lassign [centre_of $loads] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$tap == $home && $distance < $best} {
            set kept $index
            set best $distance
        }
        incr index
    }

    set index 0
    foreach part $parts {
        lassign $part tap loads
        if {$index == $kept} {
            place_at $gate [centre_of $loads]
        } elseif {[llength $loads] >= $clock_gate_copy_min} {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
            place_at $copy [centre_of $loads]
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm CLK] connect [expr {$bank ne "" ? [[$gate findITerm CLK] getNet] : [lindex $taps $tap 2]}]
            set net [odb::dbNet_create $block [$gate getName]_copy${index}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            lappend gated_nets $net
            incr copies
        }
        incr index
    }
}
puts "clock trunk: $copies copies of clock gates"
detailed_placement
global_connect

# Trunk wires keep to met3 and met4 at twice the usual spacing.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    if {$net ni $tap_nets} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
set_net_routing -layers $clock_layers [lmap net $trunk_nets {get_nets [$net getName]}]

# Leaf trees grow from every clock gate first, and then from every tap, so that the taps' trees
# allow for the time behind the gates.
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# The branches are evened out last. Their arrivals are measured on trial global routes, which
# come within about 0.05 ns of the extracted wires where placement estimates miss by up to 0.3 ns,
# and each change in between is judged by the shift that it makes in placement estimates of its
# short wires. Only clk passes the mux while the arrivals are measured.
set_case_analysis 0 [get_ports scan_en]

# Clock pins below a net, up to the clock gates, which are listed in clock_gates_below
proc clock_sinks {net} {
    global clock_gates_below
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            lappend clock_gates_below $inst
        } elseif {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } else {
            set pins [concat $pins [clock_sinks [output_net $inst]]]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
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
}

# A delay cell between a branch's feed and the clock input of its cell
set pad_count 0
proc add_pad {inst master} {
    global block db pad_count
    set input [clock_input $inst]
    set feed [$input getNet]
    set pad [odb::dbInst_create $block [$db findMaster $master] clock_pad_$pad_count]
    set net [odb::dbNet_create $block clock_pad_${pad_count}_out]
    incr pad_count
    $net setSigType CLOCK
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    [clock_input $pad] connect $feed
    [lindex [lmap iterm [$pad getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    $input disconnect
    $input connect $net
    return $pad
}

proc remove_pad {inst pad} {
    set feed [[clock_input $pad] getNet]
    set net [[clock_input $inst] getNet]
    [clock_input $inst] disconnect
    [clock_input $inst] connect $feed
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
}

# worst slew at the loads of a cell's output
proc load_slew {inst} {
    set slew 0.0
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return $slew
}

# Where the settings bound the slew of a resized branch cell, a smaller size that takes its loads
# over that bound is not taken.
proc size_allowed {key change} {
    if {$::clock_size_max_slew eq "" || [lindex $change 0] ne "size"} {
        return 1
    }
    return [expr {[load_slew [branch_cell $key]] <= $::clock_size_max_slew}]
}

# Delay for a branch: the cell size and chain of delay cells whose shift of the branch's mean
# arrival comes nearest to the delay needed.
proc add_delay {inst pins needed sizes} {
    global db clock_pad_cells clock_pad_tolerance
    set start [mean_arrival $pins]
    set best_error [expr {abs($needed)}]
    set best_master [[$inst getMaster] getName]
    set best_chain {}
    foreach master $sizes {
        $inst swapMaster [$db findMaster $master]
        if {$master ne [lindex $sizes 0] && [load_slew $inst] > $::clock_branch_max_slew} {
            continue
        }
        set chain {}
        set cells {}
        while {1} {
            set base [mean_arrival $pins]
            set fit {}
            set fit_shift 0.0
            foreach cell $clock_pad_cells {
                set pad [add_pad $inst $cell]
                set shift [expr {[mean_arrival $pins] - $start}]
                remove_pad $inst $pad
                if {$shift <= $needed + $clock_pad_tolerance && $shift > $fit_shift} {
                    set fit $cell
                    set fit_shift $shift
                }
            }
            if {$fit eq ""} {
                break
            }
            lappend chain [add_pad $inst $fit]
            lappend cells $fit
        }
        set error [expr {abs($needed - ([mean_arrival $pins] - $start))}]
        if {$error < $best_error} {
            set best_error $error
            set best_master $master
            set best_chain $cells
        }
        foreach pad [lreverse $chain] {
            remove_pad $inst $pad
        }
    }
    $inst swapMaster [$db findMaster $best_master]
    set pads {}
    foreach cell $best_chain {
        lappend pads [add_pad $inst $cell]
    }
    return [list $best_master $pads [expr {[mean_arrival $pins] - $start - $needed}]]
}

proc strip_pads {inst} {
    while {[string match clock_pad_* [[driver_of [[clock_input $inst] getNet]] getName]]} {
        remove_pad $inst [driver_of [[clock_input $inst] getNet]]
    }
}

# branches: the taps, and the gates below each
set tap_pins [dict create]
set tap_gates [dict create]
set gate_pins [dict create]
foreach net $tap_nets {
    set clock_gates_below {}
    dict set tap_pins $net [clock_sinks $net]
    dict set tap_gates $net $clock_gates_below
    foreach gate $clock_gates_below {
        set clock_gates_below {}
        dict set gate_pins $gate [clock_sinks [[$gate findITerm GCLK] getNet]]
    }
}
set branch_pins [dict merge $tap_pins $gate_pins]

# A gate whose copies took all of its registers clocks nothing and is no branch.
dict for {key pins} $branch_pins {
    if {![llength $pins]} {
        dict unset branch_pins $key
        dict for {net gates} $tap_gates {
            dict set tap_gates $net [lsearch -all -inline -not -exact $gates $key]
        }
        puts "clock trunk: [$key getName] clocks no register and is left out of the balance"
    }
}

# Where the macros' clock pins stay outside the balanced set, so do the gates that clock only them.
if {!$clock_balance_macros} {
    dict for {net gates} $tap_gates {
        foreach gate $gates {
            if {[memory_gate $gate]} {
                dict unset branch_pins $gate
                dict set tap_gates $net [lsearch -all -inline -not -exact [dict get $tap_gates $net] $gate]
            }
        }
    }
}

# Mean arrivals on trial global routes, the skew over all the clock pins there with the branches
# of its earliest and latest pins, and the placement estimates that later shifts count from
proc measure_branches {} {
    global global_route_adjustment branch_pins routed_means estimated_means
    detailed_placement
    begin_trial
    dict for {layer adjustment} $global_route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    if {$::clock_balance_detailed} {
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4
        extract_parasitics -ext_model_file [dict get $::corner_rcx slow]
        file mkdir $::build_dir/spef
        write_spef $::build_dir/spef/clock_trial.spef
        read_spef -corner slow $::build_dir/spef/clock_trial.spef
    } else {
        estimate_parasitics -global_routing
    }
    set routed_means [dict create]
    set low 1e30
    set high -1e30
    set ::routed_lows [dict create]
    dict for {key pins} $branch_pins {
        dict set routed_means $key [mean_arrival $pins]
        dict set ::routed_lows $key 1e30
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival < [dict get $::routed_lows $key]} {
                dict set ::routed_lows $key $arrival
            }
            if {$arrival < $low} {
                set low $arrival
                set ::earliest_branch $key
                set ::earliest_pin $pin
            }
            if {$arrival > $high} {
                set high $arrival
                set ::latest_branch $key
                set ::latest_pin $pin
            }
        }
    }
    set ::routed_skew [expr {$high - $low}]
    set ::routed_low $low
    set ::routed_high $high
    end_trial -undo
    estimate_parasitics -placement
    set estimated_means [dict create]
    dict for {key pins} $branch_pins {
        dict set estimated_means $key [mean_arrival $pins]
    }
}

proc routed_mean {key} {
    global routed_means estimated_means branch_pins
    return [expr {[dict get $routed_means $key] + [mean_arrival [dict get $branch_pins $key]] \
        - [dict get $estimated_means $key]}]
}

# Delay to bring a branch to its reference: a late branch first loses its delay cells and its cell
# size, then an early one gets the chain that lands nearest.
proc balance_branch {inst key reference sizes} {
    global clock_pad_tolerance db
    set pins [dict get $::branch_pins $key]
    if {[routed_mean $key] > $reference + $clock_pad_tolerance} {
        strip_pads $inst
        $inst swapMaster [$db findMaster [lindex $sizes 0]]
    }
    set needed [expr {$reference - [routed_mean $key]}]
    if {$needed > $clock_pad_tolerance} {
        add_delay $inst $pins $needed $sizes
    }
}

measure_branches
set reference_tap {}
foreach net $tap_nets {
    if {$reference_tap eq "" || [dict get $routed_means $net] > [dict get $routed_means $reference_tap]} {
        set reference_tap $net
    }
}

# one round: each gate against its tap, then each tap against the latest
proc balance_round {} {
    global tap_gates tap_nets reference_tap clock_gate_sizes clock_tap_sizes
    dict for {net gates} $tap_gates {
        set reference [routed_mean $net]
        foreach gate $gates {
            set master [[$gate getMaster] getName]
            balance_branch $gate $gate $reference [lmap size $clock_gate_sizes {regsub {_\d+$} $master _$size}]
        }
    }
    set reference [routed_mean $reference_tap]
    foreach net $tap_nets {
        if {$net ne $reference_tap} {
            balance_branch [driver_of $net] $net $reference $clock_tap_sizes
        }
    }
}

# The first round brings every branch near the latest tap. Then the leaf buffers and branches that
# hold the earliest and the latest clock pin are corrected in turn, one change at a time: a smaller
# or larger cell, or one delay cell more or fewer. A change is kept only if the skew over all clock pins on the trial
# routes falls, or stays while another pin takes the end. A late gate can also move one level up
# its tap's tree.
balance_round
measure_branches
puts [format "clock trunk: first round, skew %.3f ns on trial routes" $routed_skew]

proc branch_cell {key} {
    if {[dict exists $::gate_pins $key]} {
        return $key
    }
    return [driver_of $key]
}

proc branch_sizes {key} {
    if {[dict exists $::gate_pins $key]} {
        set master [[$key getMaster] getName]
        return [lmap size $::clock_gate_sizes {regsub {_\d+$} $master _$size}]
    }
    if {$key in $::tap_nets} {
        return $::clock_tap_sizes
    }
    set master [[driver_of $key] getMaster]
    set sizes {}
    foreach size $::clock_leaf_sizes {
        set name [regsub {_\d+$} [$master getName] _$size]
        if {[$::db findMaster $name] ne "NULL"} {
            lappend sizes $name
        }
    }
    return $sizes
}

# The leaf net of a clock pin, where a buffer of the tree drives it, and then its branch
proc pin_branches {pin branch} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [driver_of $net]
    set keys {}
    if {$driver ni $::trunk_cells && [regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]]} {
        lappend keys $net
    }
    return [concat $keys [list $branch]]
}

# Changes that make a branch later (1) or earlier (-1)
proc branch_changes {key direction} {
    global clock_pad_cells
    set inst [branch_cell $key]
    set sizes [branch_sizes $key]
    set index [lsearch $sizes [[$inst getMaster] getName]]
    set changes {}
    if {$direction > 0} {
        if {$index >= 0 && $index + 1 < [llength $sizes]} {
            lappend changes [list size [lindex $sizes [expr {$index + 1}]]]
        }
        foreach cell [lreverse $clock_pad_cells] {
            lappend changes [list add $cell]
        }
    } else {
        if {[string match clock_pad_* [[driver_of [[clock_input $inst] getNet]] getName]]} {
            lappend changes [list remove {}]
        }
        if {$index > 0} {
            lappend changes [list size [lindex $sizes [expr {$index - 1}]]]
        }
        set driver [driver_of [[clock_input $inst] getNet]]
        if {[dict exists $::gate_pins $key] && $driver ni $::trunk_cells} {
            lappend changes [list move {}]
        }
    }
    return $changes
}

proc apply_change {key change} {
    global db
    set inst [branch_cell $key]
    lassign $change kind cell
    switch $kind {
        size {
            $inst swapMaster [$db findMaster $cell]
        }
        add {
            add_pad $inst $cell
        }
        remove {
            remove_pad $inst [driver_of [[clock_input $inst] getNet]]
        }
        move {
            set feed [[clock_input [driver_of [[clock_input $inst] getNet]]] getNet]
            [clock_input $inst] disconnect
            [clock_input $inst] connect $feed
        }
    }
}

# All the branches near the earliest pin move together where their estimated shifts allow; if that
# fails, the earliest alone tries each change.
proc raise_early_branches {} {
    global routed_lows routed_low routed_high clock_max_skew clock_balance_margin clock_balance_band
    set needed [expr {$routed_high - $routed_low - $clock_max_skew + $clock_balance_margin}]
    set moved 0
    dict for {key low} $routed_lows {
        if {$low > $routed_low + $clock_balance_band} {
            continue
        }
        set pins [dict get $::branch_pins $key]
        set start [mean_arrival $pins]
        set best {}
        set best_error $needed
        foreach change [branch_changes $key 1] {
            begin_trial
            apply_change $key $change
            set shift [expr {[mean_arrival $pins] - $start}]
            set allowed [size_allowed $key $change]
            end_trial -undo
            if {!$allowed} {
                continue
            }
            if {abs($shift - $needed) < $best_error && $shift < $needed + $clock_balance_margin} {
                set best $change
                set best_error [expr {abs($shift - $needed)}]
            }
        }
        if {$best ne ""} {
            apply_change $key $best
            incr moved
        }
    }
    return $moved
}

proc kept_state {} {
    return [list $::routed_means $::estimated_means $::routed_skew $::earliest_branch $::latest_branch \
        $::earliest_pin $::latest_pin \
        $::routed_lows $::routed_low $::routed_high]
}

proc restore_state {state} {
    lassign $state ::routed_means ::estimated_means ::routed_skew ::earliest_branch ::latest_branch \
        ::earliest_pin ::latest_pin \
        ::routed_lows ::routed_low ::routed_high
}

set failures 0
set tried {}
for {set step 1} {$step <= $clock_balance_steps && $routed_skew > $clock_max_skew - $clock_balance_margin} {incr step} {
    set kept [kept_state]
    set better 0

    # the early end, all together
    begin_trial
    set moved [raise_early_branches]
    measure_branches
    if {$moved && $routed_skew < [lindex $kept 2]} {
        end_trial -keep
        set better 1
        puts [format "clock trunk: step %d, %d early branches later, skew %.3f ns" $step $moved $routed_skew]
    } else {
        end_trial -undo
        restore_state $kept
    }

    # one branch at each end
    foreach end {early late} {
        if {$better} {
            break
        }
        if {$end eq "early"} {
            set keys [pin_branches $earliest_pin $earliest_branch]
            set direction 1
        } else {
            set keys [pin_branches $latest_pin $latest_branch]
            set direction -1
        }
        foreach change [concat {*}[lmap key $keys {lmap change [branch_changes $key $direction] {list $key $change}}]] {
            lassign $change key change
            if {[list $key $change] in $tried} {
                continue
            }
            lappend tried [list $key $change]
            begin_trial
            apply_change $key $change
            if {![size_allowed $key $change]} {
                end_trial -undo
                restore_state $kept
                continue
            }
            measure_branches
            set end_pin [expr {$end eq "early" ? $earliest_pin : $latest_pin}]
            set old_pin [lindex $kept [expr {$end eq "early" ? 5 : 6}]]
            if {$routed_skew < [lindex $kept 2] - 0.0005
                    || ($routed_skew <= [lindex $kept 2] + 0.001 && $end_pin ne $old_pin)} {
                end_trial -keep
                set better 1
                puts [format "clock trunk: step %d, %s branch %s: %s, skew %.3f ns" $step $end \
                    [[branch_cell $key] getName] $change $routed_skew]
                break
            }
            end_trial -undo
            restore_state $kept
        }
    }
    estimate_parasitics -placement
    if {!$better} {
        break
    }
}
puts "clock trunk: earliest branch [[branch_cell $earliest_branch] getName], latest [[branch_cell $latest_branch] getName]"
puts [format "clock trunk: skew %.3f ns on trial routes" $routed_skew]

set pads [lmap inst [$block getInsts] {expr {[string match clock_pad_* [$inst getName]] ? $inst : [continue]}}]
puts "clock trunk: [llength $pads] delay cells"
set trunk_cells [concat $trunk_cells $pads]
detailed_placement
foreach inst $pads {
    $inst setPlacementStatus FIRM
}
global_connect
unset_case_analysis [get_ports scan_en]

# Repairs keep the trunk as it was built.
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]
