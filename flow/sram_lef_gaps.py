"""Drop the met4 obstructions of the memory's abstract that lie in the gaps beside its supply rings.

python3 flow/sram_lef_gaps.py OUTPUT.lef < MACRO.lef

The kit's abstract obstructs met4 in thin strips between the macro's edge and its ground ring and
between its ground and power rings, on the west and east sides. These strips are what is left of an
obstruction over the whole macro once the rings are cut out of it, and the macro's layout has no met4
there: KLayout finds no shape on met4 (71/20) or its labels (71/5) of the kit's GDS between x 0 and
1.36, 3.1 and 4.76, 678.34 and 680.0, and 681.74 and 683.1 um over the macro's whole height. The
gaps are taken from the ring rectangles of the abstract itself, and only obstructions wholly inside
one of them are dropped, so the power grid can widen the rings there.
"""

import re
import sys

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
RECT = re.compile(rf"\s*RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*")
LAYER = re.compile(r"\s*LAYER\s+(\S+)\s*;\s*")


class GapError(Exception):
    pass


def ring_columns(lines, pin):
    """The vertical met4 rectangles of a supply pin, west first, as (x0, x1)."""
    start = next((index for index, line in enumerate(lines) if re.fullmatch(rf"\s*PIN\s+{pin}\s*", line)), None)
    if start is None:
        raise GapError(f"no pin {pin}")
    layer = None
    columns = []
    for number, line in enumerate(lines[start + 1:], start=start + 2):
        if re.fullmatch(rf"\s*END\s+{pin}\s*", line):
            break
        if match := LAYER.fullmatch(line):
            layer = match.group(1)
        elif match := RECT.fullmatch(line):
            x0, y0, x1, y1 = map(float, match.groups())
            if layer is None:
                raise GapError(f"line {number}: a rectangle of {pin} without a layer")
            if layer == "met4" and y1 - y0 > x1 - x0:
                columns.append((x0, x1))
        elif line.strip() and not re.fullmatch(r"\s*(DIRECTION|USE|SHAPE)\s+\w+\s*;\s*|\s*PORT\s*|\s*END\s*", line):
            raise GapError(f"line {number}: cannot read {line.strip()!r} in pin {pin}")
    else:
        raise GapError(f"pin {pin} has no end")
    if len(columns) != 2:
        raise GapError(f"pin {pin} has {len(columns)} vertical met4 rectangles, not 2")
    return sorted(columns)


def gaps(lines):
    sizes = [re.fullmatch(rf"\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;\s*", line) for line in lines]
    sizes = [match for match in sizes if match]
    if len(sizes) != 1:
        raise GapError(f"{len(sizes)} SIZE statements, not 1")
    width = float(sizes[0].group(1))
    ground = ring_columns(lines, "vssd1")
    power = ring_columns(lines, "vccd1")
    edges = [0.0, ground[0][0], ground[0][1], power[0][0], power[0][1], power[1][0], power[1][1],
             ground[1][0], ground[1][1], width]
    if any(left >= right for left, right in zip(edges, edges[1:])):
        raise GapError(f"the rings are not nested inside the macro's edges: {edges}")
    return [(0.0, ground[0][0]), (ground[0][1], power[0][0]), (power[1][1], ground[1][0]), (ground[1][1], width)]


def drop(lines):
    """The abstract without the met4 obstructions that lie wholly inside a gap, and how many went."""
    spans = gaps(lines)
    starts = [index for index, line in enumerate(lines) if re.fullmatch(r"\s*OBS\s*", line)]
    if len(starts) != 1:
        raise GapError(f"{len(starts)} OBS sections, not 1")
    kept = lines[:starts[0] + 1]
    layer = None
    dropped = 0
    for number, line in enumerate(lines[starts[0] + 1:], start=starts[0] + 2):
        if re.fullmatch(r"\s*END\s*", line):
            kept.extend(lines[number - 1:])
            break
        if match := LAYER.fullmatch(line):
            layer = match.group(1)
        elif match := RECT.fullmatch(line):
            x0, _, x1, _ = map(float, match.groups())
            if layer is None:
                raise GapError(f"line {number}: an obstruction without a layer")
            if layer == "met4" and any(left <= x0 and x1 <= right for left, right in spans):
                dropped += 1
                continue
        else:
            raise GapError(f"line {number}: cannot read {line.strip()!r} in the obstructions")
        kept.append(line)
    else:
        raise GapError("the obstructions have no end")
    if not dropped:
        raise GapError("no met4 obstruction lies in a gap beside the rings")
    return kept, dropped


def main():
    if len(sys.argv) != 2:
        print("usage: sram_lef_gaps.py OUTPUT.lef < MACRO.lef", file=sys.stderr)
        return 2
    try:
        kept, dropped = drop(sys.stdin.read().splitlines(keepends=True))
    except GapError as error:
        print(f"sram_lef_gaps: {error}", file=sys.stderr)
        return 1
    with open(sys.argv[1], "w") as stream:
        stream.writelines(kept)
    print(f"sram_lef_gaps: dropped {dropped} met4 obstructions beside the rings")
    return 0


sys.exit(main())
