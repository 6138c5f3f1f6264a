# Power grid: met1 rails, met4 and met5 straps, met5 over the macros joined to their met4 rings
#
# We allow 60 mW for the cells, several times what the placed design shows at default activity
# before its clock tree, and 6 mW for each macro: 110 mW, or 60 mA at 1.8 V, which is 0.01 mA per
# 1,000 um2 of the 5.8 mm2 core. A 1.6 um met5 strap (0.018 ohm/um) every 27.2 um, fed at both ends
# of its 3.4 mm, drops J x pitch x r x L^2 / 8 = 7 mV, 0.4% of the supply. Between two met5 straps
# a 1.6 um met4 strap every 55.2 um drops under 0.01 mV, and so does a met1 rail between two met4
# straps. The drop stays under 1% with twice the density in the centre channel, within the 3% per
# rail, so the met4 pitch is set by the tracks that it takes from signals (about a tenth of met4).

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# standard cell grid, with its met5 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros: the core's met5 straps cross them and drop onto their met4 rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
