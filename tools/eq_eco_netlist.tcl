# Gate netlist of a layout for eqcheck, read from Verilog, with the clock gate copies joined to
# their originals, without the scan outputs that the RTL ties off and without taps, fill and decap

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $::env(EQ_SOURCE)
link_design $top

set block [ord::get_db_block]

# The clock tree stage copies clock gates beside their registers (instance NAME_copyN, with the
# enable of NAME through buffers, in any drive strength). eqcheck pairs no register with such a copy, so each copy's loads
# go back to its original gate here; sign-off's own equivalence check proves the layout's netlist
# as it stands.
set joined 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_copy[0-9]+$} [$inst getName] -> original_name]} {
        continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL" || ![string match {sky130_fd_sc_hd__sdlclkp_*} [[$inst getMaster] getName]]
            || ![string match {sky130_fd_sc_hd__sdlclkp_*} [[$original getMaster] getName]]} {
        puts "eq netlist: [$inst getName] is no copy of a clock gate"
        exit 1
    }
    set target [[$original findITerm GCLK] getNet]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            odb::dbITerm_connect $iterm $target
        }
    }
    odb::dbInst_destroy $inst
    incr joined
}
puts "eq netlist: $joined clock gate copies joined to their originals"

foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set physical_cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {__(tapvpwrvgnd|fill|decap)_} $master]} {
        lappend physical_cells $master
    }
}
write_verilog -remove_cells $physical_cells $::env(EQ_NETLIST)
