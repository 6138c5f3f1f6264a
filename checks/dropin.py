"""Drop-in comparison of a grade's LEF abstract with the base's.

python3 checks/dropin.py BASE_LEF GRADE_LEF REPORT
"""

import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SUPPLY_LAYER = "met5"
SUPPLY_USES = ("POWER", "GROUND")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                for word in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.tokens.append((word, number))
        if not self.tokens:
            raise LefError(f"{path}: no statements")
        self.index = 0
        self.line = 0

    def next(self):
        if self.index == len(self.tokens):
            raise LefError(f"{self.path}: ends before END LIBRARY")
        word, self.line = self.tokens[self.index]
        self.index += 1
        return word

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            self.error(f"{wanted} expected, {word} found")

    def number(self, word):
        try:
            value = Decimal(word)
        except InvalidOperation:
            value = None
        if value is None or not value.is_finite():
            self.error(f"number expected, {word} found")
        return value

    def error(self, text):
        raise LefError(f"{self.path} line {self.line}: {text}")


# geometry
def read_shape(reader, kind, layer):
    words = reader.statement()
    if layer is None:
        reader.error(f"{kind} before any LAYER")
    mask = ""
    if words[:1] == ["MASK"] and len(words) > 1:
        mask = words[1]
        words = words[2:]
    values = [reader.number(word) for word in words]
    if kind == "RECT":
        if len(values) != 4:
            reader.error(f"RECT with {len(values)} numbers")
        x1, y1, x2, y2 = values
        values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    elif len(values) < 6 or len(values) % 2:
        reader.error(f"POLYGON with {len(values)} numbers")
    return (layer, kind, mask, tuple(values))


def read_geometry(reader, block, allowed):
    shapes = []
    layer = None
    while (word := reader.next()) != "END":
        if word == "LAYER":
            words = reader.statement()
            if len(words) != 1:
                reader.error(f"LAYER {' '.join(words)} not handled")
            layer = words[0]
        elif word in allowed:
            shapes.append(read_shape(reader, word, layer))
        else:
            reader.error(f"{word} not handled in {block}")
    return shapes


# pins and macro
def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": [], "antenna": []}
    while (word := reader.next()) != "END":
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word] = " ".join(reader.statement())
        elif word == "PORT":
            pin["ports"].append(tuple(sorted(read_geometry(reader, f"a PORT of {name}", ("RECT", "POLYGON")))))
        elif word.startswith("ANTENNA"):
            pin["antenna"].append((word, *reader.statement()))
        else:
            reader.error(f"{word} not handled in PIN {name}")
    reader.expect(name)
    if not pin["ports"]:
        reader.error(f"PIN {name} has no PORT")
    return pin


