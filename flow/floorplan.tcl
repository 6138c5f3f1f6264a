# Floorplan: outline, macros, pins, taps, scan flops and power grid

source flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# cell and macro area as sign-off counts them, each flip-flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_flops [$master getName]]} {
        set master [$db findMaster [dict get $scan_flops [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps take one site in every two tap distances of row, so their area grows with the core.
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_height [expr {sqrt($core_area * $aspect_ratio)}]
set core_width [expr {$core_area / $core_height}]

# The macro rows and their channels set a floor under the outline.
set sram [$db findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set least_width [expr {4 * $macro_width + 3 * $column_channel + 2 * $end_channel_min}]
set least_height [expr {2 * $macro_height + 2 * $edge_channel + $centre_channel_min}]
if {$core_width < $least_width || $core_height < $least_height} {
    puts "floorplan: core of [format %.0f $core_width] x [format %.0f $core_height] um widened to fit the macro rows"
    set core_width [expr {max($core_width, $least_width)}]
    set core_height [expr {max($core_height, $least_height)}]
}
# A grade that drops into the base's site takes the base's core as it is.
if {[llength $core_size]} {
    lassign $core_size core_width core_height
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Macros: lane 0 in the north row mirrored so that port 1 faces south, lane 1 in the south row
# with port 1 facing north, bank k in column k. The port-1 edge sits just past a routing cell
# boundary, and the west edge on the met4 track pitch.
set end_channel [expr {($core_x1 - $core_x0 - 4 * $macro_width - 3 * $column_channel) / 2.0}]
set gcell [to_dbu $gcell_size]
set pin_edge_offset [to_dbu $macro_pin_edge_offset]
set x_step [to_dbu [expr {2 * $site_width}]]
set placed {}
foreach inst $srams {
    set name [$inst getName]
    if {![regexp $sram_name_pattern $name -> lane bank] || $lane > 1 || $bank > 3} {
        error "floorplan: no lane and bank in the macro name $name"
    }
    if {[dict exists $placed $lane,$bank]} {
        error "floorplan: $name and [dict get $placed $lane,$bank] both claim lane $lane bank $bank"
    }
    dict set placed $lane,$bank $name
    set x [to_dbu [expr {$core_x0 + $end_channel + $bank * ($macro_width + $column_channel)}]]
    set x [expr {round(double($x) / $x_step) * $x_step}]
    if {$lane == 0} {
        set bottom [to_dbu [expr {$core_y1 - $edge_channel - $macro_height}]]
        set y [expr {int(floor(double($bottom + $pin_edge_offset) / $gcell)) * $gcell - $pin_edge_offset}]
        set orientation MX
    } else {
        set top [to_dbu [expr {$core_y0 + $edge_channel + $macro_height}]]
        set top [expr {int(ceil(double($top - $pin_edge_offset) / $gcell)) * $gcell + $pin_edge_offset}]
        set y [expr {$top - [$sram getHeight]}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
if {[dict size $placed] != 8} {
    error "floorplan: found [dict size $placed] macros of $sram_master, not 8"
}

# centre channel between the rows
set channel_y0 0
set channel_y1 [$core yMax]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMax] < [$core yMax] / 2 + [$core yMin] / 2} {
        set channel_y0 [expr {max($channel_y0, [$box yMax])}]
    } else {
        set channel_y1 [expr {min($channel_y1, [$box yMin])}]
    }
}
puts [format "floorplan: centre channel from y %.2f to %.2f um" [microns $channel_y0] [microns $channel_y1]]

# Pins on met3, west and east, from the middle of the centre channel outwards. A bus name stands
# for its bits, lowest first.
proc port_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $pattern} {
            return [list $name]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $pattern} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} {
        error "floorplan: no port $pattern"
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

set middle [expr {($channel_y0 + $channel_y1) / 2.0}]
set track_offset [to_dbu $pin_track_offset]
set track_pitch [to_dbu $pin_track_pitch]

# The pitch shrinks to a whole number of tracks where the fuller half of an edge needs it.
set most 0
foreach names [list $west_pins_north $west_pins_south $east_pins_north $east_pins_south] {
    set count 0
    foreach pattern $names {
        incr count [llength [port_bits $pattern]]
    }
    set most [expr {max($most, $count)}]
}
set room [expr {($channel_y1 - $channel_y0) / 2.0 / ($most + 1)}]
set pitch [expr {min([to_dbu $pin_pitch], int($room / $track_pitch) * $track_pitch)}]
puts [format "floorplan: pins %.2f um apart" [microns $pitch]]
set pinned {}
foreach {edge names direction} [list \
        0 $west_pins_north 1 \
        0 $west_pins_south -1 \
        [[$block getDieArea] xMax] $east_pins_north 1 \
        [[$block getDieArea] xMax] $east_pins_south -1] {
    set slot 0
    foreach pattern $names {
        foreach port [port_bits $pattern] {
            set y [expr {$middle + $direction * ($slot + 0.5) * $pitch}]
            set y [expr {round(($y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
            if {$y < $channel_y0 || $y > $channel_y1} {
                error "floorplan: pin $port falls outside the centre channel"
            }
            place_pin -pin_name $port -layer $pin_layer -location [list [microns $edge] [microns $y]] \
                -force_to_die_boundary
            lappend pinned $port
            incr slot
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $pinned} {
        error "floorplan: port [$bterm getName] has no place in the pin lists"
    }
}

# taps, with rows cut round the macros
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/scan_swap.tcl

# Port registers: the first registers behind each west input and the last ones before each east
# output are held in regions at the pins, so that the ports' budgets stay with the outside and
# the long wires fall between registers inside the block.
proc is_register {inst} {
    return [expr {[[$inst getMaster] getName] in [dict values $::scan_flops]}]
}

proc registers_behind {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_behind [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc registers_before {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[registers_before [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set reach [to_dbu $port_register_reach]
foreach {side direction} {west INPUT east OUTPUT} {
    set registers {}
    set pin_y0 [$core yMax]
    set pin_y1 [$core yMin]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL" || [regexp {^(clk|scan_clk|scan_en|scan_in|scan_out)} $name]} {
            continue
        }
        if {$direction eq "INPUT"} {
            set found [registers_behind [$bterm getNet] $port_logic_depth]
        } else {
            set found [registers_before [$bterm getNet] $port_logic_depth]
        }
        if {![llength $found]} {
            error "floorplan: no register within $port_logic_depth gates of port $name"
        }
        lappend registers {*}$found
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_y0 [expr {min($pin_y0, [$box yMin])}]
        set pin_y1 [expr {max($pin_y1, [$box yMax])}]
    }
    set registers [lsort -unique $registers]
    set margin [to_dbu $port_register_margin]
    if {$side eq "west"} {
        set x0 [$core xMin]
        set x1 [expr {[$core xMin] + $reach}]
    } else {
        set x0 [expr {[$core xMax] - $reach}]
        set x1 [$core xMax]
    }
    set region [odb::dbRegion_create $block ${side}_port_registers]
    odb::dbBox_create $region $x0 [expr {$pin_y0 - $margin}] $x1 [expr {$pin_y1 + $margin}]
    $region setRegionType INCLUSIVE
    foreach inst $registers {
        $region addInst $inst
    }
    puts "floorplan: [llength $registers] port registers held within [format %.0f $port_register_reach] um of the $side edge"
}

source flow/pdn.tcl
check_power_grid -net VPWR
check_power_grid -net VGND

# utilization as sign-off counts it: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_box [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "floorplan: utilization %.2f%% of %.3f mm2 (cells %.3f mm2, macros %.3f mm2)" \
    [expr {100.0 * $used / $core_box}] [expr {$core_box / 1e6}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
