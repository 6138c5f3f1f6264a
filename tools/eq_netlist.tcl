# Placed netlist for eqcheck, without the scan outputs that the RTL ties off, and without taps

source flow/config.tcl
read_liberty $slow_lib
read_liberty $sram_lib
read_db $build_dir/5_placed.odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $tap_master] $::env(EQ_NETLIST)
