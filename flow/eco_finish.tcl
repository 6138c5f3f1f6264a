# Checks, timing and the final database, DEF and netlist of a changed layout, from the spliced DEF

set ::env(ECO_DEF) $::env(ECO_DIR)/spliced.def
source flow/eco_setup.tcl

set changed {}
foreach line [split [string trim [exec cat $eco_dir/reports/nets.txt]] \n] {
    set net [$block findNet $line]
    if {$net eq "NULL"} {
        error "eco: net $line is gone"
    }
    lappend changed $net
}

# Metal fill that the new wires meet on their own layer is taken out. Filler and decap cells stay.
set removed 0
set fills [$block getFills]
if {[llength $fills]} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set boxes {}
    foreach net $changed {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                set layer [$shape getTechLayer]
                set space [$layer getSpacing]
                lappend boxes [list [$layer getName] [expr {[$shape xMin] - $space}] [expr {[$shape yMin] - $space}] \
                    [expr {[$shape xMax] + $space}] [expr {[$shape yMax] + $space}]]
            }
        }
    }
    foreach fill $fills {
        set rect [$fill getRect]
        set layer [[$fill getTechLayer] getName]
        foreach box $boxes {
            lassign $box name x0 y0 x1 y1
            if {$name eq $layer && [$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
                odb::dbFill_destroy $fill
                incr removed
                break
            }
        }
    }
}
puts "eco: [llength $fills] fill shapes, $removed taken out beside new wires"

# Placement and routing rules. Opens and shorts are left to the sign-off routing check.
check_placement -verbose
detailed_route -check_only -output_drc $eco_dir/reports/check_drc.rpt
set drc [detailed_route_num_drvs]
set antennas [check_antennas]
puts "eco: $drc routing violations, $antennas antenna violations"

# The database and the DEF go first, since extraction drops the router's patches.
write_db $eco_dir/final/$top.odb
write_def $eco_dir/final/$top.def
write_verilog -remove_cells [concat [list $tap_master] [dict keys $decap_cells] $filler_cells] $eco_dir/final/$top.v

set eco_watch {}
foreach line [split [string trim [exec cat $eco_dir/reports/registers.txt]] \n] {
    lappend eco_watch [$block findInst $line]
}
eco_timing after $eco_watch

set file [open $eco_dir/reports/summary.txt w]
puts $file "gates [llength [split [string trim [exec cat $eco_dir/reports/gates.txt]] \n]]"
puts $file "nets_routed [llength $changed]"
puts $file "fill_removed $removed"
puts $file "routing_violations $drc"
puts $file "antenna_violations $antennas"
close $file
if {$drc || $antennas} {
    error "eco: the changed layout has $drc routing violations and $antennas antenna violations"
}
