# Picture of a changed layout: the macros, the cells and the rerouted nets highlighted over them

source flow/config.tcl
set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $eco_dir/final/$top.def

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set file [open $eco_dir/reports/nets.txt]
foreach name [split [string trim [read $file]] \n] {
    select -type Net -name $name -highlight 0
}
close $file

# the whole die 1000 pixels wide, or the area in um that ECO_PICTURE_AREA gives as x0 y0 x1 y1,
# ECO_PICTURE_WIDTH pixels wide
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(ECO_PICTURE_AREA)]} {
    set area $::env(ECO_PICTURE_AREA)
}
set width [expr {[info exists ::env(ECO_PICTURE_WIDTH)] ? $::env(ECO_PICTURE_WIDTH) : 1000}]
save_image -area $area -width $width $eco_dir/layout_eco.png
exit
