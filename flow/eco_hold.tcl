# Reset hold: the east data registers and, where they have one, their clock gates load on
# valid & ~rst, so that at the edge where reset takes hold they keep the beat delivered before it

source flow/eco_setup.tcl

set reset [eco_register u_reset.rst_east]

# Each valid register with the registers that its loads feed. A load pin is moved to the new
# enable where every register pin that it reaches is the D of one of these registers or the GATE of
# one of these clock gates. The east marks are in the set as well: reset already clears them, so the
# new enable leaves them as they are.
set streams {
    pixel east_valid {u_output.px_out_* u_output.u_gate_pixel*}
    response u_config.rsp_valid {u_output.rsp_* u_output.u_gate_response*}
}

proc end_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    return $name
}

proc is_register_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [string match *dlclkp* [$master getName]]}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# 1 for a buffer, -1 for an inverter, 0 for any other cell: a cell of one input whose function is
# that input or its complement
proc repeater_kind {inst} {
    set inputs {}
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName]
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {[llength $inputs] != 1 || $output eq "" || [[$inst getMaster] isSequential]} {
        return 0
    }
    set function [string map {" " ""} [pin_function $output]]
    if {$function eq [lindex $inputs 0]} {
        return 1
    }
    if {$function eq "!([lindex $inputs 0])" || $function eq "![lindex $inputs 0]"} {
        return -1
    }
    return 0
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# register pins that a load pin reaches through logic, as instance/pin names
proc reached_pins {iterm seen_name} {
    upvar $seen_name seen
    if {[is_register_pin $iterm]} {
        return [list "[end_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    }
    set pins {}
    foreach net [output_nets [$iterm getInst]] {
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach load [net_loads $net] {
            lappend pins {*}[reached_pins $load seen]
        }
    }
    return $pins
}

proc is_target {pin patterns} {
    lassign [split $pin /] name port
    if {$port ni {D GATE}} {
        return 0
    }
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The cut: from the valid register's output down its tree of buffers and inverters, the first pins
# whose whole fan-out is the stream's own registers. A branch that also reaches other pins (a scan
# input that the stitching took from the tree) is followed down to its loads. Each pin keeps the
# polarity of its net against the valid bit.
proc plan_cut {net polarity patterns moves_name taps_name} {
    upvar $moves_name moves
    upvar $taps_name taps
    dict set taps $net $polarity
    foreach load [net_loads $net] {
        set seen {}
        set reached [lsort -unique [reached_pins $load seen]]
        set targets {}
        foreach pin $reached {
            if {[is_target $pin $patterns]} {
                lappend targets $pin
            }
        }
        set kind [repeater_kind [$load getInst]]
        set out [expr {$kind ? [lindex [output_nets [$load getInst]] 0] : "NULL"}]
        if {[llength $targets] && [llength $targets] == [llength $reached] && $out ne "NULL" \
            && [drive_resistance [net_driver $net]] > $::strong_drive} {
            # A repeater on a net whose driver is weaker than an inverter of drive 4 keeps its input:
            # the cut goes to its loads, and the net stays a tap of the valid bit that the new
            # gates can take over the distance to a spare group.
            plan_cut $out [expr {$polarity ^ ($kind < 0)}] $patterns moves taps
        } elseif {[llength $targets] && [llength $targets] == [llength $reached]} {
            lappend moves [list $load $polarity]
        } elseif {![llength $targets]} {
            puts "eco: kept [[$load getInst] getName]/[[$load getMTerm] getName], which reaches [join $reached {, }]"
        } elseif {$kind} {
            plan_cut $out [expr {$polarity ^ ($kind < 0)}] $patterns moves taps
        } else {
            error "eco: [[$load getInst] getName] feeds both the stream's registers and [join $reached {, }]"
        }
    }
}

# Scan inputs that the stitching took from the valid tree below its root are moved to the root,
# which carries the same bit, so that the cut can be made at the root's own loads. One of inverted
# polarity, or beyond the root driver's reach, stays where it is.
proc scan_inputs {net polarity found_name} {
    upvar $found_name found
    foreach load [net_loads $net] {
        if {[[$load getMTerm] getName] eq "SCD"} {
            lappend found [list $load $polarity]
        }
        set kind [repeater_kind [$load getInst]]
        if {$kind} {
            scan_inputs [lindex [output_nets [$load getInst]] 0] [expr {$polarity ^ ($kind < 0)}] found
        }
    }
}

set strong_drive [expr {1.1 * [inverter_resistance]}]

set eco_watch {}
foreach name {u_output.px_out_valid u_output.px_out_ref0[0] u_output.px_out_excess1[7] u_output.rsp_valid u_output.rsp_data[0] u_output.rsp_data[31]} {
    lappend eco_watch [eco_register $name]
}
eco_timing before $eco_watch

foreach {stream valid patterns} $streams {
    set source [eco_register $valid]
    set valid_net [pin_net $source Q]
    set found {}
    scan_inputs $valid_net 0 found
    foreach item $found {
        lassign $item iterm polarity
        set inst [$iterm getInst]
        lassign [inst_centre $source] sx sy
        lassign [inst_centre $inst] ix iy
        set distance [microns [expr {abs($sx - $ix) + abs($sy - $iy)}]]
        if {[$iterm getNet] ne $valid_net && !$polarity && $distance <= [reach $valid_net]} {
            puts [format "eco: %s scan input %s/SCD moved from %s to %s, %.1f um from it" $stream \
                [$inst getName] [[$iterm getNet] getName] [$valid_net getName] $distance]
            eco_connect $inst SCD $valid_net
        }
    }
    set moves {}
    set taps {}
    plan_cut $valid_net 0 $patterns moves taps
    if {![llength $moves]} {
        error "eco: no load of $valid reaches the $stream registers alone"
    }
    foreach move $moves {
        lassign $move iterm polarity
        puts [format "eco: %s cut at %s/%s on %s, polarity %d" $stream [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [[$iterm getNet] getName] $polarity]
    }
    dict set cuts $stream $moves
    dict set valid_taps $stream $taps
}

# Nets of a tree of buffers and inverters from a root net, with their polarity against it
proc tree_nets {net polarity taps_name} {
    upvar $taps_name taps
    dict set taps $net $polarity
    foreach load [net_loads $net] {
        set kind [repeater_kind [$load getInst]]
        if {$kind} {
            set out [lindex [output_nets [$load getInst]] 0]
            if {![dict exists $taps $out]} {
                tree_nets $out [expr {$polarity ^ ($kind < 0)}] taps
            }
        }
    }
}

# Input capacitance in fF of the cut pins that leave each net, which its driver then no longer
# carries
proc pin_capacitance {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    set value [get_property [lindex [get_lib_pins $key] 0] capacitance]
    return [expr {$value < 1e-6 ? $value * 1e15 : ($value < 1.0 ? $value * 1e3 : $value)}]
}

# Reach of a tap, with the cut pins that it gives up counted back
proc tap_reach {net} {
    set credit 0.0
    if {[dict exists $::freed $net]} {
        set credit [dict get $::freed $net]
    }
    return [expr {[reach $net] + $credit / $::eco_wire_load}]
}

# The tap of a polarity nearest to a place, among the nets whose drivers reach it, else the one
# that falls shortest of it, as {net shortfall}. A driver with less than 50 um of reach left, about
# a spare's input and its wire, is passed over, since one more load would take its slew over the
# limit.
proc tree_tap {taps polarity x y} {
    set best {}
    dict for {net sense} $taps {
        if {$sense != $polarity || [net_driver $net] eq "NULL" || [tap_reach $net] < 50.0} {
            continue
        }
        lassign [driver_place $net] nx ny
        set distance [microns [expr {abs($nx - $x) + abs($ny - $y)}]]
        set short [expr {max(0.0, $distance - [tap_reach $net])}]
        if {![llength $best] || $short < [lindex $best 1] || ($short == [lindex $best 1] && $distance < [lindex $best 2])} {
            set best [list $net $short $distance]
        }
    }
    return [expr {[llength $best] ? [lrange $best 0 1] : {NULL 0}}]
}

# A tap brought to a gate: the net itself where its driver reaches the gate, else through eco_bring
proc tap_to {net inst purpose} {
    lassign [inst_centre $inst] x y
    lassign [driver_place $net] nx ny
    if {[microns [expr {abs($nx - $x) + abs($ny - $y)}]] <= [tap_reach $net]} {
        return $net
    }
    return [eco_bring $net $x $y $purpose]
}

set freed {}
dict for {stream moves} $cuts {
    foreach move $moves {
        set net [[lindex $move 0] getNet]
        if {![dict exists $freed $net]} {
            dict set freed $net 0.0
        }
        dict set freed $net [expr {[dict get $freed $net] + [pin_capacitance [lindex $move 0]]}]
    }
}

set reset_taps {}
tree_nets [pin_net $reset Q] 0 reset_taps

# The enable is valid & ~rst. Where the valid tree has a tap of the valid bit itself, it is made as
# nand(valid, ~rst) with an inverter after it, since a nor2's rise left 0.58 ns of slew at ss on
# eight loads. Where only the inverted bit can be taken, it is nor(~valid, rst), which drives one
# inverter alone, and another inverter follows for cut pins of the valid's own polarity. Each input
# is taken from the net of its tree that stays as it is and lies nearest the gate, through
# eco_bring where that net's driver does not reach.
proc reset_input {polarity inst purpose} {
    lassign [inst_centre $inst] x y
    lassign [tree_tap $::reset_taps $polarity $x $y] net
    if {$net ne "NULL"} {
        return [tap_to $net $inst "$purpose reset"]
    }
    lassign [tree_tap $::reset_taps [expr {!$polarity}] $x $y] net
    if {$net eq "NULL"} {
        error "eco: no net of the east reset tree can take a load"
    }
    set out [eco_new_net [$inst getName]_reset]
    set inverter [eco_claim inv $x $y "$purpose: reset of polarity $polarity"]
    eco_connect $inverter A [tap_to $net $inverter "$purpose reset"]
    eco_connect $inverter Y $out
    return $out
}

foreach {stream valid patterns} $streams {
    set moves [dict get $cuts $stream]
    set xs {}
    set ys {}
    foreach move $moves {
        lassign [inst_centre [[lindex $move 0] getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set taps [dict get $valid_taps $stream]
    lassign [tree_tap $taps 0 {*}$place] high high_short
    lassign [tree_tap $taps 1 {*}$place] low low_short
    # The enable of the valid's own polarity is driven where a cut pin takes it, or where cut pins
    # of inverted polarity beyond the first eight take their inverters from it.
    set high_pins [llength [lsearch -all -index 1 $moves 0]]
    set low_pins [llength [lsearch -all -index 1 $moves 1]]
    set need_load [expr {$high_pins > 0 || $low_pins > 8}]
    set load [eco_new_net eco_hold_${stream}_load]
    set load_low [eco_new_net eco_hold_${stream}_load_n]
    if {$high ne "NULL" && ($low eq "NULL" || $high_short <= $low_short)} {
        set nand [eco_claim nand2 {*}$place "$stream: not (valid and not reset)"]
        eco_connect $nand A [tap_to $high $nand "$stream valid"]
        eco_connect $nand B [reset_input 1 $nand $stream]
        eco_connect $nand Y $load_low
        if {$need_load} {
            set inverter [eco_claim inv {*}$place "$stream: load"]
            eco_connect $inverter A $load_low
            eco_connect $inverter Y $load
        }
    } elseif {$low ne "NULL"} {
        set nor [eco_claim nor2 {*}$place "$stream: valid and not reset"]
        set first [eco_new_net eco_hold_${stream}_nor]
        eco_connect $nor A [tap_to $low $nor "$stream valid inverted"]
        eco_connect $nor B [reset_input 0 $nor $stream]
        eco_connect $nor Y $first
        set inverter [eco_claim inv {*}$place "$stream: load inverted"]
        eco_connect $inverter A $first
        eco_connect $inverter Y $load_low
        if {$need_load} {
            set inverter [eco_claim inv {*}$place "$stream: load"]
            eco_connect $inverter A $load_low
            eco_connect $inverter Y $load
        }
    } else {
        error "eco: no net of the $stream valid tree can take a load"
    }

    # A driver takes at most eight cut pins. Further pins of a polarity get inverters of their own,
    # each beside its eight, from the enable of the other polarity.
    foreach polarity {0 1} driver_net [list $load $load_low] other [list $load_low $load] {
        set pins {}
        foreach move $moves {
            if {[lindex $move 1] == $polarity} {
                lassign [inst_centre [[lindex $move 0] getInst]] x y
                lappend pins [list [lindex $move 0] $x $y]
            }
        }
        set pins [lsort -integer -index 1 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            set net $driver_net
            if {$first > 0} {
                set gx [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
                set gy [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
                set net [eco_new_net eco_hold_${stream}_load_${polarity}_$first]
                set repeater [eco_claim inv $gx $gy "$stream: load of polarity $polarity, pins $first on"]
                eco_connect $repeater A $other
                eco_connect $repeater Y $net
            }
            foreach pin $group {
                set iterm [lindex $pin 0]
                eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $net
            }
        }
    }
}

eco_route
