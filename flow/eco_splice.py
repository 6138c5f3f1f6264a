"""Put the wiring of the changed nets, routed with every other net held, into the patched DEF.

python3 flow/eco_splice.py PATCHED_DEF ROUTED_DEF NET_LIST OUT_DEF
"""

import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Entries of the NETS section: name -> (first line, last line + 1)."""
    entries = {}
    inside = False
    start = name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = ENTRY.match(line)
        if match and start is None:
            start, name = number, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    return entries


def main():
    patched_path, routed_path, list_path, out_path = sys.argv[1:5]
    names = [line.strip() for line in open(list_path) if line.strip()]
    patched = open(patched_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]") if name not in patched_entries else name
        if escaped not in patched_entries or escaped not in routed_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        first, last = routed_entries[escaped]
        entry = routed[first:last]
        pins = sum(len(re.findall(r"\( \S+ \S+ \)", line)) for line in entry)
        if pins > 1 and not any("+ ROUTED" in line for line in entry):
            sys.exit(f"splice: net {name} has {pins} pins and no wiring")
        replacements[patched_entries[escaped][0]] = (patched_entries[escaped][1], entry)

    out = []
    number = 0
    while number < len(patched):
        if number in replacements:
            end, entry = replacements[number]
            out.extend(entry)
            number = end
        else:
            out.append(patched[number])
            number += 1
    open(out_path, "w").write("\n".join(out))
    print(f"splice: {len(replacements)} nets routed into {out_path}")


main()
