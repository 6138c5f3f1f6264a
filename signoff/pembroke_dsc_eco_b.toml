include = "signoff/pembroke_dsc.limits.toml"
name = "pembroke_dsc-eco_b"
design = "design_eco_b.json"

[files]
synth = "build/eco/synth_b/pembroke_dsc.v"
def = "build/eco/b/final/pembroke_dsc.def"
gds = "build/eco/b/final/pembroke_dsc.gds"

# The layout is made with a copy of the macro's abstract that gives each input pin a gate area,
# which the kit's abstract leaves out, so that the antenna check protects the nets into it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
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

# The memory's typical-only view limits its address and mask pins to 0.04 ns of slew, which no
# kit cell meets at the slow corner; they are held to the SDC's limit instead.
[[timing.macro_pin]]
name = ["u_bank_r*_c*.u_memory.u_sram/addr0*", "u_bank_r*_c*.u_memory.u_sram/addr1*", "u_bank_r*_c*.u_memory.u_sram/wmask0*"]
reason = "the memory view's 0.04 ns input slew limit is below any kit driver's reach; the SDC's limit applies"

# A metal-only change of the signed-off base: its cells, places, clock tree, ports and every layer
# up to li1 stay as they are.
[frozen]
start = "build/flow/final/pembroke_dsc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "metal-only respin on the spare cells of the routed base"
