# Spare cells for metal-only changes, in groups on a grid over the rows

set start_stage 5_placed
source flow/load.tcl
set db [ord::get_db]
set dbu [$block getDefUnits]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc manhattan {x0 y0 x1 y1} {
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# group size, and the count that makes the share
set group_size 0
foreach {kind master count} $spare_group {
    incr group_size $count
}
set placed 0
foreach inst [$block getInsts] {
    if {![is_fill [[$inst getMaster] getName]]} {
        incr placed
    }
}
set spares_needed [expr {int(ceil($spare_share * $placed / (1.0 - $spare_share)))}]
set groups_needed [expr {int(ceil(double($spares_needed) / $group_size))}]
puts "spares: $placed instances placed, $groups_needed groups of $group_size cells needed for [format %.1f [expr {100 * $spare_share}]]%"

# Places where a group's block of cells fits: inside the core, clear of the macros and their halos.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set clear_x [expr {$spare_block_width / 2.0 + 2.0}]
set clear_y [expr {3 * $row_height}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list \
            [expr {[microns [$box xMin]] - $macro_halo - $clear_x}] \
            [expr {[microns [$box yMin]] - $macro_halo - $clear_y}] \
            [expr {[microns [$box xMax]] + $macro_halo + $clear_x}] \
            [expr {[microns [$box yMax]] + $macro_halo + $clear_y}]]
    }
}

proc is_free {x y} {
    global core_x0 core_y0 core_x1 core_y1 clear_x clear_y blocked
    if {$x < $core_x0 + $clear_x || $x > $core_x1 - $clear_x || $y < $core_y0 + $clear_y || $y > $core_y1 - $clear_y} {
        return 0
    }
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# A point on a macro moves to the nearest free place beside it.
proc free_place {x y} {
    global core_x0 core_y0 core_x1 core_y1 clear_x clear_y blocked
    set x [expr {min(max($x, $core_x0 + $clear_x), $core_x1 - $clear_x)}]
    set y [expr {min(max($y, $core_y0 + $clear_y), $core_y1 - $clear_y)}]
    if {[is_free $x $y]} {
        return [list $x $y]
    }
    set best {}
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
            continue
        }
        foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $candidate cx cy
            if {[is_free $cx $cy]} {
                set distance [manhattan $x $y $cx $cy]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $cx $cy]
                }
            }
        }
    }
    if {![llength $best]} {
        return {}
    }
    return [lrange $best 1 2]
}

# Sample points along every fourth row, where any cell may stand.
set samples {}
set last_y -1
set row_step [expr {4 * $row_height}]
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y != $last_y && $y - $last_y < $row_step - 0.01 && $last_y >= 0} {
        continue
    }
    set last_y $y
    for {set x [expr {[microns [$box xMin]] + 1.0}]} {$x < [microns [$box xMax]]} {set x [expr {$x + 10.0}]} {
        lappend samples [list $x $y]
    }
}

# Groups are binned by the reach, so only the nine bins round a point need a look.
proc bin_of {x y} {
    return [list [expr {int(floor($x / $::spare_reach))}] [expr {int(floor($y / $::spare_reach))}]]
}

proc nearest_group {x y} {
    global group_bins
    lassign [bin_of $x $y] bx by
    set best 1e9
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [list [expr {$bx + $i}] [expr {$by + $j}]]
            if {![dict exists $group_bins $key]} {
                continue
            }
            foreach centre [dict get $group_bins $key] {
                set best [expr {min($best, [manhattan $x $y {*}$centre])}]
            }
        }
    }
    return $best
}

proc add_group {x y} {
    global groups group_bins
    lappend groups [list $x $y]
    dict lappend group_bins [bin_of $x $y] [list $x $y]
}

# A square grid of pitch p reaches every point within p along x plus y. The pitch shrinks until the
# grid, with groups added where its snapped points leave rows uncovered, holds enough groups.
set pitch $spare_reach
while 1 {
    set groups {}
    set group_bins {}
    set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
    set lines [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
    set step_x [expr {($core_x1 - $core_x0) / $columns}]
    set step_y [expr {($core_y1 - $core_y0) / $lines}]
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set place [free_place [expr {$core_x0 + ($i + 0.5) * $step_x}] [expr {$core_y0 + ($j + 0.5) * $step_y}]]
            if {![llength $place] || [nearest_group {*}$place] < $pitch / 2.0} {
                continue
            }
            add_group {*}$place
        }
    }
    foreach sample $samples {
        if {[nearest_group {*}$sample] > $spare_reach} {
            set place [free_place {*}$sample]
            if {![llength $place]} {
                error "spares: no free place near [format {%.1f %.1f} {*}$sample]"
            }
            add_group {*}$place
        }
    }
    if {[llength $groups] >= $groups_needed} {
        break
    }
    set pitch [expr {$pitch * 0.95}]
}
puts "spares: [llength $groups] groups on a grid of [format %.1f $pitch] um"

# Nets that the spares join: the functional clock after the clock mux, and the scan enable of the
# nearest working flop.
set clock_net ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
            set clock_net [$output getNet]
        }
    }
}
if {$clock_net eq ""} {
    error "spares: no clock net behind the clock mux"
}
puts "spares: flops clocked by [$clock_net getName], behind [[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] getName]"

