#!/usr/bin/env python3
"""Power of a sign-off instance table by unit and by kind of cell."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
MACRO_LIB = f"{PDK}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["macro", "clock", "sequential", "combinational", "physical", "spare"]
KIND_TITLES = ["macros", "clock tree", "sequential", "combinational", "taps, fill", "spares"]
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_")
GROUPS = [
    ("banks", re.compile(r"u_bank_r\d_c\d$")),
    ("lane feeds", re.compile(r"u_feed\d$")),
    ("column merges", re.compile(r"u_merge_c\d$")),
    ("classifiers", re.compile(r"u_classify\d$")),
]
SHARED = "shared"


class Failure(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: header {header} is not {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: not a number in {fields[2:]}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: power is not a finite number")
            # Liberty tables give small negative internal power on some arcs, so only the sum is checked.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: total {total} W is not internal + switching + leakage")
            rows.append((fields[0], fields[1], total))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_liberty(paths):
    """Pin directions, clock pins and storage of every cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = {"outputs": set(), "clocks": set(), "storage": False, "gate": False}
                    cells[found.group(1)] = cell
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cell["storage"] = True
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["gate"] = True
                elif pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    cell["outputs"].add(pin)
                elif pin and re.match(r"\s*clock\s*:\s*\"?true", line):
                    cell["clocks"].add(pin)
    return cells


