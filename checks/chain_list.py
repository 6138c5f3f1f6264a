"""Every flip-flop of a netlist stands exactly once on the scan chain list that the shift run reads.

python3 checks/chain_list.py NETLIST.v CHAIN_LIST.txt
"""

import re
import sys

FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(", re.M)
FLOP_CELL = re.compile(r"__s?e?df")
SCAN_CELL = re.compile(r"__s(e)?dfxtp_\d+$")


def plain(name):
    """Instance name without escapes, as the netlist and the list both spell it."""
    return name.replace("\\", "")


def main():
    netlist, chain_list = sys.argv[1:3]
    flops = {}
    for cell, name in FLOP.findall(open(netlist).read()):
        if FLOP_CELL.search(cell):
            flops[plain(name)] = cell

    chains = []
    listed = {}
    for line in open(chain_list):
        if line.startswith("chain "):
            chains.append(int(line.split()[2]))
        elif line.strip():
            name = plain(line.strip())
            listed[name] = listed.get(name, 0) + 1

    faults = []
    unscanned = [name for name, cell in flops.items() if not SCAN_CELL.search(cell)]
    unlisted = [name for name in flops if name not in listed]
    twice = [name for name, count in listed.items() if count > 1]
    absent = [name for name in listed if name not in flops]
    if sum(chains) != sum(listed.values()):
        faults.append(f"the list heads count {sum(chains)} flops and name {sum(listed.values())}")
    for kind, names in (("without scan", unscanned), ("on no chain", unlisted), ("on the list twice", twice),
                        ("listed but not in the netlist", absent)):
        if names:
            faults.append(f"{len(names)} flops {kind}, first {names[0]}")

    print(f"chain list: {len(flops)} flops in the netlist, {len(chains)} chains of {min(chains, default=0)} to "
          f"{max(chains, default=0)} in {chain_list}")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("CHAIN LIST FAIL")
        sys.exit(1)


main()
