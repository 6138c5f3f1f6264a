# Picture of the placed block: macros, and the density of the placed cells
# Cells drawn one by one make a picture of several hundred kB, so their density is shown in tiles
# of 100 sites by 16 rows instead.

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/5_placed.def

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX [expr {100 * $site_width}]
gui::set_heatmap Placement GridY [expr {16 * $row_height}]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 1200 $build_dir/layout_placed.png
exit