def read_netlist(path):
    """Instances with their pins and nets, and the module's output ports."""
    text = open(path).read()
    name = r"(\\\S+\s|[\w$\[\].]+)"
    instances = {}
    outputs = set()
    for found in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", text, re.M):
        if found.group(1):
            high, low = (int(value) for value in re.findall(r"\d+", found.group(1)))
            outputs.update(f"{found.group(2)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            outputs.add(found.group(2))
    pattern = re.compile(r"^\s*(sky130\w+)\s+" + name + r"\s*\((.*?)\);", re.M | re.S)
    for found in pattern.finditer(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", found.group(3)):
            if net:
                pins[pin] = net.strip().lstrip("\\")
        instances[found.group(2).strip().lstrip("\\")] = (found.group(1), pins)
    return instances, outputs


def own_unit(instance):
    """Unit of a cell that keeps its hierarchical name, else None."""
    if instance.startswith("spare_"):
        return "spares"
    if "." in instance:
        return instance.split(".", 1)[0]
    if re.match(r"(class|east)_\w+(\[\d+\])?\$_", instance):
        return "top"
    return None


def group_of(unit):
    for group, pattern in GROUPS:
        if pattern.match(unit):
            return group
    return None


def vote(units):
    """One unit, or a group's shared row, or None."""
    units = {unit for unit in units if unit != "spares"}
    if len(units) == 1:
        return units.pop()
    groups = {group_of(unit) for unit in units}
    if units and len(groups) == 1 and None not in groups:
        return f"{groups.pop()} ({SHARED})"
    return None


def classify(rows, netlist, liberty):
    instances, outputs = netlist
    drivers = {}
    loads = defaultdict(list)
    for instance, (cell, pins) in instances.items():
        library = liberty.get(cell)
        if library is None and not PHYSICAL.match(cell):
            raise Failure(f"no Liberty for cell {cell} of {instance}")
        for pin, net in pins.items():
            if library and pin in library["outputs"]:
                drivers[net] = instance
            else:
                loads[net].append((instance, pin))

    # clock network: everything from the clock ports through buffers, inverters, the mux and gates
    clock_cells = set()
    clock_sinks = defaultdict(set)
    pending = ["clk", "scan_clk"]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in loads[net]:
            cell, pins = instances[instance]
            library = liberty[cell]
            if library["storage"] and not library["gate"] or cell.startswith("sky130_sram"):
                continue
            if library["gate"] and pin not in library["clocks"]:
                continue
            clock_cells.add(instance)
            for output in library["outputs"]:
                net_out = pins.get(output)
                if net_out and net_out not in seen:
                    seen.add(net_out)
                    pending.append(net_out)

    def fanout(instance, memo, clock):
        """Units of the first named cells that a flat cell reaches."""
        if instance in memo:
            return memo[instance]
        memo[instance] = set()
        cell, pins = instances[instance]
        reached = set()
        for output in liberty[cell]["outputs"]:
            net = pins.get(output)
            for load, _ in loads.get(net, []):
                unit = own_unit(load)
                if unit:
                    reached.add(unit)
                elif clock == (load in clock_cells):
                    reached |= fanout(load, memo, clock)
        memo[instance] = reached
        return reached

    def fanin(instance, memo):
        """Units of the first named cells that drive a flat cell."""
        if instance in memo:
            return memo[instance]
        memo[instance] = set()
        cell, pins = instances[instance]
        reached = set()
        for pin, net in pins.items():
            if pin in liberty[cell]["outputs"]:
                continue
            driver = drivers.get(net)
            if driver is None:
                continue
            unit = own_unit(driver)
            if unit:
                reached.add(unit)
            elif driver not in clock_cells:
                reached |= fanin(driver, memo)
        memo[instance] = reached
        return reached

    def leaf_majority(instance):
        """Unit of most registers and macros that a clock cell drives directly."""
        cell, pins = instances[instance]
        sinks = defaultdict(int)
        for output in liberty[cell]["outputs"]:
            for load, _ in loads.get(pins.get(output), []):
                unit = own_unit(load)
                if unit and unit != "spares" and load not in clock_cells:
                    sinks[unit] += 1
        if not sinks:
            return None
        return max(sinks, key=lambda unit: (sinks[unit], unit))

    forward = {}
    forward_clock = {}
    backward = {}
    power = defaultdict(lambda: defaultdict(float))
    count = defaultdict(lambda: defaultdict(int))
    rules = defaultdict(int)
    for instance, cell, total in rows:
        if cell.startswith("sky130_sram"):
            kind = "macro"
        elif PHYSICAL.match(cell):
            kind = "physical"
        elif instance.startswith("spare_"):
            kind = "spare"
        elif instance in clock_cells:
            kind = "clock"
        elif instance not in instances:
            raise Failure(f"instance {instance} ({cell}) is not in the netlist")
        elif liberty[cell]["storage"]:
            kind = "sequential"
        else:
            kind = "combinational"

        unit = own_unit(instance)
        if kind == "physical":
            unit, rule = "physical", "physical"
        elif unit:
            rule = "own name"
        elif kind == "clock":
            unit = vote(fanout(instance, forward_clock, True))
            rule = "clock sinks"
            if unit is None:
                unit = leaf_majority(instance)
                rule = "clock leaf, most of its sinks"
            if unit is None:
                unit, rule = "clock trunk", "clock sinks in several units"
        else:
            unit = vote(fanout(instance, forward, False))
            rule = "loads"
            if unit is None:
                unit = vote(fanin(instance, backward))
                rule = "drivers"
            if unit is None:
                unit, rule = SHARED, "several units"
        power[unit][kind] += total
        count[unit][kind] += 1
        rules[(kind, rule)] += 1
    return power, count, rules


def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", help="netlist of the same layout (default: ../layout/final.v)")
    parser.add_argument("--report", help="report.json of the same run (default: ../report.json)")
    parser.add_argument("--liberty", nargs="*", default=[CELL_LIB, MACRO_LIB])
    parser.add_argument("--macro-mw", type=float, default=6.0, help="power that sign-off adds per macro")
    parser.add_argument("--run", default="", help="name of the run for the table titles")
    arguments = parser.parse_args()

    run_folder = os.path.dirname(os.path.dirname(os.path.abspath(arguments.instances)))
    netlist_path = arguments.netlist or os.path.join(run_folder, "layout", "final.v")
    report_path = arguments.report or os.path.join(run_folder, "report.json")
    for path in [arguments.instances, netlist_path] + arguments.liberty:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")

    rows = read_table(arguments.instances)
    power, count, rules = classify(rows, read_netlist(netlist_path), read_liberty(arguments.liberty))

    # totals
    file_total = math.fsum(total for _, _, total in rows) * 1e3
    table_total = math.fsum(value for unit in power.values() for value in unit.values()) * 1e3
    if abs(file_total - table_total) > 1e-6:
        raise Failure(f"table sums to {table_total:.6f} mW, file to {file_total:.6f} mW")
    macros = sum(count[unit]["macro"] for unit in count)
    macro_cells = math.fsum(power[unit]["macro"] for unit in power) * 1e3
    if os.path.isfile(report_path):
        figures = json.load(open(report_path))["figures"]
        signoff_total = file_total + arguments.macro_mw * macros
        if abs(signoff_total - figures["power_mw"]) > 1e-3:
            raise Failure(f"file total {file_total:.3f} mW + {macros} x {arguments.macro_mw} mW is not "
                          f"power_mw {figures['power_mw']:.3f} mW of {report_path}")
        if abs(macro_cells + arguments.macro_mw * macros - figures["macro_power_mw"]) > 1e-3:
            raise Failure(f"macro instances {macro_cells:.3f} mW + {macros} x {arguments.macro_mw} mW is not "
                          f"macro_power_mw {figures['macro_power_mw']:.3f} mW")
    else:
        figures = None

    def line(name, units):
        values = [math.fsum(power[unit][kind] for unit in units) * 1e3 for kind in KINDS]
        cells = sum(count[unit][kind] for unit in units for kind in KINDS)
        return [name, cells] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"]

    header = ["unit", "cells"] + [f"{title} mW" for title in KIND_TITLES] + ["total mW"]
    units = sorted(power, key=lambda unit: -math.fsum(power[unit].values()))
    body = [line(unit, [unit]) for unit in units]
    body.append(line("all", list(power)))
    title = f"Power by unit{' (' + arguments.run + ')' if arguments.run else ''}"
    print(rst_table(title, header, body))

    grouped = []
    for group, pattern in GROUPS:
        members = [unit for unit in power if pattern.match(unit) or unit == f"{group} ({SHARED})"]
        grouped.append(line(f"{group} ({len([unit for unit in members if pattern.match(unit)])})", members))
    print(rst_table("Groups of units", header, grouped))

    rule_rows = [[kind, rule, number] for (kind, rule), number in sorted(rules.items())]
    print(rst_table("How each cell got its unit", ["kind", "rule", "cells"], rule_rows))

    print(f"instances {len(rows)}, table {table_total:.3f} mW, file {file_total:.3f} mW, "
          f"macro instances {macro_cells:.3f} mW")
    if figures:
        print(f"with {macros} x {arguments.macro_mw:g} mW per macro: {file_total + arguments.macro_mw * macros:.3f} mW, "
              f"sign-off power_mw {figures['power_mw']:.3f} mW, macro_power_mw {figures['macro_power_mw']:.3f} mW")
        clock = math.fsum(power[unit]["clock"] for unit in power) * 1e3
        print(f"clock tree {clock:.3f} mW here, sign-off's clock group {figures['clock_power_mw']:.3f} mW")
    print("POWER UNITS PASS")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"POWER UNITS FAIL: {error}", file=sys.stderr)
        sys.exit(1)
