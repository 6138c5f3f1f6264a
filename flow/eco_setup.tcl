# Metal-only changes on a routed layout: loading, spare cells, net queries, held routing and timing
# ECO_BASE is the folder whose final/ holds the layout to change, ECO_DIR the folder of the result,
# and ECO_DEF a DEF to read in place of the base's.

source flow/config.tcl
source flow/config_route.tcl
source flow/report_stage.tcl
set_thread_count $threads

set eco_base $::env(ECO_BASE)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/final $eco_dir/reports $eco_dir/spef

# A change may claim no more spare cells than this.
set eco_gate_budget 30

# Rounds of held routing, and the reach around a violation within which held nets are released
set eco_route_rounds 4
set eco_release_margin 3.0

# Both corners, the layout from its DEF, and the flow's constraints behind the built tree
define_corners slow fast
dict for {corner lib} $corner_libs {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $sram_lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [expr {[info exists ::env(ECO_DEF)] ? $::env(ECO_DEF) : "$eco_base/final/$top.def"}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers by their RTL names: the instance name without its escapes and the suffix that synthesis
# appends after '$'.
set eco_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$.*$} $name {} name
        dict set eco_registers $name $inst
    }
}

proc eco_register {name} {
    if {![dict exists $::eco_registers $name]} {
        error "eco: no register $name in the layout"
    }
    return [dict get $::eco_registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is on no net"
    }
    return $net
}

# Driver of a net: its output instance pin, or NULL for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Logic cones. A cone ends at registers, macros, clock gates, ports and ties; each end is named by
# its register's RTL name, its port, or instance/pin. Cells are listed inputs first.
set eco_functions {}

proc pin_function {iterm} {
    set master [[$iterm getInst] getMaster]
    set key "[$master getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::eco_functions $key]} {
        set function ""
        catch {set function [get_property [lindex [get_lib_pins $key] 0] function]}
        dict set ::eco_functions $key $function
    }
    return [dict get $::eco_functions $key]
}

proc cone_end_name {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$.*$} $name {} name
        return $name
    }
    return "[$inst getName]/[[$driver getMTerm] getName]"
}

proc is_cone_end {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 1
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 1
    }
    set function [pin_function $driver]
    return [expr {$function eq "" || [regexp {^[01]$} $function]}]
}

# cone: dict with ends (net -> name) and cells (driver pins in order, inputs first)
proc cone {net depth} {
    set state [dict create ends {} cells {} seen {}]
    cone_walk $net $depth state
    return $state
}

proc cone_walk {net depth state_name} {
    upvar $state_name state
    if {[dict exists $state seen $net]} {
        return
    }
    dict set state seen $net 1
    if {$depth == 0 || [is_cone_end $net]} {
        dict set state ends $net [cone_end_name $net]
        return
    }
    set driver [net_driver $net]
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            cone_walk [$iterm getNet] [expr {$depth - 1}] state
        }
    }
    dict lappend state cells $driver
}

# Values of every net of a cone, as bit vectors over the patterns, from the values of its ends.
# Liberty functions become Tcl expressions on big integers; the mask keeps inverted values positive.
proc simulate {state end_values width} {
    set mask [expr {(1 << $width) - 1}]
    set values {}
    dict for {net name} [dict get $state ends] {
        if {![dict exists $end_values $name]} {
            error "eco: no value for the cone end $name"
        }
        dict set values $net [dict get $end_values $name]
    }
    foreach driver [dict get $state cells] {
        set inst [$driver getInst]
        set function [pin_function $driver]
        set expression [string map {! ~ * & + |} $function]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [[$iterm getMTerm] getName]
                set value [dict get $values [$iterm getNet]]
                regsub -all "\\m$pin\\M" $expression "($value)" expression
            }
        }
        dict set values [$driver getNet] [expr "($expression) & $mask"]
    }
    return $values
}

# Nets of a cone whose values equal a vector, or its complement: dict net -> 1 (true) or 0 (inverted).
# Nets whose own cone reaches an end in 'excluded' are left out.
proc nets_matching {state values vector width {excluded {}}} {
    set mask [expr {(1 << $width) - 1}]
    set inverse [expr {~$vector & $mask}]
    set found {}
    dict for {net value} $values {
        if {$value == $vector} {
            set polarity 1
        } elseif {$value == $inverse} {
            set polarity 0
        } else {
            continue
        }
        if {[llength $excluded]} {
            set ends [dict values [dict get [cone $net 64] ends]]
            set hit 0
            foreach name $excluded {
                if {$name in $ends} {
                    set hit 1
                }
            }
            if {$hit} {
                continue
            }
        }
        dict set found $net $polarity
    }
    return $found
}

