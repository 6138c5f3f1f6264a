# One round of clock balancing on the routed and extracted layout
# BALANCE_DEF is the layout to balance, BALANCE_DIR the round's folder.

source flow/config.tcl
source flow/config_route.tcl
source flow/held_route.tcl
set_thread_count $threads

set round_dir $::env(BALANCE_DIR)
file mkdir $round_dir/reports $round_dir/spef

# The second pass, after the trim, runs only where the settings ask for it.
if {[info exists ::env(BALANCE_PASS)] && $::env(BALANCE_PASS) eq "rebalance" && !$clock_rebalance} {
    set file [open $round_dir/stop w]
    puts $file "the second pass is off"
    close $file
    puts "clock balance: stop, the second pass is off"
    exit
}

# slow corner only, the layout from its DEF
read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(BALANCE_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Arrivals are those of the clock report: extracted wires of the slow corner, the functional
# mode's constraints with their derates, propagated clocks.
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

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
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

# The tree: every buffer, inverter and clock gate from the clock mux down, the register clock pins
# below each, and each cell's parent. Macro clock pins count as registers only where the settings
# balance them too.
set clock_mux [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set nodes {}
set parent [dict create]
set node_pins [dict create]
set register_pins {}
set pin_node [dict create]

proc walk {inst} {
    global nodes parent node_pins register_pins pin_node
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
        # cells that the router put on a clock net against antennas: diodes, and buffers that drive nothing
        if {![$master isBlock] && ([output_iterm $load] eq "NULL" || [[output_iterm $load] getNet] eq "NULL")} {
            continue
        }
        if {![$master isBlock] && ([$master findMTerm GCLK] ne "NULL" || ![$master isSequential])} {
            lappend nodes $load
            dict set parent $load $inst
            set pins [concat $pins [walk $load]]
        } else {
            set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            lappend register_pins $pin
            dict set pin_node $pin $inst
            lappend pins $pin
        }
    }
    dict set node_pins $inst $pins
    return $pins
}
walk $clock_mux

proc arrivals {} {
    set values [dict create]
    foreach pin $::register_pins {
        dict set values $pin [get_property $pin arrival_max_rise]
    }
    return $values
}

proc ends {values} {
    set low 1e9
    set high -1e9
    dict for {pin arrival} $values {
        if {$arrival < $low} {
            set low $arrival
            set earliest $pin
        }
        if {$arrival > $high} {
            set high $arrival
            set latest $pin
        }
    }
    return [list $low $earliest $high $latest]
}

proc range_of {values pins} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [dict get $values $pin]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

# Masters that may make a clock cell slower (-1) or faster (1): the next of its own family, and
# the one of the same drive in another family of its group, or where wide, every other of its group
proc neighbours {master direction wide} {
    set name [string map {sky130_fd_sc_hd__ {}} [$master getName]]
    foreach group $::clock_balance_groups {
        dict for {family members} $group {
            set index [lsearch -exact $members $name]
            if {$index < 0} {
                continue
            }
            set masters {}
            if {$wide} {
                foreach member [concat {*}[dict values $group]] {
                    if {$member ne $name} {
                        lappend masters [$::db findMaster sky130_fd_sc_hd__$member]
                    }
                }
                return $masters
            }
            set next [expr {$index + $direction}]
            if {$next >= 0 && $next < [llength $members]} {
                lappend masters [$::db findMaster sky130_fd_sc_hd__[lindex $members $next]]
            }
            regexp {_(\d+)$} $name -> drive
            dict for {other other_members} $group {
                if {$other eq $family} {
                    continue
                }
                foreach member $other_members {
                    if {[regexp "^${other}_${drive}\$" $member]} {
                        lappend masters [$::db findMaster sky130_fd_sc_hd__$member]
                    }
                }
            }
            return $masters
        }
    }
    return {}
}

# Worst slew at the register clock pins and at the clock cells that a cell drives
proc load_slews {inst} {
    set register_slew 0.0
    set cell_slew 0.0
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set slew [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slew_max]
        if {[$load getMaster] ne "NULL" && [[$load getMaster] isSequential] && [[$load getMaster] findMTerm GCLK] eq "NULL"} {
            set register_slew [expr {max($register_slew, $slew)}]
        } else {
            set cell_slew [expr {max($cell_slew, $slew)}]
        }
    }
    return [list $register_slew $cell_slew]
}

