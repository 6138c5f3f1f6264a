include = "signoff/pembroke_dsc_compact.limits.toml"
name = "pembroke_dsc-compact"
design = "design_compact.json"

# The layout read is revision 2's routed layout with the reset-hold change in metal, unless another
# stage is named, as in
# signoff run signoff/pembroke_dsc_compact.toml -D layout=flow/5_placed --only power,ir
[vars]
layout = "eco/hold/final/pembroke_dsc"

[files]
synth = "build/compact/eco/synth_hold/pembroke_dsc.v"
def = "build/compact/$layout.def"
gds = "build/compact/eco/hold/final/pembroke_dsc.gds"

# The layout is made with a copy of the macro's abstract that gives each input pin a gate area,
# which the kit's abstract leaves out, so that the antenna check protects the nets into it, and with
# a copy of its view whose 0.04 ns slew limit on addr0, addr1 and wmask0, which no kit cell meets at
# the slow corner, is raised to 0.5 ns, the view's limit on its other inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/compact/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/compact/flow/lib/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan is stitched in the layout; functional mode holds the shift enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# A metal-only change of revision 2, which keeps base 1.1's ports and their order along each edge
# in the smaller site
[frozen]
start = "build/compact/flow/final/pembroke_dsc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "metal-only change on the spare cells of the derivative's revision 2"

# The block is a hard macro, so the top's fill never reaches inside it: the kit's density rules are
# run on the block itself.
[decks]
density = true

