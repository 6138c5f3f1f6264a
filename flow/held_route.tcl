# Routing of changed nets with the wiring of every other net held. The changed nets lose their wires
# and the layout is written as DIR/patched.def. Every other net with wires then becomes a special net
# whose shapes the routers must keep clear of, the changed nets are routed, and their wiring is
# written to DIR/routed_nets.def, with their names in DIR/reports/nets.txt, for eco_splice.py to put
# into the patched DEF.
proc wire_to_special {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$shape getBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$via ne "NULL"} {
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

# Held nets whose wires lie within a margin of a violation the router left
proc nets_near_violations {report nets margin} {
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
                expr {round($value * $::dbu)}
            }]
        }
    }
    close $file
    set near {}
    foreach net $nets {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
                        lappend near $net
                        break
                    }
                }
                if {[lsearch -exact $near $net] >= 0} {
                    break
                }
            }
        }
    }
    return $near
}

# Where the router can't close beside held wires, the held nets next to what it left are released
# and routed again with the changed nets, one round at a time. Returns the nets that were routed.
proc held_route {touched dir rounds release_margin route_args} {
    global block

    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "held route: [llength $touched] nets to route"
    write_def $dir/patched.def

    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0 || [$net getWire] eq "NULL"} {
            continue
        }
        wire_to_special $net
        lappend held_nets $net
    }
    puts "held route: [llength $held_nets] nets held as special nets"

    dict for {layer adjustment} $::global_route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set instances [llength [$block getInsts]]
    for {set round 1} {1} {incr round} {
        global_route -allow_congestion
        detailed_route -output_drc $dir/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
            {*}$route_args
        set violations [detailed_route_num_drvs]
        if {[llength [$block getInsts]] != $instances} {
            error "held route: the router added [expr {[llength [$block getInsts]] - $instances}] cells"
        }
        puts "held route: round $round, [llength $touched] nets routed, $violations routing violations"
        if {$violations == 0 || $round == $rounds} {
            break
        }
        set released [nets_near_violations $dir/reports/route_drc.rpt $held_nets $release_margin]
        foreach net $released {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            $net clearSpecial
            set held_nets [lsearch -all -inline -not -exact $held_nets $net]
            lappend touched $net
            puts "held route: released [$net getName]"
        }
        if {![llength $released]} {
            break
        }
    }

    set file [open $dir/reports/nets.txt w]
    foreach net $touched {
        puts $file [$net getName]
    }
    close $file

    # Held shapes may be router patches that a special wire can't describe in DEF, and only the
    # changed nets' wiring is taken from here.
    foreach net $held_nets {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    write_def $dir/routed_nets.def
    return $touched
}
