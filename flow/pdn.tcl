# Power grid: met1 rails, met4 and met5 straps, met5 over the macros joined to their met4 rings
#
# The block takes about 60 mW in its cells and 6 mW in each macro, some 110 mW or 60 mA at 1.8 V,
# so 0.01 mA per 1,000 um2 on average. Fed at both ends of a 3.5 mm met5 strap (1.6 um wide,
# 0.018 ohm/um), a strap every 27.2 um drops J x pitch x r x L^2 / 8 = 7 mV, 0.4% of the supply.
# Between two met5 straps a met4 strap every 55.2 um drops under 0.01 mV, and a met1 rail between
# two met4 straps under 0.01 mV. Twice the average density in the centre channel still leaves the
# drop under 1%, within the 3% per rail, so the met4 pitch is set by the signal tracks it takes
# (3% of met4) rather than by current.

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
