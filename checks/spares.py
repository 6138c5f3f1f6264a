"""Spare-cell groups, the groups left complete, their reach and their share of the instances, on a
placed or routed DEF, before or after metal-only changes.

openroad -python -exit checks/spares.py build/flow/final/pembroke_dsc.def build/checks/spares.txt
"""

import collections
import math
import os
import re
import sys

import odb

SETTINGS = "flow/config_route.tcl"

# The specification's group: cells of each function, and the most distance from any cell.
GROUP = {"nand2": 4, "nor2": 4, "inverter": 4, "mux2": 2, "scan flop": 2, "tie": 1}
FUNCTIONS = {
    "nand2": r"__nand2_\d+$",
    "nor2": r"__nor2_\d+$",
    "inverter": r"__(clk)?inv_\d+$",
    "mux2": r"__mux2_\d+$",
    "scan flop": r"__s(e)?dfxtp_\d+$",
    "tie": r"__conb_\d+$",
}
REACH_UM = 150.0
SHARE_PCT = 3.0

# Fill and decap are not counted among the placed instances.
PHYSICAL_ONLY = re.compile(r"__(fill|decap)_")


def read_settings(path):
    text = open(path).read()
    return dict(re.findall(r"^set (\w+) (\S+)\s*$", text, re.M))


def read_design(path):
    db = odb.dbDatabase.create()
    platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
    odb.read_lef(db, platform + "sky130_fd_sc_hd.tlef")
    odb.read_lef(db, platform + "sky130_fd_sc_hd_merged.lef")
    odb.read_lef(db, os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef")
    return odb.read_def(db.getTech(), path).getBlock()


def function_of(master_name):
    for function, pattern in FUNCTIONS.items():
        if re.search(pattern, master_name):
            return function
    return None


def centre(box, dbu):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def has_signal_pin(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def is_placed(inst):
    return inst.getPlacementStatus() in ("PLACED", "FIXED", "LOCKED", "FIRM", "COVER")


def on_clock_leaf(flop):
    """The flop's clock pin is on a net of the clock tree that a tree cell drives."""
    net = flop.findITerm("CLK").getNet()
    if not net or net.getSigType() != "CLOCK":
        return False
    return any(pin.isOutputSignal() for pin in net.getITerms())


def is_used(inst, low_net):
    """A spare is taken by a change once a pin other than its tie, clock and scan pins leaves the
    group's tie net, or its tie's high output drives a net."""
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = iterm.getMTerm().getName()
        net = iterm.getNet()
        if function_of(inst.getMaster().getName()) == "scan flop" and name in ("CLK", "SCD", "SCE", "Q"):
            continue
        if iterm.isInputSignal():
            if not net or net.getName() != low_net:
                return True
        elif net and net.getName() != low_net:
            return True
    return False


def main():
    path, report_path = sys.argv[1:3]
    report = open(report_path, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    settings = read_settings(SETTINGS)
    prefix = settings["spare_prefix"]
    member = re.compile(rf"^{re.escape(prefix)}_(\d+)_")
    block = read_design(path)
    dbu = block.getDefUnits()
    failed = []

    # spare groups by name, and every other instance
    groups = collections.defaultdict(list)
    instances = 0
    spares = 0
    working = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL_ONLY.search(master.getName()):
            continue
        instances += 1
        match = member.match(inst.getName())
        if match:
            spares += 1
            groups[match.group(1)].append(inst)
        elif not master.isBlock() and master.getType() != "CORE_WELLTAP" and has_signal_pin(master):
            working.append(inst)

    # Complete groups: the specification's cells, every one placed and free, and flops on a clock
    # leaf. A group whose cells a metal-only change has taken is left out of the reach, and a group
    # that lacks cells fails.
    complete = []
    incomplete = []
    used = {}
    for number, cells in sorted(groups.items()):
        counts = collections.Counter(function_of(inst.getMaster().getName()) for inst in cells)
        missing = {function: count - counts[function] for function, count in GROUP.items() if counts[function] < count}
        unplaced = [inst.getName() for inst in cells if not is_placed(inst)]
        flops = [inst for inst in cells if function_of(inst.getMaster().getName()) == "scan flop"]
        unclocked = [inst.getName() for inst in flops if not on_clock_leaf(inst)]
        if missing or unplaced or unclocked:
            incomplete.append(f"{prefix}_{number}: " + ", ".join(
                [f"{count} {function} short" for function, count in missing.items()]
                + [f"{name} unplaced" for name in unplaced] + [f"{name} off the clock leaves" for name in unclocked]))
            continue
        taken = [inst.getName() for inst in cells if is_used(inst, f"{prefix}_{number}_low")]
        if taken:
            used[number] = taken
            continue
        xs = [x for inst in cells for x in (inst.getBBox().xMin(), inst.getBBox().xMax())]
        ys = [y for inst in cells for y in (inst.getBBox().yMin(), inst.getBBox().yMax())]
        complete.append(((min(xs) + max(xs)) / 2 / dbu, (min(ys) + max(ys)) / 2 / dbu))

    taken_cells = sum(len(names) for names in used.values())
    say(f"spares: {len(groups)} groups named {prefix}_NNN_*, {len(complete)} complete, {len(used)} with "
        f"{taken_cells} cells taken by changes, {len(incomplete)} short of cells")
    for number, names in sorted(used.items()):
        say(f"  {prefix}_{number} used: {', '.join(sorted(names))}")
    for line in incomplete[:10]:
        say(f"  {line}")
    if not complete or incomplete:
        failed.append("groups")

    # reach: along x plus y from each working cell's centre to the nearest group's centre
    bins = collections.defaultdict(list)
    for x, y in complete:
        bins[int(x // REACH_UM), int(y // REACH_UM)].append((x, y))
    farthest = (0.0, None)
    beyond = 0
    for inst in working:
        x, y = centre(inst.getBBox(), dbu)
        bx, by = int(x // REACH_UM), int(y // REACH_UM)
        near = [point for i in (-1, 0, 1) for j in (-1, 0, 1) for point in bins.get((bx + i, by + j), [])]
        distance = min((abs(x - gx) + abs(y - gy) for gx, gy in near), default=math.inf)
        if distance > REACH_UM:
            distance = min((abs(x - gx) + abs(y - gy) for gx, gy in complete), default=math.inf)
            beyond += 1
        if distance > farthest[0]:
            farthest = (distance, inst.getName(), x, y)
    if not complete:
        say(f"reach: {len(working)} cells, no complete group")
    elif farthest[1] is None:
        say(f"reach: {len(working)} cells, all on a group")
    else:
        say(f"reach: {len(working)} cells, farthest {farthest[0]:.1f} um from a complete group along x plus y "
              f"({farthest[1]} at {farthest[2]:.1f}, {farthest[3]:.1f}), {beyond} beyond {REACH_UM:.0f} um")
    if beyond:
        failed.append("reach")

    # share of the placed instances, taps, clock tree, repair and spares counted; cells that a
    # change has taken are spares no more
    free = spares - taken_cells
    share = 100.0 * free / instances if instances else 0.0
    say(f"share: {free} free spare cells of {instances} instances without fill and decap, {share:.2f}% "
          f"against {SHARE_PCT:.0f}%")
    if share < SHARE_PCT:
        failed.append("share")

    say(f"SPARES FAIL: {', '.join(failed)}" if failed else "SPARES PASS")
    report.close()
    sys.exit(1 if failed else 0)


main()
