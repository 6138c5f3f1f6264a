# Change B: a sticky STATUS bit 4, set by the saturation event register of any bank and cleared by
# a read of STATUS that is carried out

source flow/eco_setup.tcl

# Nets are found by their function: a net's cone is simulated over random patterns from the
# registers at its ends, and its values are compared with those that the RTL gives. Every end gets
# one vector, shared by all cones.
expr {srand(1)}
set width 256
set ones [expr {(1 << $width) - 1}]
set vectors {}

proc ends_with {state preset} {
    global vectors width
    set ends $preset
    foreach name [dict values [dict get $state ends]] {
        if {[dict exists $ends $name]} {
            continue
        }
        if {![dict exists $vectors $name]} {
            dict set vectors $name [random_vector $width]
        }
        dict set ends $name [dict get $vectors $name]
    }
    return $ends
}

# the matching net of a polarity whose driver reaches farthest, or NULL
proc pick {matches polarity} {
    set best NULL
    dict for {net sense} $matches {
        if {$sense == $polarity && ($best eq "NULL" || [reach $net] > [reach $best])} {
            set best $net
        }
    }
    return $best
}

proc closest {matches polarity x y} {
    set best {}
    dict for {net sense} $matches {
        lassign [driver_place $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$sense == $polarity && (![llength $best] || $distance < [lindex $best 1])} {
            set best [list $net $distance]
        }
    }
    return [expr {[llength $best] ? [lindex $best 0] : "NULL"}]
}

# Saturation event of a bank: its register loads the detect (all 16 bits of the selected count are
# ones) unless the reset is high. The word select takes the count from one of six sources by the
# one-hot select_count register, in the bank's order. The patterns give each bank a one-hot select,
# and half the selected counts are full while the others lack one bit.
set count_sources {read_word 0 read_word 16 near_count 0 near_other 0 far_count 0 far_other 0}

proc count_patterns {bank} {
    global width count_sources
    set preset {}
    set full 0
    for {set p 0} {$p < $width} {incr p} {
        set bits {}
        set source [expr {int(rand() * 7)}]
        for {set k 0} {$k < 6} {incr k} {
            dict set bits "$bank.select_count\[$k\]" [expr {$k == $source}]
        }
        foreach word {read_word near_count near_other far_count far_other} size {32 16 16 16 16} {
            for {set i 0} {$i < $size} {incr i} {
                dict set bits "$bank.$word\[$i\]" [expr {rand() < 0.9}]
            }
        }
        if {$source < 6} {
            lassign [lrange $count_sources [expr {2 * $source}] [expr {2 * $source + 1}]] word offset
            set saturated [expr {rand() < 0.5}]
            set zero [expr {int(rand() * 16)}]
            for {set i 0} {$i < 16} {incr i} {
                dict set bits "$bank.$word\[[expr {$i + $offset}]\]" [expr {$saturated || $i != $zero}]
            }
            set full [expr {$full | ($saturated << $p)}]
        }
        dict for {name bit} $bits {
            dict set preset $name [expr {([dict exists $preset $name] ? [dict get $preset $name] : 0) | ($bit << $p)}]
        }
    }
    return [list $preset $full]
}