# The top can reach the met5 straps only at the block's west and east edges, since sky130 has no
# layer above met5. Each strap is fed at both ends, 0.8 um in from its end: VPWR straps lie at
# y = 32.64 + 27.2 k um (k = 0 to 45) and VGND straps at y = 19.04 + 27.2 k um (k = 0 to 46), from
# x = 4.6 to 3395.26 um.
[power.sources]
VPWR = [
    ["met5", 5.4, 32.64], ["met5", 3394.0, 32.64],
    ["met5", 5.4, 59.84], ["met5", 3394.0, 59.84],
    ["met5", 5.4, 87.04], ["met5", 3394.0, 87.04],
    ["met5", 5.4, 114.24], ["met5", 3394.0, 114.24],
    ["met5", 5.4, 141.44], ["met5", 3394.0, 141.44],
    ["met5", 5.4, 168.64], ["met5", 3394.0, 168.64],
    ["met5", 5.4, 195.84], ["met5", 3394.0, 195.84],
    ["met5", 5.4, 223.04], ["met5", 3394.0, 223.04],
    ["met5", 5.4, 250.24], ["met5", 3394.0, 250.24],
    ["met5", 5.4, 277.44], ["met5", 3394.0, 277.44],
    ["met5", 5.4, 304.64], ["met5", 3394.0, 304.64],
    ["met5", 5.4, 331.84], ["met5", 3394.0, 331.84],
    ["met5", 5.4, 359.04], ["met5", 3394.0, 359.04],
    ["met5", 5.4, 386.24], ["met5", 3394.0, 386.24],
    ["met5", 5.4, 413.44], ["met5", 3394.0, 413.44],
    ["met5", 5.4, 440.64], ["met5", 3394.0, 440.64],
    ["met5", 5.4, 467.84], ["met5", 3394.0, 467.84],
    ["met5", 5.4, 495.04], ["met5", 3394.0, 495.04],
    ["met5", 5.4, 522.24], ["met5", 3394.0, 522.24],
    ["met5", 5.4, 549.44], ["met5", 3394.0, 549.44],
    ["met5", 5.4, 576.64], ["met5", 3394.0, 576.64],
    ["met5", 5.4, 603.84], ["met5", 3394.0, 603.84],
    ["met5", 5.4, 631.04], ["met5", 3394.0, 631.04],
    ["met5", 5.4, 658.24], ["met5", 3394.0, 658.24],
    ["met5", 5.4, 685.44], ["met5", 3394.0, 685.44],
    ["met5", 5.4, 712.64], ["met5", 3394.0, 712.64],
    ["met5", 5.4, 739.84], ["met5", 3394.0, 739.84],
    ["met5", 5.4, 767.04], ["met5", 3394.0, 767.04],
    ["met5", 5.4, 794.24], ["met5", 3394.0, 794.24],
    ["met5", 5.4, 821.44], ["met5", 3394.0, 821.44],
    ["met5", 5.4, 848.64], ["met5", 3394.0, 848.64],
    ["met5", 5.4, 875.84], ["met5", 3394.0, 875.84],
    ["met5", 5.4, 903.04], ["met5", 3394.0, 903.04],
    ["met5", 5.4, 930.24], ["met5", 3394.0, 930.24],
    ["met5", 5.4, 957.44], ["met5", 3394.0, 957.44],
    ["met5", 5.4, 984.64], ["met5", 3394.0, 984.64],
    ["met5", 5.4, 1011.84], ["met5", 3394.0, 1011.84],
    ["met5", 5.4, 1039.04], ["met5", 3394.0, 1039.04],
    ["met5", 5.4, 1066.24], ["met5", 3394.0, 1066.24],
    ["met5", 5.4, 1093.44], ["met5", 3394.0, 1093.44],
    ["met5", 5.4, 1120.64], ["met5", 3394.0, 1120.64],
    ["met5", 5.4, 1147.84], ["met5", 3394.0, 1147.84],
    ["met5", 5.4, 1175.04], ["met5", 3394.0, 1175.04],
    ["met5", 5.4, 1202.24], ["met5", 3394.0, 1202.24],
    ["met5", 5.4, 1229.44], ["met5", 3394.0, 1229.44],
    ["met5", 5.4, 1256.64], ["met5", 3394.0, 1256.64],
]
VGND = [
    ["met5", 5.4, 19.04], ["met5", 3394.0, 19.04],
    ["met5", 5.4, 46.24], ["met5", 3394.0, 46.24],
    ["met5", 5.4, 73.44], ["met5", 3394.0, 73.44],
    ["met5", 5.4, 100.64], ["met5", 3394.0, 100.64],
    ["met5", 5.4, 127.84], ["met5", 3394.0, 127.84],
    ["met5", 5.4, 155.04], ["met5", 3394.0, 155.04],
    ["met5", 5.4, 182.24], ["met5", 3394.0, 182.24],
    ["met5", 5.4, 209.44], ["met5", 3394.0, 209.44],
    ["met5", 5.4, 236.64], ["met5", 3394.0, 236.64],
    ["met5", 5.4, 263.84], ["met5", 3394.0, 263.84],
    ["met5", 5.4, 291.04], ["met5", 3394.0, 291.04],
    ["met5", 5.4, 318.24], ["met5", 3394.0, 318.24],
    ["met5", 5.4, 345.44], ["met5", 3394.0, 345.44],
    ["met5", 5.4, 372.64], ["met5", 3394.0, 372.64],
    ["met5", 5.4, 399.84], ["met5", 3394.0, 399.84],
    ["met5", 5.4, 427.04], ["met5", 3394.0, 427.04],
    ["met5", 5.4, 454.24], ["met5", 3394.0, 454.24],
    ["met5", 5.4, 481.44], ["met5", 3394.0, 481.44],
    ["met5", 5.4, 508.64], ["met5", 3394.0, 508.64],
    ["met5", 5.4, 535.84], ["met5", 3394.0, 535.84],
    ["met5", 5.4, 563.04], ["met5", 3394.0, 563.04],
    ["met5", 5.4, 590.24], ["met5", 3394.0, 590.24],
    ["met5", 5.4, 617.44], ["met5", 3394.0, 617.44],
    ["met5", 5.4, 644.64], ["met5", 3394.0, 644.64],
    ["met5", 5.4, 671.84], ["met5", 3394.0, 671.84],
    ["met5", 5.4, 699.04], ["met5", 3394.0, 699.04],
    ["met5", 5.4, 726.24], ["met5", 3394.0, 726.24],
    ["met5", 5.4, 753.44], ["met5", 3394.0, 753.44],
    ["met5", 5.4, 780.64], ["met5", 3394.0, 780.64],
    ["met5", 5.4, 807.84], ["met5", 3394.0, 807.84],
    ["met5", 5.4, 835.04], ["met5", 3394.0, 835.04],
    ["met5", 5.4, 862.24], ["met5", 3394.0, 862.24],
    ["met5", 5.4, 889.44], ["met5", 3394.0, 889.44],
    ["met5", 5.4, 916.64], ["met5", 3394.0, 916.64],
    ["met5", 5.4, 943.84], ["met5", 3394.0, 943.84],
    ["met5", 5.4, 971.04], ["met5", 3394.0, 971.04],
    ["met5", 5.4, 998.24], ["met5", 3394.0, 998.24],
    ["met5", 5.4, 1025.44], ["met5", 3394.0, 1025.44],
    ["met5", 5.4, 1052.64], ["met5", 3394.0, 1052.64],
    ["met5", 5.4, 1079.84], ["met5", 3394.0, 1079.84],
    ["met5", 5.4, 1107.04], ["met5", 3394.0, 1107.04],
    ["met5", 5.4, 1134.24], ["met5", 3394.0, 1134.24],
    ["met5", 5.4, 1161.44], ["met5", 3394.0, 1161.44],
    ["met5", 5.4, 1188.64], ["met5", 3394.0, 1188.64],
    ["met5", 5.4, 1215.84], ["met5", 3394.0, 1215.84],
    ["met5", 5.4, 1243.04], ["met5", 3394.0, 1243.04],
    ["met5", 5.4, 1270.24], ["met5", 3394.0, 1270.24],
]
