#!/usr/bin/env python3
"""Tables of memory port accesses and unit activity per phase, from the access monitor's log."""

import argparse
import os
import re
import sys

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
MACRO_LIB = f"{PDK}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
PHASES = ["clear", "pass1", "sweep_a", "segmentation", "sweep_b", "thresholds", "pass2", "idle"]
TITLES = ["initial clear", "pass 1", "sweep A", "segmentation", "sweep B", "drain and thresholds", "pass 2",
          "packets and idle"]
UNITS = [("lane feed", 0, 2), ("bank", 2, 10), ("column merge", 10, 14), ("classifiers", 14, 15),
         ("output path", 15, 16)]


def fail(message):
    print(f"ACCESS TABLE FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def clock_energy(path):
    """Energy of one rise and one fall at clk0 and at clk1, pJ, the same under every condition."""
    energy = {}
    pin = None
    power = False
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                power = False
            if re.match(r"\s*(internal_power|timing)\s*\(", line):
                power = line.strip().startswith("internal_power")
            found = re.match(r"\s*values\s*\(\s*\"([-0-9.e+]+)\"\s*\)", line)
            if found and power and pin in ("clk0", "clk1"):
                energy.setdefault(pin, set()).add(float(found.group(1)))
    if set(energy) != {"clk0", "clk1"} or any(len(values) != 1 for values in energy.values()):
        fail(f"clock pin energies of {path} are not one value a pin: {energy}")
    return {pin: 2 * values.pop() for pin, values in energy.items()}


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
    parser.add_argument("log", help="log of the testbench run with the access monitor")
    parser.add_argument("--period-ns", type=float, default=12.82)
    parser.add_argument("--liberty", default=MACRO_LIB)
    parser.add_argument("--free-clocks", action="store_true",
                        help="the design clocks its macros at every edge (no port clock gates)")
    arguments = parser.parse_args()

    records = {}
    mismatches = []
    unknown = None
    with open(arguments.log) as log:
        for line in log:
            if not line.startswith("ACCESS "):
                continue
            fields = line.split()
            if fields[1] == "unknown_pin_edges":
                if unknown is not None or len(fields) != 20 or fields[2] != "write" or fields[11] != "read":
                    fail(f"unexpected line: {line.strip()}")
                unknown = [int(value) for value in fields[3:11] + fields[12:20]]
                continue
            try:
                phase = fields[1]
                cycles = int(fields[3])
                numbers = {}
                position = 4
                for name, count in [("write_selected", 8), ("write_gated", 8), ("read_selected", 8),
                                    ("read_gated", 8), ("write_expected", 8), ("write_received", 8),
                                    ("read_expected", 8), ("read_received", 8), ("units", 16)]:
                    if fields[position] != name:
                        fail(f"expected {name} at field {position} of: {line.strip()}")
                    numbers[name] = [int(value) for value in fields[position + 1:position + 1 + count]]
                    if len(numbers[name]) != count:
                        fail(f"{name} has {len(numbers[name])} values: {line.strip()}")
                    position += 1 + count
            except (IndexError, ValueError):
                fail(f"can't read: {line.strip()}")
            if position != len(fields) or phase not in PHASES or phase in records:
                fail(f"unexpected line: {line.strip()}")
            for port in ("write", "read"):
                for selected, gated in zip(numbers[f"{port}_selected"], numbers[f"{port}_gated"]):
                    if not selected <= gated <= min(cycles, 2 * selected + 1):
                        fail(f"{phase}: {port} port has {selected} selected and {gated} gated edges in {cycles} cycles")
            # edges at the macros' clock pins against the port clock rule, or every edge
            for port in ("write", "read"):
                wanted = [cycles] * 8 if arguments.free_clocks else numbers[f"{port}_expected"]
                for macro, (received, expected) in enumerate(zip(numbers[f"{port}_received"], wanted)):
                    if received != expected:
                        mismatches.append(f"{phase}: macro {macro} {port} port received {received} edges, "
                                          f"expected {expected}")
            if any(active > cycles for active in numbers["units"]):
                fail(f"{phase}: a unit is active in more edges than the phase has")
            records[phase] = (cycles, numbers)
    if sorted(records) != sorted(PHASES):
        fail(f"phases in the log: {sorted(records)}")
    if unknown is None:
        fail("no count of unknown edges at the macros' clock pins in the log")
    with open(arguments.log) as log:
        faults = [line.strip() for line in log if line.startswith("ACCESS FAIL")]
    if faults:
        fail("; ".join(faults))

    # memory ports
    rows = []
    totals = [0] * 7
    for phase, title in zip(PHASES, TITLES):
        cycles, numbers = records[phase]
        row = [title, cycles]
        for port in ("write", "read"):
            selected = numbers[f"{port}_selected"]
            row += [sum(selected), f"{min(selected)}-{max(selected)}", sum(numbers[f"{port}_gated"]),
                    sum(numbers[f"{port}_received"])]
        rows.append(row)
        for index, value in enumerate([cycles, sum(numbers["write_selected"]), sum(numbers["write_gated"]),
                                       sum(numbers["read_selected"]), sum(numbers["read_gated"]),
                                       sum(numbers["write_received"]), sum(numbers["read_received"])]):
            totals[index] += value
    rows.append(["whole run", totals[0], totals[1], "", totals[2], totals[5], totals[3], "", totals[4], totals[6]])
    header = ["phase", "cycles", "port 0 selected", "range", "port 0 gated", "port 0 received",
              "port 1 selected", "range", "port 1 gated", "port 1 received"]
    print(rst_table("Memory port edges, sum over the 8 macros", header, rows))
    rule = "every edge" if arguments.free_clocks else "the port clock rule (gated, and the edge after each reset edge)"
    if mismatches:
        for mismatch in mismatches:
            print(mismatch)
        fail(f"{len(mismatches)} counts of edges at the macros' clock pins differ from {rule}")
    print(f"edges at the macros' clock pins: equal to {rule} for every macro, port and phase")
    print(f"steps to an unknown level at the clock pins, before the reset acts: {min(unknown)} to {max(unknown)} "
          f"a port, not counted as edges")
    print()

    # macro clock pin power
    energy = clock_energy(arguments.liberty)
    run_ns = totals[0] * arguments.period_ns
    free = 8 * totals[0] * (energy["clk0"] + energy["clk1"]) / run_ns
    selected = (totals[1] * energy["clk0"] + totals[3] * energy["clk1"]) / run_ns
    gated = (totals[2] * energy["clk0"] + totals[4] * energy["clk1"]) / run_ns
    received = (totals[5] * energy["clk0"] + totals[6] * energy["clk1"]) / run_ns
    share = [totals[2] / (8 * totals[0]), totals[4] / (8 * totals[0])]
    print(f"clock pin energy a cycle: clk0 {energy['clk0']:.3f} pJ, clk1 {energy['clk1']:.3f} pJ")
    print(f"macro clock pin power over {totals[0]} cycles at {arguments.period_ns} ns: free-running {free:.2f} mW, "
          f"selected edges only {selected:.2f} mW, gated with the deselecting edge {gated:.2f} mW "
          f"(port 0 clocked {100 * share[0]:.1f}%, port 1 {100 * share[1]:.1f}% of cycles), "
          f"edges received at the pins {received:.2f} mW")
    print()

    # units
    rows = []
    for phase, title in zip(PHASES, TITLES):
        cycles, numbers = records[phase]
        row = [title, cycles]
        for _, first, last in UNITS:
            active = numbers["units"][first:last]
            row.append(f"{sum(active) / len(active):.0f}" if len(active) == 1 or min(active) == max(active)
                       else f"{sum(active) / len(active):.0f} ({min(active)}-{max(active)})")
        rows.append(row)
    active = [[sum(records[phase][1]["units"][index] for phase in PHASES) for index in range(16)]]
    row = ["whole run", totals[0]]
    for _, first, last in UNITS:
        values = active[0][first:last]
        row.append(f"{sum(values) / len(values):.0f}")
    rows.append(row)
    header = ["phase", "cycles"] + [f"{name} edges" for name, _, _ in UNITS]
    print(rst_table("Edges a unit needs, mean over its copies (range)", header, rows))
    print("ACCESS TABLE PASS")


if __name__ == "__main__":
    main()