# The bank's register whose next value is the detect while the reset is low, and 0 while it is high
proc event_register {bank} {
    global width ones eco_registers
    lassign [count_patterns $bank] preset full

    # The detect itself must be among the count logic's nets, or the patterns are wrong.
    set state [cone [pin_net [eco_register "$bank.near_count\[0\]"] D] 40]
    set values [simulate $state [ends_with $state $preset] $width]
    if {![dict size [nets_matching $state $values $full $width]]} {
        error "eco: no saturation detect in the count logic of $bank"
    }

    set found {}
    dict for {name inst} $eco_registers {
        if {![string match "$bank.*" $name] || [$inst findITerm D] eq "NULL"} {
            continue
        }
        set state [cone [pin_net $inst D] 40]
        set resets [lsearch -all -inline -glob [dict values [dict get $state ends]] u_reset.*]
        if {![llength $resets]} {
            continue
        }
        set low $preset
        set high $preset
        foreach reset $resets {
            dict set low $reset 0
            dict set high $reset $ones
        }
        set next [pin_net $inst D]
        if {[dict get [simulate $state [ends_with $state $low] $width] $next] == $full
            && [dict get [simulate $state [ends_with $state $high] $width] $next] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: $bank has [llength $found] saturation event registers, not 1: the base must keep the\
            register that Change B reads"
    }
    return [lindex $found 0]
}

set events {}
foreach name [dict keys $eco_registers] {
    if {[regexp {^(u_bank_r\d+_c\d+)\.near_count\[0\]$} $name -> bank]} {
        set register [event_register $bank]
        set net [pin_net $register Q]
        puts "eco: $bank saturation event [cone_end_name $net] at\
            [lmap value [driver_place $net] {format %.1f [microns $value]}]"
        dict set events $bank [list $net 1]
    }
}
if {[dict size $events] != 8} {
    error "eco: [dict size $events] banks found, not 8"
}

# STATUS in the configuration unit. The orphan bit is sticky like the new one:
#   orphan' = ~rst & (event | (orphan & ~read_status))
# so with the reset low, the bit high and no event its next value is ~read_status, and with
# reg_read high as well, ~(request_index == STATUS).
set orphan [eco_register u_config.status_orphan]
set orphan_event u_input.ev_drop_orphan
set state [cone [pin_net $orphan D] 40]
set resets [lsearch -all -inline -glob [dict values [dict get $state ends]] u_reset.*]
if {[llength $resets] != 1} {
    error "eco: the orphan bit's cone has the resets {$resets}"
}
set reset_end [lindex $resets 0]
set fixed [list $reset_end 0 u_config.status_orphan $ones $orphan_event 0]
set values [simulate $state [ends_with $state $fixed] $width]
set not_read [dict get $values [pin_net $orphan D]]
set matches [nets_matching $state $values $not_read $width [dict keys $fixed]]
lassign [inst_centre $orphan] ox oy
set not_read_net [closest $matches 1 $ox $oy]
if {$not_read_net eq "NULL"} {
    error "eco: no net of the STATUS read decode"
}

dict set fixed u_config.reg_read $ones
set values [simulate $state [ends_with $state $fixed] $width]
set matches [nets_matching $state $values [expr {~[dict get $values $not_read_net] & $ones}] $width [dict keys $fixed]]
set status_index [closest $matches 1 $ox $oy]
if {$status_index eq "NULL"} {
    error "eco: no net of the STATUS index decode"
}
set status_index_vector [dict get $values $status_index]

set state [cone [pin_net $orphan D] 40]
set values [simulate $state [ends_with $state {}] $width]
set matches [nets_matching $state $values [dict get $vectors $reset_end] $width]
set reset [closest $matches 1 $ox $oy]
if {$reset eq "NULL"} {
    error "eco: no reset net beside the STATUS register"
}

# Bit 4 of the register read: local_capture loads it when request_valid is high. With the STATUS
# index it is 0 in the base, so the new bit can take its place there.
set capture [eco_register "u_config.local_capture\[4\]"]
set state [cone [pin_net $capture D] 40]
set fixed [list u_config.request_valid $ones "u_config.local_capture\[4\]" 0]
set values [simulate $state [ends_with $state $fixed] $width]
set read_bit [dict get $values [pin_net $capture D]]
set matches [nets_matching $state $values $read_bit $width [dict keys $fixed]]
if {$read_bit & $status_index_vector} {
    error "eco: bit 4 of the register read is not 0 at the STATUS index"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the read-bit net nearest its loads: every load that is no buffer of the same value moves
set read_net NULL
dict for {net sense} $matches {
    if {$sense != 1} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $matches [output_net [$iterm getInst]]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        if {$read_net ne "NULL"} {
            error "eco: the register read bit 4 has loads on two nets"
        }
        set read_net $net
        set read_loads $loads
    }
}
if {$read_net eq "NULL"} {
    error "eco: no net of register read bit 4"
}

foreach {label net} [list "reset" $reset "not read_status" $not_read_net "STATUS index" $status_index \
    "read bit 4" $read_net] {
    puts "eco: $label [$net getName] at [lmap value [driver_place $net] {format %.1f [microns $value]}]"
}

# Logic of the change. A node is a net, its polarity (1 where the net carries the value itself) and
# the place of its driver. Mux cells keep their unused inputs on the group's tie net, which is low.
proc node_of {net polarity} {
    return [list $net $polarity [driver_place $net]]
}

proc gate_net {inst} {
    return [eco_new_net "[$inst getName]_out"]
}

# OR of two nodes in one gate, whose output polarity follows the inputs':
#   both inverted:  a | b = nand(~a, ~b)          nand2, true
#   both true:      ~(a | b) = nor(a, b)          nor2, inverted
#   mixed:          ~(a | b) = a ? 0 : ~b         mux2, inverted
proc or_node {a b x y purpose} {
    incr ::logic_left -1
    lassign $a a_net a_polarity
    lassign $b b_net b_polarity
    if {$a_polarity == $b_polarity} {
        set kind [expr {$a_polarity ? "nor2" : "nand2"}]
        set gate [eco_claim $kind $x $y $purpose]
        set out [gate_net $gate]
        eco_connect $gate A $a_net
        eco_connect $gate B $b_net
        eco_connect $gate Y $out
        return [node_of $out [expr {!$a_polarity}]]
    }
    set gate [eco_claim mux2 $x $y $purpose]
    set out [gate_net $gate]
    if {!$a_polarity} {
        lassign [list $b_net $a_net] a_net b_net
    }
    eco_connect $gate S $a_net
    eco_connect $gate A0 $b_net
    eco_connect $gate X $out
    return [node_of $out 0]
}

proc repeat {node x y purpose} {
    lassign $node net polarity
    set gate [eco_claim inv $x $y $purpose]
    set out [gate_net $gate]
    eco_connect $gate A $net
    eco_connect $gate Y $out
    return [node_of $out [expr {!$polarity}]]
}

# The OR tree runs as a trunk along the centre channel, at the height of the STATUS register, from
# the westmost event to the register. Events whose registers stand within a tap's width along x
# join the trunk together at one tap, each over a stub of its own.
set tap_width 250.0
lassign [inst_centre $orphan] status_x status_y
set sources [lsort -real -index 0 [lmap event [dict values $events] {
    list [lindex [driver_place [lindex $event 0]] 0] $event
}]]
set taps {}
set members {}
set first_x {}
foreach source $sources {
    lassign $source x event
    if {[llength $first_x] && [microns [expr {$x - $first_x}]] > $tap_width} {
        lappend taps $members
        set members {}
        set first_x {}
    }
    if {![llength $first_x]} {
        set first_x $x
    }
    lappend members $event
}
lappend taps $members
set tap_places {}
foreach members $taps {
    set xs [lmap event $members {lindex [driver_place [lindex $event 0]] 0}]
    lappend tap_places [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $status_y]
}

# Edges of the tree, each with its source's driver: a bank's event register, or the NAND2 that ends
# a tap.
set logic_gates [expr {1 + 3 + 1 + [dict size $events] - 1}]
set edges {}
set edge_drivers {}
foreach members $taps place $tap_places {
    lassign $place tx ty
    foreach event $members {
        set net [lindex $event 0]
        lassign [driver_place $net] dx dy
        dict set edges "event [$net getName]" [microns [expr {abs($dx - $tx) + abs($dy - $ty)}]]
        dict set edge_drivers "event [$net getName]" $net
    }
}
for {set k 1} {$k < [llength $tap_places]} {incr k} {
    lassign [lindex $tap_places [expr {$k - 1}]] px py
    lassign [lindex $tap_places $k] tx ty
    dict set edges "trunk $k" [microns [expr {abs($tx - $px) + abs($ty - $py)}]]
    dict set edge_drivers "trunk $k" nand2
}
lassign [lindex $tap_places end] px py
dict set edges "trunk status" [microns [expr {abs($status_x - $px) + abs($status_y - $py)}]]
dict set edge_drivers "trunk status" nand2

# A repeater stands in the free group nearest its target, which can be half the groups' pitch (the
# median distance to the nearest group) away. The first stretch of an edge is cut by that much. The
# inverters' stretches are not, since their reach is planned for an input slew of 0.5 ns and they
# see far less.
set spacings {}
dict for {group centre} $group_centres {
    lassign $centre gx gy
    set nearest {}
    dict for {other place} $group_centres {
        lassign $place ox oy
        set span [expr {abs($gx - $ox) + abs($gy - $oy)}]
        if {$other ne $group && (![llength $nearest] || $span < $nearest)} {
            set nearest $span
        }
    }
    lappend spacings $nearest
}
set group_pitch [microns [lindex [lsort -integer $spacings] [expr {[llength $spacings] / 2}]]]
puts [format "eco: spare groups %.1f um apart" $group_pitch]

# reach of a fresh spare gate of a kind, with no load yet
proc master_reach {kind} {
    foreach {name master count} $::spare_group {
        if {$name eq $kind} {
            break
        }
    }
    set resistance [get_property [lindex [get_lib_pins $master/Y] 0] drive_resistance]
    return [expr {($::eco_slew_budget / $resistance - $::eco_pin_load) / $::eco_wire_load}]
}

set inverter_reach [master_reach inv]
set edge_reaches {}
set repeaters {}
dict for {edge length} $edges {
    set driver [dict get $edge_drivers $edge]
    set first [expr {$driver eq "nand2" ? [master_reach nand2] : [reach $driver]}]
    set first [expr {min($length, max(0.0, $first - $group_pitch / 2))}]
    dict set edge_reaches $edge $first
    dict set repeaters $edge [expr {int(ceil(($length - $first) / $inverter_reach))}]
    puts [format "eco: edge %-36s %7.1f um, first repeater at %6.1f um, %d repeaters" $edge $length $first \
        [dict get $repeaters $edge]]
}
set planned_left [tcl::mathop::+ {*}[dict values $repeaters]]
if {[llength $eco_claimed] + $logic_gates + $planned_left > $eco_gate_budget} {
    error "eco: the plan needs [expr {$logic_gates + $planned_left}] gates, over the budget of $eco_gate_budget"
}

# Inverters along an edge: the first within its driver's reach of the source, and the others evenly
# spaced from there, each within an inverter's reach of the one before. Where the far end wants a polarity, one more inverter gives it
# while the budget allows. Otherwise the edge keeps its count, since one fewer would overload a
# driver, and the OR gate takes the other polarity with a mux2.
proc along {node x y edge purpose {want -1}} {
    set count [dict get $::repeaters $edge]
    set length [dict get $::edges $edge]
    incr ::planned_left [expr {-$count}]
    lassign [lindex $node 2] sx sy
    if {$want >= 0 && ([lindex $node 1] ^ ($count % 2)) != $want
        && [llength $::eco_claimed] + $::logic_left + $::planned_left + $count + 1 <= $::eco_gate_budget} {
        incr count
    }
    set start [expr {$length > 0 ? [dict get $::edge_reaches $edge] / $length : 0.0}]
    for {set i 1} {$i <= $count} {incr i} {
        set share [expr {$start + (1.0 - $start) * ($i - 1) / $count}]
        set node [repeat $node [expr {$sx + ($x - $sx) * $share}] [expr {$sy + ($y - $sy) * $share}] "$purpose, repeater $i"]
    }
    return $node
}

set eco_watch [list $capture]
eco_timing before $eco_watch

# At each tap the trunk and the stubs are ORed one after the other, the gates alternating between
# NAND2 on inverted inputs and NOR2 on true ones, and every input is brought in the polarity that the
# next gate wants. The first input's polarity makes the tap's last gate a NAND2, whose output drives
# the next stretch of trunk.
set logic_left $logic_gates
set trunk {}
set k 0
foreach members $taps place $tap_places {
    lassign $place tx ty
    set inputs {}
    if {[llength $trunk]} {
        lappend inputs [list $trunk "trunk $k" "trunk to tap $k"]
    }
    foreach event $members {
        lassign $event net polarity
        lappend inputs [list [node_of $net $polarity] "event [$net getName]" "event [$net getName]"]
    }
    set merges [expr {[llength $inputs] - 1}]
    set want [expr {$merges > 0 ? ($merges - 1) % 2 : -1}]
    set node {}
    foreach input $inputs {
        lassign $input source edge purpose
        set arrived [along $source $tx $ty $edge $purpose $want]
        if {[llength $node]} {
            set node [or_node $node $arrived $tx $ty "tap $k"]
        } else {
            set node $arrived
        }
        set want [lindex $node 1]
    }
    set trunk $node
    incr k
}
set saturated [along $trunk $status_x $status_y "trunk status" "trunk to STATUS"]

# The sticky bit. A read that is carried out loads the event, else the event or the bit:
#   bit' = ~rst & (saturated | (bit & ~read_status))
set flop [eco_claim flop $status_x $status_y "STATUS bit 4"]
lassign [inst_centre $flop] status_x status_y
set bit [pin_net $flop Q]
set status_next [eco_new_net eco_b_status_next]

set kept [eco_claim mux2 $status_x $status_y "bit and not read_status"]
set kept_net [gate_net $kept]
eco_connect $kept S $not_read_net
eco_connect $kept A1 $bit
eco_connect $kept X $kept_net

lassign $saturated saturated_net saturated_polarity
if {$saturated_polarity} {
    set hold [eco_claim nor2 $status_x $status_y "not (saturated or kept)"]
    set hold_net [gate_net $hold]
    eco_connect $hold A $saturated_net
    eco_connect $hold B $kept_net
    eco_connect $hold Y $hold_net
} else {
    set hold [eco_claim mux2 $status_x $status_y "not (saturated or kept)"]
    set hold_net [gate_net $hold]
    eco_connect $hold S $kept_net
    eco_connect $hold A0 $saturated_net
    eco_connect $hold X $hold_net
}

set next [eco_claim nor2 $status_x $status_y "reset or not set"]
eco_connect $next A $reset
eco_connect $next B $hold_net
eco_connect $next Y $status_next
eco_connect $flop D $status_next

# register read bit 4: the new bit at the STATUS index
set read [eco_claim mux2 {*}[driver_place $read_net] "read bit 4 at the STATUS index"]
set read_bit_net [gate_net $read]
eco_connect $read A0 $read_net
eco_connect $read A1 $bit
eco_connect $read S $status_index
eco_connect $read X $read_bit_net
foreach iterm $read_loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $read_bit_net
}
lappend eco_watch $flop

eco_route
