# Scan chains stitched by location after a first, rough placement

set start_stage 1_floorplan
source flow/setup.tcl
set block [ord::get_db_block]

# A rough spread by wire length alone is enough to order the flops.
global_placement -density $place_density -overflow 0.3 -skip_routability

# The chains are horizontal bands of equal length, south to north. Each runs from its scan_in
# pin on the west edge to its scan_out pin on the east edge, up and down columns of flops.
set scan_masters [dict values $scan_flops]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan: $count flops for $scan_chains chains"
}

# An output pin's driver that nothing else reads goes with its net, back to the tie cell.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {$iterm getNet} else continue
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread $input
        }
    }
}

set column [expr {round($scan_column_width * [$block getDefUnits])}]
set chain_file [open $build_dir/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set band [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # serpentine: up the even columns, down the odd ones
    set ordered {}
    foreach flop $band {
        lassign $flop inst x y
        set index [expr {$x / $column}]
        lappend ordered [list $inst $index [expr {$index % 2 ? -$y : $y}]]
    }
    set ordered [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {lindex $flop 0}]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    puts $chain_file "chain $chain [llength $ordered] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $ordered {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q[$inst getId]"]
            $q connect $net
        }
        puts $chain_file "  [$inst getName]"
    }

    # The last flop drives the scan output in place of its tie-off.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        remove_unread $old
    }
    $scan_out connect $net
    puts "scan: chain $chain of [llength $ordered] flops"
}
close $chain_file

write_db $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