proc random_vector {width} {
    set vector 0
    for {set i 0} {$i < $width} {incr i 30} {
        set vector [expr {($vector << 30) | int(rand() * (1 << 30))}]
    }
    return [expr {$vector & ((1 << $width) - 1)}]
}

# Spare cells. A spare is free while every input but a flop's clock and scan pins is on its group's
# tie net. Claimed cells are counted against the budget and listed.
set eco_claimed {}
set eco_touched {}
set eco_watch {}

proc spare_kind {inst} {
    foreach {kind master count} $::spare_group {
        if {[regexp "^${::spare_prefix}_\\d+_$kind\\d*$" [$inst getName]]} {
            return $kind
        }
    }
    return ""
}

proc is_free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[spare_kind $inst] eq "flop" && $pin in {CLK SCD SCE}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match "${::spare_prefix}_*_low" [$net getName]]} {
            return 0
        }
    }
    return [expr {[lsearch -exact $::eco_claimed $inst] < 0}]
}

# Every working cell must stay within 150 um, along x plus y, of a complete group, one whose cells
# are all free. A change takes cells from a group that it has already opened, or from one whose
# neighbours still cover every cell around it.
set eco_reach [expr {round(150.0 * $dbu)}]
set group_centres {}
set group_cells {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> group]} {
        dict lappend group_cells $group $inst
    }
}
dict for {group cells} $group_cells {
    set xs {}
    set ys {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    dict set group_centres $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc group_complete {group} {
    foreach inst [dict get $::group_cells $group] {
        if {[spare_kind $inst] ne "tie" && ![is_free_spare $inst]} {
            return 0
        }
    }
    return 1
}

set complete_groups {}
foreach group [dict keys $group_cells] {
    if {[group_complete $group]} {
        dict set complete_groups $group 1
    }
}

proc reach_bin {x y} {
    return [list [expr {$x / $::eco_reach}] [expr {$y / $::eco_reach}]]
}

set working_bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ${spare_prefix}_* [$inst getName]] || [$master isBlock] || [is_fill [$master getName]] \
        || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {$signal} {
        lassign [inst_centre $inst] x y
        dict lappend working_bins [reach_bin $x $y] [list $x $y]
    }
}

proc keeps_reach {group} {
    global eco_reach group_centres complete_groups working_bins
    lassign [dict get $group_centres $group] gx gy
    lassign [reach_bin $gx $gy] bx by
    set others {}
    dict for {other _} $complete_groups {
        lassign [dict get $group_centres $other] ox oy
        if {$other ne $group && abs($ox - $gx) + abs($oy - $gy) <= 3 * $eco_reach} {
            lappend others [list $ox $oy]
        }
    }
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [list [expr {$bx + $i}] [expr {$by + $j}]]
            if {![dict exists $working_bins $key]} {
                continue
            }
            foreach point [dict get $working_bins $key] {
                lassign $point x y
                if {abs($x - $gx) + abs($y - $gy) > $eco_reach} {
                    continue
                }
                set covered 0
                foreach other $others {
                    lassign $other ox oy
                    if {abs($x - $ox) + abs($y - $oy) <= $eco_reach} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    return 0
                }
            }
        }
    }
    return 1
}

# The nearest free spare of a kind to a point in database units that keeps the reach. Given an
# origin and a limit, only spares within the limit of the origin are taken while there are any.
proc nearest_spare {kind x y {origin {}} {limit 0}} {
    set candidates {}
    set near {}
    foreach inst [$::block getInsts] {
        if {[spare_kind $inst] ne $kind || ![is_free_spare $inst]} {
            continue
        }
        lassign [inst_centre $inst] cx cy
        lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
        if {[llength $origin] && abs($cx - [lindex $origin 0]) + abs($cy - [lindex $origin 1]) <= $limit} {
            lappend near [lindex $candidates end]
        }
    }
    # Spares within the limit come first; where none of them keeps the reach, any spare may serve.
    set all $candidates
    if {[llength $near]} {
        set candidates $near
    }
    set chosen {}
    foreach pool [list $candidates $all] {
        foreach candidate [lsort -real -index 0 $pool] {
            regexp "^${::spare_prefix}_(\\d+)_" [[lindex $candidate 1] getName] -> group
            if {![dict exists $::complete_groups $group] || [keeps_reach $group]} {
                set chosen $candidate
                break
            }
        }
        if {[llength $chosen]} {
            break
        }
    }
    if {![llength $chosen]} {
        error "eco: no free spare $kind left that keeps every cell within reach of a complete group"
    }
    return $chosen
}

