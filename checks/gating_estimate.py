#!/usr/bin/env python3
"""Estimate of what clock gates on the bank, feed, merge and pass-2 units save, from a sign-off
instance table and the access monitor's log of the same workload."""

import argparse
import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402

# unit copies behind each gate and their column in the monitor's unit list
GATED = [("lane feeds", ["u_feed0", "u_feed1"], [0, 1]),
         ("banks", [f"u_bank_r{row}_c{column}" for row in range(2) for column in range(4)], list(range(2, 10))),
         ("column merges", [f"u_merge_c{column}" for column in range(4)], list(range(10, 14))),
         ("classifiers", ["u_classify0", "u_classify1"], [14, 14]),
         ("output path", ["u_output", "top"], [15, 15])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances")
    parser.add_argument("access_log")
    parser.add_argument("--netlist")
    arguments = parser.parse_args()

    run_folder = os.path.dirname(os.path.dirname(os.path.abspath(arguments.instances)))
    netlist = arguments.netlist or os.path.join(run_folder, "layout", "final.v")
    rows = power_units.read_table(arguments.instances)
    liberty = power_units.read_liberty([power_units.CELL_LIB, power_units.MACRO_LIB])
    power, _, _ = power_units.classify(rows, power_units.read_netlist(netlist), liberty)

    # Power of a flop that is clocked but holds its value: the least of each master among the
    # units that clock every cycle today.
    ungated = {unit for _, units, _ in GATED for unit in units} | {"u_input"}
    floor = {}
    flops = defaultdict(list)
    for instance, cell, total in rows:
        unit = power_units.own_unit(instance)
        if unit in ungated and liberty.get(cell, {}).get("storage") and not liberty[cell]["gate"]:
            floor[cell] = min(floor.get(cell, total), total)
            flops[unit].append(cell)

    cycles = 0
    active = [0] * 16
    with open(arguments.access_log) as log:
        for line in log:
            if line.startswith("ACCESS "):
                fields = line.split()
                cycles += int(fields[3])
                units = [int(value) for value in fields[fields.index("units") + 1:]]
                active = [total + value for total, value in zip(active, units)]
    if cycles == 0 or len(active) != 16:
        print("GATING FAIL: no ACCESS lines in the log", file=sys.stderr)
        sys.exit(1)

    header = ["units", "clock tree mW", "flop clock mW", "flop data and logic mW", "clocked share",
              "saving low mW", "saving high mW"]
    table = []
    sums = [0.0, 0.0]
    for name, units, columns in GATED:
        tree = math.fsum(power[unit]["clock"] for unit in units) * 1e3
        clock = math.fsum(floor[cell] for unit in units for cell in flops[unit]) * 1e3
        rest = math.fsum(power[unit]["sequential"] + power[unit]["combinational"] for unit in units) * 1e3 - clock
        low = 0.0
        high = 0.0
        for unit, column in zip(units, columns):
            off = 1 - active[column] / cycles
            unit_clock = math.fsum(floor[cell] for cell in flops[unit]) * 1e3
            unit_tree = power[unit]["clock"] * 1e3
            unit_rest = (power[unit]["sequential"] + power[unit]["combinational"]) * 1e3 - unit_clock
            low += (unit_tree + unit_clock) * off
            high += (unit_tree + unit_clock + unit_rest) * off
        share = sum(active[column] for column in columns) / (len(columns) * cycles)
        table.append([name, f"{tree:.3f}", f"{clock:.3f}", f"{rest:.3f}", f"{100 * share:.0f}%",
                      f"{low:.2f}", f"{high:.2f}"])
        sums[0] += low
        sums[1] += high
    table.append(["all", "", "", "", "", f"{sums[0]:.2f}", f"{sums[1]:.2f}"])
    print(power_units.rst_table("Clock gating of the units, estimate", header, table))
    for cell in sorted(floor):
        print(f"clocked flop holding its value: {cell} {floor[cell] * 1e6:.2f} uW")
    print("GATING ESTIMATE PASS")


if __name__ == "__main__":
    try:
        main()
    except (power_units.Failure, OSError) as error:
        print(f"GATING FAIL: {error}", file=sys.stderr)
        sys.exit(1)
