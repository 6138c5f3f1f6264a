# Clocks, electrical limits and derates of pembroke_dsc, common to every mode

# clk: 12.82 ns (78 MHz). The constraints of a faster grade set clk_period_ns and then source
# these, so that every other line stays the same for both grades.
if {![info exists clk_period_ns]} {
    set clk_period_ns 12.82
}
create_clock -name clk -period $clk_period_ns [get_ports clk]
set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.38 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# west edge drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# east edge loads
set_load 0.030 [all_outputs]

# Every pin is held to 0.5 ns of slew, the limit that the memory view sets on most of its inputs,
# in layout and in sign-off alike. It keeps the cells well inside their own 1.5 ns, and a metal-only
# change must meet it too.
set_max_transition 0.5 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only. Their late delays and setup checks are scaled to the corner
# by the ratios of the kit's own flip-flops and buffers to typical (the plan derives them), with the
# 5% on-chip variation on top, and never by less than 1.10. Early delays take the fast corner's
# ratio, or 0.90 where that would be larger. Hold checks keep 1.10: sign-off reads a smaller early
# factor as an easier check, and the memory's hold times are negative, so this is up to 31 ps kinder
# than the kit's fast ratio, which the hold margin at the memory pins covers (the plan says more).
# With several corners loaded, as in the flow, the widest factors of those loaded apply.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_delay_late 1.10
set sram_delay_early 0.90
set sram_check_late 1.10
set sram_check_early 1.10
if {[llength [get_libs -quiet *ss_100C_1v60*]] > 0} {
    set sram_delay_late 2.10
    set sram_check_late 2.31
}
if {[llength [get_libs -quiet *ff_n40C_1v95*]] > 0} {
    set sram_delay_early 0.57
}
set_timing_derate -late -cell_delay $sram_delay_late $sram_cells
set_timing_derate -early -cell_delay $sram_delay_early $sram_cells
set_timing_derate -late -cell_check $sram_check_late $sram_cells
set_timing_derate -early -cell_check $sram_check_early $sram_cells