# A change may not take a slew over its limit, or further over it than it was.
proc slews_allowed {inst before} {
    lassign [load_slews $inst] register_slew cell_slew
    lassign $before register_before cell_before
    return [expr {$register_slew <= max($::clock_max_slew, $register_before + 0.001)
        && $cell_slew <= max($::clock_balance_max_slew, $cell_before + 0.001)}]
}

# Pins within a picosecond or two of either end: of two changes that give the same skew, the one
# that leaves fewer pins at the ends is taken, so that a group of pins at one end can move in steps.
proc end_count {values low high} {
    set count 0
    dict for {pin arrival} $values {
        if {$arrival < $low + 0.002 || $arrival > $high - 0.002} {
            incr count
        }
    }
    return $count
}

# The free span of the row around each clock cell: a new master is tried only where it fits in it,
# so that legalizing moves the cell within its own span and its new wires stay close to those that
# judged it.
set row_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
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
        dict set span $inst [expr {$right - $left}]
    }
}

proc fits {inst master} {
    return [expr {[dict exists $::span $inst] && [$master getWidth] <= [dict get $::span $inst]}]
}

set measured [arrivals]
lassign [ends $measured] low earliest high latest
set skew [expr {$high - $low}]
set file [open $round_dir/skew.txt w]
puts $file [format "%.4f %.4f %.4f %s %s" $skew $low $high [get_full_name $earliest] [get_full_name $latest]]
close $file
puts [format "clock balance: round %s, skew %.3f ns at the slow corner, %.3f to %.3f ns" \
    $::env(BALANCE_ROUND) $skew $low $high]
puts [format "clock balance:   earliest %s, latest %s" [get_full_name $earliest] [get_full_name $latest]]

# Rounds go on while the skew falls, up to clock_balance_rounds.
proc stop {reason} {
    set file [open $::round_dir/stop w]
    puts $file $reason
    close $file
    puts "clock balance: stop, $reason"
    exit
}
set round $::env(BALANCE_ROUND)
set previous [file dirname $round_dir]/round_[expr {$round - 1}]/skew.txt
if {$round > 1 && [file exists $previous] && $skew >= [lindex [exec cat $previous] 0]} {
    stop "the skew no longer falls"
}
if {$round > $clock_balance_rounds} {
    stop "last round"
}

