# Pembroke-DSC compact derivative, the specification's limits
kind = "block"
kit = "sky130hd"
# ceiling: twice the planned 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# macro power taken for IR drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# functional clock, 78 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.38]

# scan shift clock, 25 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

# frame buffer adjacent on the west, defect merge across a channel on the east
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

# tester budget in shift, 30% of the scan period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

# eight 512x32 macros
[[goal]]
figure = "macro_area_um2"
min = 2276000

# throughput from the workload run
[[goal]]
figure = "bench_pairs_per_cycle"
min = 2.0

# turnaround and pass-2 latency: the largest over every run that prints them
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 4000

[[goal]]
figure = "bench_max_latency_cycles"
max = 6

# the smaller site of the next stepping's chip top: 3,400 x 1,280 um at most
[[goal]]
figure = "die_area_um2"
max = 4352000

[[goal]]
figure = "die_width_um"
max = 3400.0

[[goal]]
figure = "die_height_um"
max = 1280.0

# the next stepping's supply plan: 85 mW a tap on the workload at tt, from the second revision on
[[goal]]
figure = "power_mw"
max = 85.0