proc spare_group_of {inst} {
    regexp "^${::spare_prefix}_(\\d+)_" [$inst getName] -> group
    return $group
}

proc eco_claim {kind x y purpose {origin {}} {limit 0}} {
    lassign [nearest_spare $kind $x $y $origin $limit] distance inst
    set group [spare_group_of $inst]
    dict unset ::complete_groups $group
    lappend ::eco_claimed $inst
    dict set ::eco_purpose $inst $purpose
    lassign [inst_centre $inst] cx cy
    puts [format "eco: gate %2d %-22s %-26s at %7.1f %7.1f um, %6.1f um from its target, %s" \
        [llength $::eco_claimed] [$inst getName] [[$inst getMaster] getName] [microns $cx] [microns $cy] \
        [microns $distance] $purpose]
    if {[llength $::eco_claimed] > $::eco_gate_budget} {
        error "eco: [llength $::eco_claimed] gates, over the budget of $::eco_gate_budget"
    }
    return $inst
}

proc touch {net} {
    if {[lsearch -exact $::eco_touched $net] < 0} {
        lappend ::eco_touched $net
    }
}

# Moves an instance pin to a net; both nets are routed again.
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc eco_new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# centre of the instance pins on a set of nets, in database units
proc pins_centre {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [inst_centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Reach of a driver: the distance along x plus y over which the wire that it gains keeps its slew
# within the limit at the slow corner. Slew is about 1.15 times the drive resistance times the load,
# so the limit of 0.5 ns allows about 430 fF.kohm, less what the net's present load uses. 10 fF is
# kept for the pins, about one input of a spare gate. Routed wire of the respin's nets has 0.12 to
# 0.24 fF/um, and 0.18 on average, so 0.24 fF/um for each um along x plus y covers a route about
# a third longer.
set eco_slew_budget 430.0
set eco_pin_load 10.0
set eco_wire_load 0.24

proc drive_resistance {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    return [get_property [lindex [get_lib_pins $key] 0] drive_resistance]
}

# the driver's slew as timed, 0 where the net is new
proc present_slew {iterm} {
    set slew 0.0
    if {[catch {set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]} {
        return $slew
    }
    foreach property {slew_max_rise slew_max_fall} {
        if {![catch {set value [get_property $pin $property]}] && [string is double -strict $value] && $value < 1e3} {
            set slew [expr {max($slew, $value)}]
        }
    }
    return $slew
}

proc reach {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 0.0
    }
    set budget [expr {$::eco_slew_budget - 1000.0 * [present_slew $driver] / 1.15}]
    set load [expr {$budget / [drive_resistance $driver] - $::eco_pin_load}]
    return [expr {max(0.0, $load / $::eco_wire_load)}]
}

# A new load taps the net with the strongest driver along a chain of buffers, which timing repair
# adds for hold or slew at the old loads.
proc strong_tap {net} {
    set best $net
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_cone_end $net]} {
            return $best
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [pin_function $driver] ne [[[lindex $inputs 0] getMTerm] getName]} {
            return $best
        }
        set net [[lindex $inputs 0] getNet]
        if {[reach $net] > [reach $best]} {
            set best $net
        }
    }
}

