"""Print an SDC file with each 'source constraints/...' line replaced by that file, recursively.

python3 flow/sdc_inline.py constraints/grade100/func.sdc
"""

import re
import sys

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")


def inline(path, depth=0):
    if depth > 8:
        sys.exit(f"sdc_inline: sources nested too deep at {path}")
    lines = []
    with open(path) as handle:
        for line in handle:
            match = SOURCE.match(line)
            if match:
                lines.extend(inline(match.group(1), depth + 1))
            else:
                lines.append(line)
    return lines


sys.stdout.write("".join(inline(sys.argv[1])))
