# Gate netlist of a layout for eqcheck, read from Verilog, without the scan outputs that the RTL
# ties off and without taps, fill and decap

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $::env(EQ_SOURCE)
link_design $top

set block [ord::get_db_block]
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
