"""XOR of a changed layout's GDS against the base GDS: a metal-only change leaves every layer up to
and including li1 alone.

klayout -zz -r checks/gds_xor.py -rd base=BASE.gds -rd changed=ECO.gds -rd report=REPORT.txt [-rd threads=8]
"""

import sys

import klayout.db as db

# sky130 GDS numbers of the layers above li1: the contacts and vias, the five metals and the pad
# opening, each with all of its datatypes (drawing 20, pin 16, label 5, via 44). Every other layer
# that either file holds is a layer up to and including li1 and must XOR clean.
UPPER_LAYERS = {68: ("met1", "via"), 69: ("met2", "via2"), 70: ("met3", "via3"), 71: ("met4", "via4"),
                72: ("met5", None), 76: ("pad", None)}
CONTACT = {(67, 44): "mcon", (67, 48): "mcon.pin"}

# names of the layers up to li1 that the sky130 cells and macros draw
LOWER_NAMES = {
    (64, 18): "dnwell", (64, 20): "nwell", (64, 44): "pwell", (64, 16): "nwell.pin", (64, 5): "nwell.label",
    (122, 16): "pwell.pin", (65, 20): "diff", (65, 44): "tap", (65, 13): "diff.res", (93, 44): "nsdm",
    (94, 20): "psdm", (125, 44): "lvtn", (78, 44): "hvtp", (18, 20): "hvtr", (75, 20): "hvi",
    (80, 20): "tunm", (95, 20): "npc", (66, 20): "poly", (66, 13): "poly.res", (66, 16): "poly.pin",
    (66, 44): "licon1", (67, 20): "li1", (67, 16): "li1.pin", (67, 5): "li1.label", (81, 4): "areaid.sc",
    (81, 2): "areaid.standardc", (235, 4): "prBoundary",
}


def layer_name(layer, datatype):
    if (layer, datatype) in CONTACT:
        return CONTACT[layer, datatype]
    if layer in UPPER_LAYERS:
        metal, via = UPPER_LAYERS[layer]
        names = {20: metal, 16: f"{metal}.pin", 5: f"{metal}.label", 44: via}
        return names.get(datatype) or f"{metal} {layer}/{datatype}"
    return LOWER_NAMES.get((layer, datatype), f"layer {layer}/{datatype}")


def is_upper(layer, datatype):
    return (layer, datatype) in CONTACT or layer in UPPER_LAYERS


def main():
    threads = int(globals().get("threads", "8"))
    layouts = []
    for path in (base, changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit(f"xor: database units differ ({layouts[0].dbu} and {layouts[1].dbu})")
    tops = [layout.top_cell() for layout in layouts]

    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    layers = sorted(layers)

    # one tiled pass over the die for all layers, each tile's XOR area in square database units
    processor = db.TilingProcessor()
    processor.tile_size(200.0, 200.0)
    processor.threads = threads
    processor.dbu = layouts[0].dbu
    areas = {}
    receivers = {}

    class Area(db.TileOutputReceiver):
        def __init__(self):
            self.area = 0
            self.shapes = 0

        def put(self, ix, iy, tile, obj, dbu, clip):
            self.area += obj.area()
            self.shapes += obj.count()

    script = []
    for number, (layer, datatype) in enumerate(layers):
        for side, (layout, top) in enumerate(zip(layouts, tops)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                index = layout.insert_layer(db.LayerInfo(layer, datatype))
            processor.input(f"l{number}_{side}", layout, top.cell_index(), index)
        receivers[number] = Area()
        processor.output(f"x{number}", receivers[number])
        script.append(f"_output(x{number}, (l{number}_0 ^ l{number}_1) & _tile, false)")
    processor.queue("; ".join(script))
    processor.execute("GDS XOR")

    lower_differ = []
    upper_differ = []
    lines = []
    for number, (layer, datatype) in enumerate(layers):
        receiver = receivers[number]
        upper = is_upper(layer, datatype)
        name = layer_name(layer, datatype)
        area = receiver.area * layouts[0].dbu ** 2
        state = "differs" if receiver.shapes else "clean"
        lines.append(f"{'above li1' if upper else 'up to li1':10} {layer:3d}/{datatype:<3d} {name:22} {state:8} "
                     f"{receiver.shapes:8d} shapes {area:12.3f} um2")
        if receiver.shapes:
            (upper_differ if upper else lower_differ).append(name)

    lower_count = sum(1 for layer in layers if not is_upper(*layer))
    lines.append(f"up to li1: {lower_count} layers, {len(lower_differ)} differ"
                 + (f" ({', '.join(lower_differ)})" if lower_differ else ""))
    lines.append(f"above li1: {len(layers) - lower_count} layers, {len(upper_differ)} differ"
                 + (f" ({', '.join(upper_differ)})" if upper_differ else ""))
    if lower_count == 0:
        lower_differ.append("no layer up to li1 was read")
    lines.append(f"XOR FAIL: {changed} differs from {base} up to li1" if lower_differ else "XOR PASS")
    text = "\n".join(lines)
    print(text)
    with open(report, "w") as file:
        file.write(text + "\n")
    sys.exit(1 if lower_differ else 0)


main()