# A net's value near a place, in database units: the net itself where its driver reaches, else
# through an even chain of spare inverters, the first as far towards the place as the driver reaches,
# the last beside the place, and as many between as an inverter's reach asks for.
proc eco_bring {net x y purpose} {
    lassign [driver_place $net] dx dy
    set distance [microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    set source_reach [reach $net]
    if {$distance <= $source_reach} {
        return $net
    }
    set inverter_reach [expr {($::eco_slew_budget / [inverter_resistance] - $::eco_pin_load) / $::eco_wire_load}]
    set count [expr {int(ceil(($distance - $source_reach) / $inverter_reach)) + 1}]
    incr count [expr {$count % 2}]
    set first [expr {$source_reach / $distance}]
    set targets {}
    for {set i 0} {$i < $count} {incr i} {
        set share [expr {$first + (1.0 - $first) * $i / ($count - 1)}]
        lappend targets [list [expr {$dx + ($x - $dx) * $share}] [expr {$dy + ($y - $dy) * $share}]]
    }

    # Each inverter is taken within reach of the stage before it where one is free there, so that no
    # stage drives further than it reaches. Neighbours that would stand in one group do no work: a
    # target whose inverter lies in the group of the one before, or beyond an inverter's reach of
    # its target, is passed over, and where the count comes out odd the last group gives a second
    # inverter.
    set claimed {}
    set last {}
    set origin [list $dx $dy]
    set limit [to_dbu $source_reach]
    foreach target $targets {
        lassign [nearest_spare inv {*}$target $origin $limit] distance inverter
        set group [spare_group_of $inverter]
        if {$group eq $last || [microns $distance] > $inverter_reach} {
            continue
        }
        set inverter [inverter_stage net $target $purpose [expr {[llength $claimed] + 1}] $origin $limit]
        lappend claimed $inverter
        set last $group
        set origin [inst_centre $inverter]
        set limit [to_dbu $inverter_reach]
    }
    if {[llength $claimed] % 2} {
        lappend claimed [inverter_stage net [lindex $targets end] $purpose [expr {[llength $claimed] + 1}] $origin $limit]
    }
    return $net
}

proc inverter_stage {net_name target purpose number {origin {}} {limit 0}} {
    upvar $net_name net
    set inverter [eco_claim inv {*}$target "$purpose, repeater $number" $origin $limit]
    set out [eco_new_net "[$inverter getName]_y"]
    eco_connect $inverter A $net
    eco_connect $inverter Y $out
    set net $out
    return $inverter
}

proc inverter_resistance {} {
    set master [lindex [dict get [dict create {*}$::spare_group] inv] 0]
    return [get_property [lindex [get_lib_pins $master/Y] 0] drive_resistance]
}

proc driver_place {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return [pins_centre [list $net]]
    }
    return [inst_centre [$driver getInst]]
}

proc midpoint {args} {
    set xs [lmap point $args {lindex $point 0}]
    set ys [lmap point $args {lindex $point 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Timing of the whole block and of the registers that a change touches: setup at the slow corner,
# hold at the fast one, on wires extracted with each corner's rules, and the slew and load limits.
proc eco_timing {label registers} {
    global eco_dir corner_rcx
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file [dict get $corner_rcx $corner]
        write_spef $eco_dir/spef/${label}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $eco_dir/spef/${label}_$corner.spef
    }
    set file [open $eco_dir/reports/timing_$label.txt w]
    puts $file [format "%-40s %9s %9s" "$label" "setup_ss" "hold_ff"]
    puts $file [format "%-40s %9.3f %9.3f" "worst of the block" \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
    foreach inst $registers {
        set pin "[$inst getName]/D"
        set setup [get_property [get_pins $pin] slack_max]
        set hold [get_property [get_pins $pin] slack_min]
        puts $file [format "%-40s %9.3f %9.3f" [cone_end_name [pin_net $inst Q]] $setup $hold]
    }
    foreach inst $registers {
        with_output_to_variable path {report_checks -to [get_pins "[$inst getName]/D"] -corner slow -fields {fanout cap slew}}
        puts $file $path
    }
    foreach corner {slow fast} {
        with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner}
        set count [regexp -all -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s*\(VIOLATED\)} $limits]
        puts $file "limit violations at $corner: $count"
        if {$count} {
            puts $file $limits
        }
    }
    close $file
    puts [exec cat $eco_dir/reports/timing_$label.txt]
}

source flow/held_route.tcl

proc eco_route {} {
    global eco_dir

    set file [open $eco_dir/reports/registers.txt w]
    foreach inst $::eco_watch {
        puts $file [$inst getName]
    }
    close $file

    # claimed gates
    set file [open $eco_dir/reports/gates.txt w]
    foreach inst $::eco_claimed {
        lassign [inst_centre $inst] x y
        puts $file [format "%-24s %-26s %8.1f %8.1f  %s" [$inst getName] [[$inst getMaster] getName] \
            [microns $x] [microns $y] [dict get $::eco_purpose $inst]]
    }
    close $file
    puts "eco: [llength $::eco_claimed] gates of $::eco_gate_budget"

    # A metal-only change may add no cell, so a router that mends antennas with cells is told, by
    # words in ECO_ROUTE_ARGS, to mend them in metal.
    set route_args [expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
    set ::eco_touched [held_route $::eco_touched $eco_dir $::eco_route_rounds $::eco_release_margin $route_args]
}