# Resizes are judged on the extracted wires as they stand, since a new size keeps the cell's
# connections and its place but for legalizing. The earliest pin's branch is made later at the
# highest cell whose pins all lie clear of the latest, and the latest pin's branch earlier at the
# highest cell whose pins all lie clear of the earliest. A change is kept where the skew falls.
set changed [dict create]
set held [dict create]
for {set step 1} {$step <= $clock_balance_moves} {incr step} {
    set values [arrivals]
    lassign [ends $values] low earliest high latest
    set skew [expr {$high - $low}]
    set count [end_count $values $low $high]
    set best {}
    set best_skew $skew
    set best_count $count
    # The next sizes first, and every master of the group only where those give nothing
    foreach wide {0 1} {
        if {[llength $best]} {
            break
        }
        foreach end {early late} {
            set pin [expr {$end eq "early" ? $earliest : $latest}]
            set chain {}
            for {set inst [dict get $pin_node $pin]} {$inst ne $clock_mux} {set inst [dict get $parent $inst]} {
                lassign [range_of $values [dict get $node_pins $inst]] node_low node_high
                if {$end eq "early" && $node_high > $high - $clock_balance_clearance} {
                    break
                }
                if {$end eq "late" && $node_low < $low + $clock_balance_clearance} {
                    break
                }
                lappend chain $inst
            }
            foreach inst [lrange [lreverse $chain] 0 [expr {$clock_balance_levels - 1}]] {
                set master [$inst getMaster]
                foreach trial [neighbours $master [expr {$end eq "early" ? -1 : 1}] $wide] {
                    if {[dict exists $held "$inst [$trial getName]"] || ![fits $inst $trial]} {
                        continue
                    }
                    set before [load_slews $inst]
                    set feed [dict get $parent $inst]
                    set feed_before [load_slews $feed]
                    $inst swapMaster $trial
                    set trial_values [arrivals]
                    lassign [ends $trial_values] trial_low - trial_high -
                    set trial_skew [expr {$trial_high - $trial_low}]
                    if {$trial_skew < $best_skew - 0.0005 || ($trial_skew < $best_skew + 0.0002 && $trial_skew < $skew + 0.0002)} {
                        set trial_count [end_count $trial_values $trial_low $trial_high]
                        if {($trial_skew < $best_skew - 0.0005 || $trial_count < $best_count)
                            && [slews_allowed $inst $before] && [slews_allowed $feed $feed_before]} {
                            set best [list $inst $trial]
                            set best_skew $trial_skew
                            set best_count $trial_count
                        }
                    }
                    $inst swapMaster $master
                }
            }
        }
    }
    if {![llength $best]} {
        break
    }
    lassign $best inst trial
    if {![dict exists $changed $inst]} {
        dict set changed $inst [[$inst getMaster] getName]
    }
    dict set held "$inst [[$inst getMaster] getName]" 1
    $inst swapMaster $trial
    puts [format "clock balance:   step %d, %s %s to %s, skew %.3f ns, %d pins at the ends" $step [$inst getName] \
        [dict get $changed $inst] [$trial getName] $best_skew $best_count]
}

set values [arrivals]
lassign [ends $values] low - high -
set planned [expr {$high - $low}]
puts [format "clock balance: round %s, %d cells resized, skew %.3f ns on the present wires" \
    $::env(BALANCE_ROUND) [dict size $changed] $planned]
if {![dict size $changed]} {
    stop "no resize lowers the skew"
}

# Only the resized cells may move while they are legalized, and they keep their status, which holds
# the trunk's cells in place. A resized cell that legalizing would take further than
# clock_balance_max_move keeps its old size, since its new wires would then differ from those that
# judged it.
set origin [dict create]
dict for {inst old} $changed {
    dict set origin $inst [list [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set max_move [expr {round($clock_balance_max_move * $dbu)}]
for {set pass 1} {1} {incr pass} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed $inst]} {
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
    puts "clock balance: legalizing pass $pass, $reverted resized cells would move too far and keep their size"
    if {!$reverted} {
        break
    }
}
dict for {inst entry} $origin {
    $inst setPlacementStatus [lindex $entry 1]
}
set file [open $round_dir/reports/changes.txt w]
dict for {inst old} $changed {
    puts $file "[$inst getName] $old [[$inst getMaster] getName]"
}
close $file
if {![dict size $changed]} {
    stop "every resize would move its cell too far"
}
check_placement -verbose

# The resized cells' input and output nets are routed again, every other net held. A net whose
# wires on the lower layers cross a resized cell may shut in its new pins, and is routed again too.
set touched {}
dict for {inst old} $changed {
    foreach net [list [[clock_input $inst] getNet] [[output_iterm $inst] getNet]] {
        if {[lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
set bin [expr {round(20.0 * $dbu)}]
set margin [expr {round(0.5 * $dbu)}]
set boxes [dict create]
dict for {inst old} $changed {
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
    if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact $touched $net] >= 0} {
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
puts "clock balance: $crossing nets cross the resized cells and are routed again"
set touched [held_route $touched $round_dir $clock_balance_route_rounds 3.0 $clock_balance_route_args]

# A round may not add diodes, so a net that its routing leaves over an antenna rule ends the
# rounds, and the layout that this round was given stays the last one measured.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    stop "the routing left $antenna_nets nets over an antenna rule"
}
set file [open $round_dir/reports/summary.txt w]
puts $file "[dict size $changed] [llength $touched]"
close $file
