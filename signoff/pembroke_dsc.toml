include = "signoff/pembroke_dsc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pembroke_dsc.v"
def = "build/flow/final/pembroke_dsc.def"
gds = "build/flow/final/pembroke_dsc.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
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
