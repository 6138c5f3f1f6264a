#!/usr/bin/env python3
"""Write a copy of the RTL with one mutant of proofs/mutants.toml applied.

Usage: mutate.py NUMBER OUT_DIR

The copy goes to OUT_DIR/rtl, and OUT_DIR/files.txt lists its sources in the order of
design.json. An edit whose line does not read exactly as recorded stops the script.
"""
import json
import shutil
import sys
import tomllib
from pathlib import Path


def main():
    number = int(sys.argv[1])
    out_dir = Path(sys.argv[2])
    mutants = tomllib.loads(Path("proofs/mutants.toml").read_text())["mutant"]
    chosen = [mutant for mutant in mutants if mutant["number"] == number]
    if len(chosen) != 1:
        sys.exit(f"mutate.py: mutant {number} is not described once in proofs/mutants.toml")
    mutant = chosen[0]

    files = json.loads(Path("design.json").read_text())["files"]
    rtl_dir = out_dir / "rtl"
    if rtl_dir.exists():
        shutil.rmtree(rtl_dir)
    rtl_dir.mkdir(parents=True)
    for name in files:
        shutil.copy(name, rtl_dir / Path(name).name)

    # apply the edits of each file from the last line up, so that line numbers hold
    for edit in sorted(mutant["edits"], key=lambda edit: (edit["file"], -edit["line"])):
        target = rtl_dir / Path(edit["file"]).name
        lines = target.read_text().split("\n")
        found = lines[edit["line"] - 1]
        if found != edit["old"]:
            sys.exit(f"mutate.py: {edit['file']}:{edit['line']} reads {found!r}, not {edit['old']!r}")
        replacement = edit["new"].split("\n") if edit["new"] else []
        lines[edit["line"] - 1:edit["line"]] = replacement
        target.write_text("\n".join(lines))

    (out_dir / "files.txt").write_text("\n".join(str(rtl_dir / Path(name).name) for name in files) + "\n")
    print(f"mutant {number} ({mutant['module']}): {mutant['change']}")


if __name__ == "__main__":
    main()
