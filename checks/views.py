"""Hand-off views read back: the LEF against the routed DEF, each timing view in the timer and each SPEF.

python3 checks/views.py VIEWS LAYOUT_FOLDER MACRO_LIB REPORT
"""

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pin_map import read_pins  # noqa: E402

TOP = "pembroke_dsc"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CELL_LIBS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
PERIOD = float(os.environ.get("VIEW_PERIOD", "12.82"))

# supply pins of the cells (with their wells) and of the macro
POWER_PINS = ("VPWR", "VPB", "vccd1")
GROUND_PINS = ("VGND", "VNB", "vssd1")

views, layout, macro_lib, report_path = sys.argv[1:5]
lines_out = []
failures = []


def say(text):
    lines_out.append(text)
    print(text)


def fail(text):
    failures.append(text)
    say("FAIL " + text)


def rect(numbers, scale=1.0):
    return tuple(round(float(value) * scale) for value in numbers)


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


# LEF abstract
def read_lef(path):
    macro = {"pins": {}, "obs": {}, "size": None, "class": None, "name": None}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "CLASS" and pin is None and not in_obstruction:
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obstruction = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = rect(words[1:5], 1000)
                if in_obstruction:
                    macro["obs"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif key == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    return macro


def read_def_layout(path):
    """Core box from the rows, the met5 shapes of the special nets, and whether signal nets use met5."""
    rows = []
    vias = {}
    supply_shapes = []
    signal_met5 = 0
    unknown_vias = set()
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step, y))
            elif words[0] in ("VIAS", "SPECIALNETS", "NETS", "COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-":
                text = line
                numbers = {}
                for name in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                    match = re.search(name + r"((?:\s+\d+)+)", text)
                    if match:
                        numbers[name] = [int(value) for value in match.group(1).split()]
                layers = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
                if layers and "CUTSIZE" in numbers:
                    rows_cols = numbers.get("ROWCOL", [1, 1])
                    width = rows_cols[1] * numbers["CUTSIZE"][0] + (rows_cols[1] - 1) * numbers["CUTSPACING"][0]
                    height = rows_cols[0] * numbers["CUTSIZE"][1] + (rows_cols[0] - 1) * numbers["CUTSPACING"][1]
                    top_x, top_y = numbers["ENCLOSURE"][2:4]
                    vias[words[1]] = (layers.group(3), width / 2 + top_x, height / 2 + top_y)
                else:
                    vias[words[1]] = (None, 0, 0)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                shape = re.search(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(\d+)", line)
                raw = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
                if not shape or not raw:
                    continue
                points = []
                for x, y in raw:
                    points.append((int(points[-1][0]) if x == "*" else int(x), int(points[-1][1]) if y == "*" else int(y)))
                layer, width = shape.group(1), int(shape.group(2))
                via = line.split(")")[-1].split()
                if via and via[0] not in vias:
                    unknown_vias.add(via[0])
                elif via:
                    via_layer, half_x, half_y = vias[via[0]]
                    x, y = points[-1]
                    if via_layer == SUPPLY_LAYER:
                        supply_shapes.append((net, (round(x - half_x), round(y - half_y),
                                                    round(x + half_x), round(y + half_y))))
                elif layer == SUPPLY_LAYER and len(points) >= 2:
                    (x1, y1), (x2, y2) = points[:2]
                    half = width // 2
                    box = (min(x1, x2), min(y1, y2) - half, max(x1, x2), max(y1, y2) + half) if y1 == y2 else \
                        (min(x1, x2) - half, min(y1, y2), max(x1, x2) + half, max(y1, y2))
                    supply_shapes.append((net, box))
            elif section == "NETS":
                if re.search(r"\bmet5\b|M4M5", line):
                    signal_met5 += 1
    if not rows:
        raise SystemExit(f"views: no rows in {path}")
    if unknown_vias:
        fail(f"DEF: special nets use vias that the DEF does not define: {sorted(unknown_vias)}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + 2720)
    return core, supply_shapes, signal_met5


def check_lef():
    lef = read_lef(os.path.join(views, TOP + ".lef"))
    def_path = os.path.join(layout, TOP + ".def")
    units, die, def_pins = read_pins(def_path)
    scale = 1000 / units
    core, supply_shapes, signal_met5 = read_def_layout(def_path)

    if lef["name"] != TOP or lef["class"] != "BLOCK":
        fail(f"LEF: macro {lef['name']} of class {lef['class']}, not {TOP} of class BLOCK")
    if lef["size"] != (round(die[0] * scale), round(die[1] * scale)):
        fail(f"LEF: size {lef['size']} against the DEF's die {die}")

    # every pin of the DEF, with the same layer, shape and direction
    signals = 0
    for pin in def_pins:
        name = pin["name"]
        if name not in lef["pins"]:
            fail(f"LEF: no pin {name}")
            continue
        shapes = sorted((layer, tuple(round(v * scale) for v in box)) for layer, box in pin["shapes"])
        if sorted(lef["pins"][name]["shapes"]) != shapes:
            fail(f"LEF: pin {name} has other shapes than in the DEF")
        if lef["pins"][name]["direction"] != pin["direction"]:
            fail(f"LEF: pin {name} is {lef['pins'][name]['direction']}, in the DEF {pin['direction']}")
        if pin["use"] in ("POWER", "GROUND"):
            if lef["pins"][name]["use"] != pin["use"]:
                fail(f"LEF: supply pin {name} has USE {lef['pins'][name]['use']}, not {pin['use']}")
            layers = {layer for layer, box in lef["pins"][name]["shapes"]}
            if layers != {SUPPLY_LAYER}:
                fail(f"LEF: supply pin {name} on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        else:
            signals += 1
    extra = set(lef["pins"]) - {pin["name"] for pin in def_pins}
    if extra:
        fail(f"LEF: pins not in the DEF: {sorted(extra)}")
    for name, use in (("VPWR", "POWER"), ("VGND", "GROUND")):
        if name not in lef["pins"] or lef["pins"][name]["use"] != use:
            fail(f"LEF: no pin {name} with USE {use}")
        else:
            say(f"LEF: {name} USE {use} with {len(lef['pins'][name]['shapes'])} straps on {SUPPLY_LAYER}")
    say(f"LEF: {signals} signal pins equal to the DEF's in layer, shape and direction")

    # obstructions: met1 to met4 over the core, nothing on met5
    core_lef = tuple(round(v * scale) for v in core)
    for layer in SIGNAL_LAYERS:
        if not any(inside(core_lef, box) for box in lef["obs"].get(layer, [])):
            fail(f"LEF: no obstruction on {layer} covers the core {core_lef}")
        else:
            say(f"LEF: {layer} obstructed over the core")
    if SUPPLY_LAYER in lef["obs"]:
        fail(f"LEF: obstruction on {SUPPLY_LAYER}, where the level above reaches the straps")

    # what lets met5 go without an obstruction: the block's met5 holds its supply pins alone
    if signal_met5:
        fail(f"DEF: {signal_met5} lines of signal routing on {SUPPLY_LAYER}")
    pin_boxes = {}
    for pin in def_pins:
        for layer, box in pin["shapes"]:
            if layer == SUPPLY_LAYER:
                pin_boxes.setdefault(pin["name"], []).append(tuple(box))
    outside = [(net, box) for net, box in supply_shapes
               if not any(inside(box, pin_box) for pin_box in pin_boxes.get(net, []))]
    if not supply_shapes:
        fail(f"DEF: no {SUPPLY_LAYER} shapes read in the special nets")
    elif outside:
        fail(f"DEF: {len(outside)} of {len(supply_shapes)} {SUPPLY_LAYER} shapes lie outside their net's pins, "
             f"such as {outside[0]}")
    else:
        say(f"DEF: all {len(supply_shapes)} {SUPPLY_LAYER} shapes lie within the supply pins, and no signal uses it")
    return [pin["name"] for pin in def_pins]


def check_netlists():
    """The logical netlist has no supply pins; the other has them on the block and on every cell."""
    cells = {}
    failed = len(failures)
    for name in (TOP + ".v", TOP + ".pg.v"):
        with open(os.path.join(views, name)) as netlist:
            text = netlist.read()
        header = text[text.index("module " + TOP):text.index(";", text.index("module " + TOP))]
        supplies = [net for net in ("VPWR", "VGND") if re.search(r"\binout\s+" + net + r"\s*;", text)
                    and re.search(r"\b" + net + r"\b", header)]
        instances = re.findall(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
        cells[name] = instances
        if name.endswith(".pg.v"):
            if supplies != ["VPWR", "VGND"]:
                fail(f"netlist {name}: supply ports {supplies}, not VPWR and VGND")
            unpowered = []
            for master, instance, pins in instances:
                connections = dict(re.findall(r"\.(\w+)\(\s*(\w+)\s*\)", pins))
                power = [connections[pin] for pin in POWER_PINS if pin in connections]
                ground = [connections[pin] for pin in GROUND_PINS if pin in connections]
                if not power or not ground or set(power) != {"VPWR"} or set(ground) != {"VGND"}:
                    unpowered.append(instance)
            if unpowered:
                fail(f"netlist {name}: {len(unpowered)} cells not on VPWR and VGND, such as {unpowered[0]}")
        elif supplies or "(VPWR)" in text:
            fail(f"netlist {name}: supply nets in the logical netlist")
    logical, powered = cells[TOP + ".v"], cells[TOP + ".pg.v"]
    taps = sum(1 for master, instance, pins in powered if "tapvpwrvgnd" in master)
    if not logical or len(powered) != len(logical) + taps:
        fail(f"netlists: {len(logical)} cells without supplies, {len(powered)} with them, of which {taps} taps")
    elif len(failures) == failed:
        say(f"netlists: {len(logical)} cells, and {taps} taps more in the one with supply pins, every cell on "
            f"VPWR and VGND there")


def run(command, environment):
    result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{' '.join(command)} exited {result.returncode}: {result.stderr.strip()[-300:]}")
    return result.stdout + result.stderr


# netlist that holds the block alone, from its ports
def write_harness():
    with open(os.path.join(views, TOP + ".v")) as netlist:
        text = netlist.read()
    body = text[text.index("module " + TOP):text.index("endmodule")]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    if not ports:
        raise SystemExit("views: no ports in the netlist")
    harness = os.path.join(views, "check", "harness.v")
    names = [name for _, _, name in ports]
    with open(harness, "w") as output:
        output.write(f"module view_harness ({', '.join(names)});\n")
        for direction, width, name in ports:
            output.write(f"  {direction} {width or ''}{name};\n")
        output.write(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        output.write("endmodule\n")
    return harness


def timing_figures(corner, harness):
    """Clock to output of each output port, and setup and hold of each input, in ns at the block's clk pin."""
    text = run(["sta", "-no_splash", "-exit", "checks/views_timing.tcl"],
               {"VIEW_LIB": os.path.join(views, f"{TOP}_{corner}.lib"), "VIEW_HARNESS": harness})
    with open(os.path.join(views, "check", f"timing_{corner}.log"), "w") as log:
        log.write(text)
    if "VIEW end" not in text or re.search(r"^(Error|Warning)", text, re.M):
        fail(f"{corner}: the timer did not read the view cleanly (see check/timing_{corner}.log)")
        return {}
    figures = {}
    side = None
    for line in text.splitlines():
        if line.startswith("VIEW "):
            side = line.split()[1]
            continue
        match = re.match(r"^(\S+) \((output|{})\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)".format(TOP), line)
        if not match:
            continue
        endpoint, kind, required, actual = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
        if kind == "output":
            figures[(endpoint, "clock to output " + side)] = actual
        elif side == "max":
            figures[(endpoint.split("/", 1)[1], "setup")] = PERIOD - required
        else:
            figures[(endpoint.split("/", 1)[1], "hold")] = required
    return figures


def check_timing(pins):
    harness = write_harness()
    figures = {corner: timing_figures(corner, harness) for corner in CORNERS}
    slow, typical, fast = CORNERS
    signals = [pin for pin in pins if pin not in ("VPWR", "VGND", "clk", "scan_clk", "scan_en")]
    outputs = sorted({key[0] for key in figures[slow] if key[1].startswith("clock to output")})
    inputs = sorted({key[0] for key in figures[slow] if key[1] in ("setup", "hold")})
    untimed = [pin for pin in signals if pin not in outputs and pin not in inputs]
    if untimed:
        fail(f"timing: {len(untimed)} ports without an arc in the slow view, such as {untimed[:4]}")
    keys = sorted(set(figures[slow]) | set(figures[typical]) | set(figures[fast]))
    summary = {}
    disordered = {}
    for key in keys:
        values = [figures[corner].get(key) for corner in CORNERS]
        if None in values:
            fail(f"timing: {key[0]} {key[1]} missing at {CORNERS[values.index(None)]}")
            continue
        # Setup figures are negative, since the tree's insertion delay outlasts the path to the port
        # register; slower corners ask for more, so it is their size that must grow.
        sizes = [abs(value) for value in values] if key[1] == "setup" else values
        if not sizes[0] > sizes[1] > sizes[2]:
            disordered.setdefault(key[1], []).append(f"{key[0]} {values}")
        summary.setdefault(key[1], []).append(values)
    for kind, ports in sorted(disordered.items()):
        fail(f"timing: {kind} of {len(ports)} ports not ordered ss > tt > ff, such as {ports[0]}")
    for kind, rows in sorted(summary.items()):
        extreme = min if kind == "clock to output min" else max
        worst = [extreme(row[column] for row in rows) for column in range(3)]
        ratio = worst[2] / worst[0] if worst[0] else 0
        say(f"timing: {kind} of {len(rows)} ports, worst ss {worst[0]:.3f} tt {worst[1]:.3f} ff {worst[2]:.3f} ns "
            f"(ff/ss {ratio:.2f})")
        # The kit's cells at ff take about 0.35 to 0.4 of their time at ss. A fast view written with
        # the slow corner loaded carries the slow figures, near 1.
        if ratio > 0.6:
            fail(f"timing: the fast view's {kind} is {ratio:.2f} of the slow one's")


def check_spef(pins):
    totals = {}
    for corner in CORNERS:
        spef = os.path.join(views, f"{TOP}_{corner}.spef")
        text = run(["sta", "-no_splash", "-exit", "checks/views_spef.tcl"],
                   {"VIEW_NETLIST": os.path.join(views, TOP + ".v"), "VIEW_SPEF": spef,
                    "VIEW_CELL_LIB": os.path.join(CELL_LIBS, f"sky130_fd_sc_hd__{corner}.lib"),
                    "VIEW_MACRO_LIB": macro_lib})
        with open(os.path.join(views, "check", f"spef_{corner}.log"), "w") as log:
            log.write(text)
        match = re.search(r"^SPEF nets (\d+) listed (\d+) unloaded (\d+) missing (\d+)(.*)$", text, re.M)
        found = re.search(r"Found (\d+) unannotated drivers", text)
        partial = re.search(r"Found (\d+) partially unannotated drivers", text)
        if not match or not found or not partial or re.search(r"^(Error|Warning)", text, re.M):
            fail(f"SPEF {corner}: not read cleanly (see check/spef_{corner}.log)")
            continue
        nets, listed, unloaded, missing = (int(value) for value in match.groups()[:4])
        if listed != int(found.group(1)) or missing or int(partial.group(1)):
            fail(f"SPEF {corner}: {missing} loaded drivers without parasitics and {partial.group(1)} partly "
                 f"annotated{match.group(5)}")
        else:
            say(f"SPEF {corner}: {nets} nets read, every loaded driver annotated ({unloaded} drivers without load)")
        total = 0.0
        with open(spef) as lines:
            for line in lines:
                if line.startswith("*D_NET"):
                    total += float(line.split()[2])
        totals[corner] = total
    if len(totals) == 3:
        values = [totals[corner] for corner in CORNERS]
        say("SPEF: total net capacitance " + ", ".join(f"{c} {v:.1f}" for c, v in zip(CORNERS, values))
            + " (file units)")
        if not values[0] > values[1] > values[2]:
            fail("SPEF: total capacitance not ordered ss (widest wires) > tt > ff")


os.makedirs(os.path.join(views, "check"), exist_ok=True)
pin_names = check_lef()
check_netlists()
check_timing(pin_names)
check_spef(pin_names)
say(("VIEWS FAIL: " + str(len(failures)) + " findings") if failures else "VIEWS PASS")
with open(report_path, "w") as report:
    report.write("\n".join(lines_out) + "\n")
sys.exit(1 if failures else 0)
