# Power grid: met1 rails, met4 and met5 straps, met5 over the macros joined to their met4 rings
#
# We allow 60 mW for the cells, several times what the placed design shows at default activity
# before its clock tree, and 6 mW for each macro: 110 mW, or 60 mA at 1.8 V, which is 0.01 mA per
# 1,000 um2 of the 5.8 mm2 core. A 1.6 um met5 strap (0.018 ohm/um) every 27.2 um, fed at both ends
# of its 3.4 mm, drops J x pitch x r x L^2 / 8 = 7 mV, 0.4% of the supply. Between two met5 straps
# a 1.6 um met4 strap every 55.2 um drops under 0.01 mV, and so does a met1 rail between two met4
# straps. The drop stays under 1% with twice the density in the centre channel, within the 3% per
# rail, so the met4 pitch is set by the tracks that it takes from signals (about a tenth of met4).

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# standard cell grid, with its met5 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros: the core's met5 straps cross them and drop onto their met4 rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# More via4 cuts where the straps cross the macros' rings
#
# A 1.74 um ring under a 1.6 um strap holds one cut. For more, a met4 patch under the strap widens
# the ring towards the macro's nearer edge, and the added cuts sit on it at the kit's cut pitch. The
# ground ring is the outer one, so its patch takes the 1.36 um gap to the macro's edge, and the halo
# beyond it from the third cut on. The power ring lies 1.66 um inside the ground ring, and that gap
# has room for one more cut at the met4 spacing from the ground ring.
#
# Each patch is kept clear of every pin, supply shape and obstruction of the macro that is not its
# own net, as the abstract that the flow reads draws them, since the router's checker reads the
# same abstract. The kit's abstract obstructs met4 in a thin strip in each gap, which is what
# remains of an obstruction over the whole macro once its rings are cut out with a 0.6 um margin.
# The macro's layout has no met4 there, but with these strips in the abstract no patch fits, so a
# grade that sets more cuts must read a copy of the abstract without them (flow/sram_lef_gaps.py).
if {$ring_crossing_cuts > 1} {
    set tech [ord::get_db_tech]
    set met4 [$tech findLayer met4]
    set via4 [$tech findLayer via4]
    set met5 [$tech findLayer met5]
    set met4_spacing [$met4 getSpacing]
    set halo [to_dbu $macro_halo]
    set half_strap [expr {[to_dbu $strap_width] / 2}]

    # cut, pitch and enclosures of the kit's via4 rule
    set rule [$tech findViaGenerateRule M4M5_PR]
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        set layer_rule [$rule getViaLayerRule $index]
        switch [[$layer_rule getLayer] getName] {
            met4 {set met4_enclosure [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]}
            met5 {set met5_enclosure [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]}
            via4 {
                set half_cut [expr {[[$layer_rule getRect] dx] / 2}]
                set cut_pitch [lindex [$layer_rule getSpacing] 0]
            }
        }
    }
    if {$half_strap - $half_cut < $met5_enclosure} {
        error "power grid: a [format %g $strap_width] um strap cannot enclose a via4 cut"
    }

    # one cut, its met4 and met5 as wide as the strap
    set crossing_via [odb::dbVia_create $block ring_crossing_via4]
    odb::dbBox_create $crossing_via $met4 [expr {-$half_cut - $met4_enclosure}] -$half_strap \
        [expr {$half_cut + $met4_enclosure}] $half_strap
    odb::dbBox_create $crossing_via $via4 -$half_cut -$half_cut $half_cut $half_cut
    odb::dbBox_create $crossing_via $met5 [expr {-$half_cut - $met5_enclosure}] -$half_strap \
        [expr {$half_cut + $met5_enclosure}] $half_strap

    # met4 of the macros' pins and of the supplies near them, by net, and the met5 straps
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend macros $inst
        }
    }
    set pins [dict create]
    set nearby [dict create]
    foreach inst $macros {
        set shapes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set name [expr {$net eq "NULL" ? "pin [[$iterm getMTerm] getName]" : [$net getName]}]
            foreach {layer rect} [concat {*}[$iterm getGeometries]] {
                if {$layer eq $met4} {
                    lappend shapes [list $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        dict set pins $inst $shapes
        set transform [$inst getTransform]
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] eq $met4} {
                set rect [$obstruction getBox]
                $transform apply $rect
                lappend shapes [list "an obstruction of the macro" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        dict set nearby $inst $shapes
    }
    set straps [dict create VPWR {} VGND {}]
    foreach name {VPWR VGND} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set shape [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box getTechLayer] eq $met5} {
                    dict lappend straps $name $shape
                } elseif {[$box getTechLayer] eq $met4} {
                    foreach inst $macros {
                        set bbox [$inst getBBox]
                        if {[$box xMax] > [$bbox xMin] - 2 * $halo && [$box xMin] < [$bbox xMax] + 2 * $halo &&
                            [$box yMax] > [$bbox yMin] - 2 * $halo && [$box yMin] < [$bbox yMax] + 2 * $halo} {
                            dict lappend nearby $inst $shape
                        }
                    }
                }
            }
        }
    }

    # pdngen's cuts on the rings
    set crossings {}
    foreach name {VPWR VGND} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                    continue
                }
                set via [$box getBlockVia]
                if {[$via getBottomLayer] ne $met4 || [$via getTopLayer] ne $met5} {
                    continue
                }
                lassign [$box getViaXY] x y
                foreach inst $macros {
                    foreach shape [dict get $pins $inst] {
                        lassign $shape net x0 y0 x1 y1
                        if {$net eq $name && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                            lappend crossings [list $name $inst $x $y $x0 $x1]
                        }
                    }
                }
            }
        }
    }

    # patches and cuts, each checked before it is made
    set added 0
    set swires [dict create]
    foreach crossing $crossings {
        lassign $crossing name inst x y ring_x0 ring_x1
        set bbox [$inst getBBox]
        set step [expr {$x - [$bbox xMin] < [$bbox xMax] - $x ? -$cut_pitch : $cut_pitch}]
        set outer [expr {$x + ($ring_crossing_cuts - 1) * $step}]
        if {$step < 0} {
            set patch [list [expr {$outer - $half_cut - $met4_enclosure}] [expr {$y - $half_strap}] $ring_x1 [expr {$y + $half_strap}]]
        } else {
            set patch [list $ring_x0 [expr {$y - $half_strap}] [expr {$outer + $half_cut + $met4_enclosure}] [expr {$y + $half_strap}]]
        }
        lassign $patch px0 py0 px1 py1
        set place "([microns $x], [microns $y]) on [$inst getName]"
        if {$px0 < [$bbox xMin] - $halo || $px1 > [$bbox xMax] + $halo} {
            error "power grid: the $name patch at $place leaves the macro's halo"
        }
        foreach shape [dict get $nearby $inst] {
            lassign $shape net x0 y0 x1 y1
            if {$net ne $name && $x0 < $px1 + $met4_spacing && $x1 > $px0 - $met4_spacing &&
                $y0 < $py1 + $met4_spacing && $y1 > $py0 - $met4_spacing} {
                error "power grid: the $name patch at $place comes within [microns $met4_spacing] um of $net on met4\
                    ([microns $x0] [microns $y0] [microns $x1] [microns $y1])"
            }
        }
        set cuts {}
        for {set count 1} {$count < $ring_crossing_cuts} {incr count} {
            set cut_x [expr {$x + $count * $step}]
            set held 0
            foreach shape [dict get $straps $name] {
                lassign $shape net x0 y0 x1 y1
                if {$x0 <= $cut_x - $half_cut - $met5_enclosure && $cut_x + $half_cut + $met5_enclosure <= $x1 &&
                    $y0 <= $y - $half_strap && $y + $half_strap <= $y1} {
                    set held 1
                }
            }
            if {!$held} {
                error "power grid: no $name strap on met5 covers the cut at ([microns $cut_x], [microns $y]) on [$inst getName]"
            }
            lappend cuts $cut_x
        }
        if {![dict exists $swires $name]} {
            dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
        }
        set swire [dict get $swires $name]
        odb::dbSBox_create $swire $met4 $px0 $py0 $px1 $py1 STRIPE
        foreach cut_x $cuts {
            odb::dbSBox_create $swire $crossing_via $cut_x $y STRIPE
            incr added
        }
    }
    if {![llength $crossings]} {
        error "power grid: no strap crosses a macro's ring"
    }
    puts "power grid: [llength $crossings] crossings of a strap and a macro's ring, $ring_crossing_cuts via4 cuts each ($added added)"
}