def read_macro(reader, name):
    # ORIGIN and the FOREIGN point default to 0 0, as the LEF reference gives them
    outline = {"CLASS": None, "FOREIGN": None, "ORIGIN": (Decimal(0), Decimal(0)), "SIZE": None,
               "SYMMETRY": None, "SITE": None}
    macro = {"outline": outline, "pins": {}, "obs": []}
    while (word := reader.next()) != "END":
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.error(f"PIN {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            macro["obs"].extend(read_geometry(reader, "OBS", ("RECT",)))
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.error("SIZE x BY y expected")
            outline["SIZE"] = (reader.number(words[0]), reader.number(words[2]))
        elif word == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                reader.error("ORIGIN x y expected")
            outline["ORIGIN"] = tuple(reader.number(value) for value in words)
        elif word == "FOREIGN":
            words = reader.statement()
            if len(words) not in (1, 3, 4):
                reader.error("FOREIGN name x y expected")
            point = [reader.number(value) for value in words[1:3]] or [Decimal(0), Decimal(0)]
            outline["FOREIGN"] = (words[0], *point, *words[3:])
        elif word in ("CLASS", "SITE"):
            outline[word] = " ".join(reader.statement())
        elif word == "SYMMETRY":
            outline[word] = " ".join(sorted(reader.statement()))
        else:
            reader.error(f"{word} not handled in MACRO {name}")
    reader.expect(name)
    if outline["SIZE"] is None:
        reader.error(f"MACRO {name} has no SIZE")
    return macro


def read_lef(path):
    reader = Reader(path)
    units = {}
    macros = {}
    while True:
        word = reader.next()
        if word in HEADER_STATEMENTS:
            reader.statement()
        elif word == "UNITS":
            while (key := reader.next()) != "END":
                units[key] = " ".join(reader.statement())
            reader.expect("UNITS")
        elif word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word == "END":
            reader.expect("LIBRARY")
            break
        else:
            reader.error(f"{word} not handled")
    if reader.index != len(reader.tokens):
        reader.next()
        reader.error("text after END LIBRARY")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, one expected")
    name, macro = macros.popitem()
    macro["name"] = name
    macro["units"] = units
    return macro


# comparison
def text(value, separator=" "):
    if isinstance(value, tuple):
        return separator.join(text(part) for part in value)
    return "none" if value is None else str(value)


def outline_text(key, value):
    if key == "SIZE" and value is not None:
        return text(value, " BY ")
    return text(value)


def shape_text(shape):
    layer, kind, mask, values = shape
    return f"{layer} {kind}{' MASK ' + mask if mask else ''} {text(values)}"


def compare_shapes(findings, label, base_shapes, grade_shapes):
    missing = Counter(base_shapes) - Counter(grade_shapes)
    extra = Counter(grade_shapes) - Counter(base_shapes)
    for shape in sorted(missing.elements()):
        findings.append(f"{label}: {shape_text(shape)} missing")
    for shape in sorted(extra.elements()):
        findings.append(f"{label}: {shape_text(shape)} not in the base")
    return not missing and not extra


def compare_pin(findings, name, base, grade):
    for key in ("DIRECTION", "USE", "SHAPE"):
        if base[key] != grade[key]:
            findings.append(f"pin {name}: {key} {text(base[key])} in the base, {text(grade[key])} in the grade")
    base_shapes = [shape for port in base["ports"] for shape in port]
    grade_shapes = [shape for port in grade["ports"] for shape in port]
    base_layers = sorted({shape[0] for shape in base_shapes})
    grade_layers = sorted({shape[0] for shape in grade_shapes})
    if base_layers != grade_layers:
        findings.append(f"pin {name}: layers {' '.join(base_layers)} in the base, "
                        f"{' '.join(grade_layers)} in the grade")

    # supply straps are compared on their own
    if base["USE"] in SUPPLY_USES:
        base_shapes = [shape for shape in base_shapes if shape[0] != SUPPLY_LAYER]
        grade_shapes = [shape for shape in grade_shapes if shape[0] != SUPPLY_LAYER]
    same = compare_shapes(findings, f"pin {name}", base_shapes, grade_shapes)
    if same and base["USE"] not in SUPPLY_USES and sorted(base["ports"]) != sorted(grade["ports"]):
        findings.append(f"pin {name}: the same shapes grouped into other PORTs")


def straps(pin):
    return [shape for port in pin["ports"] for shape in port if shape[0] == SUPPLY_LAYER]


def covered(box, boxes):
    # The grade's box is cut along every edge of the base's boxes that cross it, and each piece
    # must lie inside one of them.
    x1, y1, x2, y2 = box
    clipped = [(max(x1, a1), max(y1, b1), min(x2, a2), min(y2, b2)) for a1, b1, a2, b2 in boxes
               if a1 < x2 and x1 < a2 and b1 < y2 and y1 < b2]
    xs = sorted({x1, x2, *(edge for piece in clipped for edge in (piece[0], piece[2]))})
    ys = sorted({y1, y2, *(edge for piece in clipped for edge in (piece[1], piece[3]))})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(a1 <= left and right <= a2 and b1 <= bottom and top <= b2
                       for a1, b1, a2, b2 in clipped):
                return False
    return True


def compare(base, grade):
    findings = []
    notes = []

    # outline
    if base["name"] != grade["name"]:
        findings.append(f"MACRO {base['name']} in the base, {grade['name']} in the grade")
    if base["units"] != grade["units"]:
        findings.append(f"UNITS {base['units']} in the base, {grade['units']} in the grade")
    for key, value in base["outline"].items():
        if value != grade["outline"][key]:
            findings.append(f"{key} {outline_text(key, value)} in the base, "
                            f"{outline_text(key, grade['outline'][key])} in the grade")
    notes.append("outline: " + ", ".join(f"{key} {outline_text(key, value)}"
                                         for key, value in base["outline"].items() if value is not None))

    # pins
    base_pins = base["pins"]
    grade_pins = grade["pins"]
    if not base_pins:
        findings.append("the base has no pin to compare")
    for name in sorted(set(base_pins) - set(grade_pins)):
        findings.append(f"pin {name} missing from the grade")
    for name in sorted(set(grade_pins) - set(base_pins)):
        findings.append(f"pin {name} not in the base")
    antenna = 0
    for name in sorted(set(base_pins) & set(grade_pins)):
        compare_pin(findings, name, base_pins[name], grade_pins[name])
        antenna += sorted(base_pins[name]["antenna"]) != sorted(grade_pins[name]["antenna"])
    notes.append(f"pins: {len(base_pins)} in the base, {len(grade_pins)} in the grade")

    # supply straps
    supplies = sorted(name for name, pin in base_pins.items() if pin["USE"] in SUPPLY_USES)
    for use in SUPPLY_USES:
        if not any(base_pins[name]["USE"] == use for name in supplies):
            findings.append(f"the base has no USE {use} pin")
    for name in supplies:
        base_straps = straps(base_pins[name])
        if not base_straps:
            findings.append(f"{name}: the base has no {SUPPLY_LAYER} strap")
        if name in grade_pins:
            compare_shapes(findings, f"{name} strap", base_straps, straps(grade_pins[name]))
        notes.append(f"{name} straps: {len(base_straps)} on {SUPPLY_LAYER} in the base")

    # Obstructions may shrink but never grow, because the top's wires over the block keep out of the
    # base's obstructions alone.
    outside = 0
    for shape in grade["obs"]:
        layer = shape[0]
        if not covered(shape[3], [other[3] for other in base["obs"] if other[0] == layer]):
            outside += 1
            if outside <= 20:
                findings.append(f"OBS {shape_text(shape)} of the grade not within the base's on {layer}")
    if outside > 20:
        findings.append(f"OBS: {outside - 20} more shapes of the grade not within the base's")
    layers = sorted({shape[0] for shape in base["obs"]})
    notes.append(f"obstructions: {len(grade['obs'])} shapes of the grade checked within the base's "
                 f"{len(base['obs'])} on {' '.join(layers) or 'no layer'}")
    notes.append(f"not compared: antenna figures (differ on {antenna} pin{'s' * (antenna != 1)}), pin order")
    return findings, notes


def main():
    if len(sys.argv) != 4:
        print("usage: dropin.py BASE_LEF GRADE_LEF REPORT")
        print("DROPIN FAIL: wrong arguments")
        return 2
    base_path, grade_path, report_path = sys.argv[1:4]
    lines = [f"Drop-in comparison of {grade_path} with the base {base_path} (pin order not compared, "
             "the frozen check keeps it against the DEF)"]
    try:
        base = read_lef(base_path)
        grade = read_lef(grade_path)
        findings, notes = compare(base, grade)
        lines += notes
    except (OSError, UnicodeDecodeError, LefError) as error:
        findings = [f"cannot read: {error}"]
    lines += [f"FAIL {finding}" for finding in findings]
    if findings:
        lines.append(f"DROPIN FAIL: {len(findings)} finding{'s' * (len(findings) > 1)}")
    else:
        lines.append(f"DROPIN PASS: outline, {len(base['pins'])} pins and the {SUPPLY_LAYER} straps match")

    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    printed = [line for line in lines[1:-1] if not line.startswith("FAIL")]
    printed += [f"FAIL {finding}" for finding in findings[:20]]
    if len(findings) > 20:
        printed.append(f"and {len(findings) - 20} more findings in {report_path}")
    print("\n".join(printed + lines[-1:]))
    return 1 if findings else 0


sys.exit(main())
