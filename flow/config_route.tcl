# Settings of the stages after placement: spare cells, clock tree, routing, fill and views

# corners
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_libs [dict create slow $slow_lib fast $fast_lib]

# Extraction uses the kit's rules as sign-off does: the widest wires at the slow corner and the
# narrowest at the fast one. The rules hold no via resistance, so the kit's figures (ohms a cut) are
# set on the technology.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rcx [dict create slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
    fast $rcx_dir/rules.openrcx.sky130A.min.calibre \
    typical $rcx_dir/rules.openrcx.sky130A.nom.calibre]
set via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Spare cells. A metal-only change can add no buffer, so its gates are of drive 4: an inverter
# repeats a net over about 340 um within 0.5 ns of slew at ss, and still loads a weak driver that
# it takes a signal from with only 9 fF.
set spare_prefix spare
set spare_group {
    nand2 sky130_fd_sc_hd__nand2_4 4
    nor2 sky130_fd_sc_hd__nor2_4 4
    inv sky130_fd_sc_hd__inv_4 4
    mux2 sky130_fd_sc_hd__mux2_4 2
    flop sky130_fd_sc_hd__sdfxtp_4 2
    tie sky130_fd_sc_hd__conb_1 1
}

# Every cell must lie within 150 um of a group. Groups are spread until every site of the rows is
# within this distance of a group centre along x plus y, which leaves room for the group's own spread.
set spare_reach 135.0

# Spares must be 3% of the placed instances at the end. The clock tree, hold repair and antenna
# diodes still add cells, so the grid is made fine enough for this share of the instances now.
set spare_share 0.036

# width of a group's block of cells before it is legalized
set spare_block_width 26.0

# Clock tree: a trunk from the clock mux to the middle of the core, halved three times along the
# centre channel into eight slice taps, a tap for each bank and its memory, and leaf trees from the
# taps and the clock gates. The leaf trees are built to the same skew limit that the clock report
# holds the routed layout to.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.15

# Trunk cells drive at most clock_trunk_reach of wire each. Inverters are about twice as fast as
# buffers of the same size on these loads, so only the root beside the mux is a buffer.
set clock_trunk_root sky130_fd_sc_hd__clkbuf_16
set clock_trunk_inverter sky130_fd_sc_hd__clkinv_16
set clock_trunk_reach 1000.0
set clock_tap_levels 3

# Clock gates are copied for each slice and each group of clock_gate_copy_max registers, and
# parts under clock_gate_copy_min registers stay with the gate. A layout may also split parts wider
# than clock_gate_copy_span um; the base does not.
set clock_gate_copy_min 4
set clock_gate_copy_max 64
set clock_gate_copy_span {}

