# Synthesis of pembroke_dsc for gatesyn at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SWEEP_WIDTH SDC RTL_FILES..

lassign $argv out_dir sweep_width sdc
set rtl_files [lrange $argv 3 end]
set ::env(FLOW_BUILD) [file dirname $out_dir]
source flow/config.tcl
set_thread_count $threads

# libraries, macro view last because the first sets the units
read_liberty $slow_lib
read_liberty $sram_lib
set_dont_use [concat $dont_use $synthesis_dont_use]

# wire estimates from the kit's layers
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Registers keep their RTL names and are neither joined nor dropped, so that the sign-off register
# comparison can pair them, and the spare MODE bit survives as a flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter SWEEP_WIDTH=$sweep_width {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc

# Synthesis builds at a late derate of 1.20, 15% over the constraints' 1.05, and reports at theirs.
# Without that margin the sweep's column merges came out as ripple adders that met the clock only
# with ideal clocks, and the skew between a bank's clock tap and its merge's took the rest.
set_timing_derate -late -cell_delay 1.20
synthesize -effort high -stages $out_dir/stages
set_timing_derate -late -cell_delay 1.05
write_netlist $out_dir/$top.v

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
