# Picture of the routed block: macros and the signal routing on met3 and met4
# Every layer drawn in full makes a picture of several hundred kB, so the cells, the supply
# straps and the two lowest metals are left out.

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/final/$top.def

gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {li1 mcon met1 via met2} {
    gui::set_display_controls "Layers/$layer" visible false
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 1000 $build_dir/layout_routed.png
exit