# Balancing: cell sizes that a tap, a clock gate or a leaf buffer may take, from the fastest, the
# delay cells, and the slew above which a tap or gate keeps its size.
set clock_tap_sizes {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
set clock_gate_sizes {4 2 1}
set clock_leaf_sizes {16 12 8 6 4 2}
set clock_pad_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_pad_tolerance 0.02
set clock_branch_max_slew 0.35
set clock_size_max_slew {}

# Corrections stop after clock_balance_steps, or once the skew on the trial routes is
# clock_balance_margin under the limit. Branches whose earliest pin lies within clock_balance_band
# of the earliest move together. Trial routes are global unless clock_balance_detailed is set,
# which routes and extracts each trial at about twice the run time.
set clock_balance_steps 40
set clock_balance_margin 0.03
set clock_balance_band 0.03
set clock_balance_detailed 0

# Balancing on the final routes: after detailed routing, each round extracts the layout, resizes
# clock cells one step at a time while the skew at the registers falls on those wires, and routes the
# resized cells' nets again with every other net held. Rounds stop when the skew no longer falls.
set clock_balance_rounds 6
set clock_balance_moves 400
set clock_balance_levels 8
set clock_balance_clearance 0.02
set clock_balance_max_slew 0.35
set clock_balance_route_rounds 4
set clock_balance_route_args {}
set clock_balance_pin_layers {li1 met1 met2}
set clock_balance_max_move 10.0
set clock_balance_macros 0

# Trim after the balancing rounds, in rounds on the final wires as theirs are. Each round places a
# window clock_trim_skew wide over the arrivals and moves the leaves outside it in by differences:
# swaps between masters of one kind in clock_trim_masters, judged on the extracted wires; a
# register moved from a late leaf to an early one within clock_trim_register_reach that carries the
# same clock (the nearest clock_trim_register_tries are tried); and a longer or shorter leaf wire,
# made by moving the leaf's driver to a free place within clock_trim_rows rows and
# clock_trim_max_detour of it. clock_trim_wire_delay is the delay of a micron of leaf wire behind a
# drive-16 cell at ss (0.01 ns per 55 um), from which the lengths in clock_trim_detour_scales are
# tried. Nets longer than clock_trim_net_length, and signal nets within clock_trim_keep_out of the
# trunk, are never trimmed or routed again. A round makes at most clock_trim_batch trims, and the
# next keeps them only where the routed layout is better. The trim is off unless a grade's settings
# turn it on.
set clock_trim 0
set clock_trim_skew 0.13
set clock_trim_rounds 40
set clock_trim_batch 8
set clock_trim_moves 60
set clock_trim_max_slew 0.2
set clock_trim_wire_delay 0.00018
set clock_trim_max_detour 150.0
set clock_trim_rows 2
set clock_trim_net_length 300.0
set clock_trim_keep_out 10.0
set clock_trim_detour_min 0.002
set clock_trim_detour_scales {0.5 1.0 1.5 2.0 3.0}
set clock_trim_register_reach 200.0
set clock_trim_register_tries 3
# Where clock_trim_register_from_pins is 1, the reach counts from the register to the driver of
# the leaf that takes it, and the clock_trim_register_leaves nearest leaves are tried; otherwise it
# counts between the two leaves' drivers (the grade's trim).
set clock_trim_register_from_pins 0
set clock_trim_register_leaves 4

# Where clock_rebalance is 1, the balancing rounds run a second time on the trimmed layout (stage
# 9_rebalance). Otherwise the trimmed layout goes on to fill as it is.
set clock_rebalance 0
set clock_trim_detour_slew 0.02
set clock_trim_inset 0.003
set clock_trim_masters {
    {buf_2 buf_4 buf_6 buf_8 buf_12 buf_16 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
    {inv_2 inv_4 inv_6 inv_8 inv_12 inv_16 clkinv_2 clkinv_4 clkinv_8 clkinv_16}
    {sdlclkp_1 sdlclkp_2 sdlclkp_4}
}

# Families that a balanced clock cell may take, each from its slowest master to its fastest: a
# change takes the next master of its own family, or the one of the same drive in another family of
# its group. Delay buffers extend the clock buffers below their smallest size. The smallest cells
# are left out, since the router can't reach their pins beside some neighbours.
set clock_balance_groups {
    {clkbuf {clkdlybuf4s50_2 clkdlybuf4s25_2 clkdlybuf4s18_2 clkdlybuf4s15_2 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
     buf {buf_2 buf_4 buf_6 buf_8 buf_12 buf_16}}
    {clkinv {clkinv_2 clkinv_4 clkinv_8 clkinv_16} inv {inv_2 inv_4 inv_6 inv_8 inv_12 inv_16}}
    {sdlclkp {sdlclkp_1 sdlclkp_2 sdlclkp_4}}
}

# Slew aimed at the flops' clock pins at the slow corner, which leaves them near 130 ps at the
# typical corner against sign-off's 150 ps.
set clock_max_slew 0.2

# timing repair: hold is aimed past zero at the fast corner for the extracted wires to come
set setup_margin 0.05
set hold_margin 0.12

# routing
set global_route_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_ratio_margin 30
set diode_cell sky130_fd_sc_hd__diode_2
set route_threads 8

# Decap: the cells switch about P / (V^2 f) = 0.11 W / (1.8 V^2 x 78 MHz) = 440 pF a cycle, and
# about as much again is added beside them. Each cell's capacitance is its gate area (1.42 um of
# width) at 8.4 fF/um2, in pF.
set decap_target 450
set decap_cells {
    sky130_fd_sc_hd__decap_12 0.0565
    sky130_fd_sc_hd__decap_8 0.0345
    sky130_fd_sc_hd__decap_6 0.0235
    sky130_fd_sc_hd__decap_4 0.0125
    sky130_fd_sc_hd__decap_3 0.0070
}

# fill
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# A faster grade or a derivative changes some of these settings in a file of its own.
if {[info exists ::env(FLOW_VARIANT)] && [file exists flow/config_route_$::env(FLOW_VARIANT).tcl]} {
    source flow/config_route_$::env(FLOW_VARIANT).tcl
}
