# Decap cells, detailed routing, and timing on the extracted wires at both corners

set start_stage 8_global_route
set ::clock_tree_built 1
set parasitics global_routing
source flow/load.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Decap goes in before the wires, where the static drop is largest, since its cells beside routed
# wires can break spacing.
analyze_power_grid -net VPWR
insert_decap -target_cap $decap_target -cells $decap_cells -net VPWR
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# A fresh check of the written layout can find a net exactly at a ratio limit that the router's own
# count passes, so every net within 10% of a limit gets its diode now and the router runs again.
repair_antennas $diode_cell -ratio_margin 10
check_placement -verbose
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
set drc [detailed_route_num_drvs]
set antennas [check_antennas]
puts "route: $drc violations, $antennas antenna violations"

# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def

file mkdir $build_dir/spef
extract_corners
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 9_route [dict create drc $drc]