set scan_masters [dict values $scan_flops]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        lappend flops [list [microns $x] [microns $y] $inst]
    }
}

proc nearest_flop {x y} {
    set best {}
    foreach flop $::flops {
        lassign $flop fx fy inst
        set distance [manhattan $x $y $fx $fy]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return [lindex $best 1]
}

# Groups are numbered south to north, west to east within a line of the grid.
set groups [lsort -real -index 0 $groups]
set groups [lsort -real -index 1 $groups]
set site [to_dbu $site_width]
set row [to_dbu $row_height]
set spare_flops {}
set number 0
foreach centre $groups {
    lassign $centre cx cy
    set group [format %s_%03d $spare_prefix $number]
    incr number
    set low [odb::dbNet_create $block ${group}_low]
    $low setSigType SIGNAL

    # the group's cells side by side in rows, legalized later
    set x0 [to_dbu [expr {$cx - $spare_block_width / 2.0}]]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site) * $site}]
    set y [to_dbu [expr {$cy - 2 * $row_height}]]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    set x $x0
    set width [to_dbu $spare_block_width]
    set near [nearest_flop $cx $cy]
    foreach {kind master_name count} $spare_group {
        set master [$db findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set name [expr {$count > 1 ? "${group}_$kind$k" : "${group}_$kind"}]
            set inst [odb::dbInst_create $block $master $name]
            if {$x > $x0 && $x + [$master getWidth] > $x0 + $width} {
                set x $x0
                incr y $row
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]

            # Every input is tied low until a change claims the cell.
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "tie"} {
                    if {$pin eq "LO"} {
                        $iterm connect $low
                    }
                } elseif {$kind eq "flop"} {
                    switch $pin {
                        D { $iterm connect $low }
                        CLK { $iterm connect $clock_net }
                        SCE { $iterm connect [[$near findITerm SCE] getNet] }
                    }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }

            # Flops stay free of dont_touch, or the tree builder stops at them.
            if {$kind eq "flop"} {
                lappend spare_flops $inst
            } else {
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1
}
global_connect
puts "spares: [expr {$number * $group_size}] cells in $number groups"

# Scan chains, traced from each scan input through buffers and inverters to the scan data pins
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

proc next_flop {net} {
    if {[$net getSigType] in {POWER GROUND}} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && $master_name in $::scan_masters} {
            return $inst
        }
        if {[is_repeater [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_flop [$output getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

set chains {}
set total [llength $spare_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members {}
    set inst [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$inst ne ""} {
        lappend members $inst
        set inst [next_flop [[$inst findITerm Q] getNet]]
    }
    lappend chains $members
    incr total [llength $members]
}

# Spare flops go to the chains in the order of the chains' bands, south to north, so that every
# chain ends within one flop of the others' length.
set spare_flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $spare_flops]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set target [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    set count [expr {$target - [llength $members]}]
    if {$count < 0} {
        error "spares: chain $chain holds [llength $members] flops, over its share of $target"
    }
    foreach spare [lrange $spare_flops $first [expr {$first + $count - 1}]] {
        lassign [$spare getLocation] sx sy

        # the link whose detour is shortest
        set best {}
        for {set i 1} {$i < [llength $members]} {incr i} {
            lassign [[lindex $members [expr {$i - 1}]] getLocation] ax ay
            lassign [[lindex $members $i] getLocation] bx by
            set detour [expr {[manhattan $ax $ay $sx $sy] + [manhattan $sx $sy $bx $by] - [manhattan $ax $ay $bx $by]}]
            if {![llength $best] || $detour < [lindex $best 0]} {
                set best [list $detour $i]
            }
        }
        set index [lindex $best 1]
        set after [lindex $members $index]
        set scan_data [$after findITerm SCD]
        set link [$scan_data getNet]
        $scan_data disconnect
        set net [odb::dbNet_create $block "[$spare getName]_q"]
        [$spare findITerm Q] connect $net
        $scan_data connect $net
        [$spare findITerm SCD] connect $link
        set members [linsert $members $index $spare]
    }
    incr first $count
    lset chains $chain $members
}

set chain_file [open $build_dir/scan_chains_spares.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    puts $chain_file "chain $chain [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $members {
        puts $chain_file "  [$inst getName]"
    }
    puts "spares: chain $chain of [llength $members] flops"
}
close $chain_file

# conb_1 beside some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Reach and share as placed: the farthest working cell from a group, and the spares' part of all
# instances without fill.
set centres {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set group_bins {}
dict for {group points} $centres {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set cx [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set cy [microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    dict lappend group_bins [bin_of $cx $cy] [list $cx $cy]
}
set farthest 0.0
set spares 0
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill [$master getName]]} {
        continue
    }
    incr instances
    if {[string match ${spare_prefix}_* [$inst getName]]} {
        incr spares
        continue
    }
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    set distance [nearest_group [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "spares: farthest cell %.1f um from a group centre along x plus y" $farthest]
puts [format "spares: %d of %d instances, %.2f%%" $spares $instances [expr {100.0 * $spares / $instances}]]
if {$farthest > 150.0} {
    error "spares: a cell lies [format %.1f $farthest] um from the nearest group"
}

estimate_parasitics -placement
report_stage 6_spares
write_db $build_dir/6_spares.odb
write_def $build_dir/6_spares.def
