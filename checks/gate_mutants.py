"""Runs the testbench on mutated copies of the derivative's RTL, each with one wrong memory clock enable."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

WRAPPER_MESSAGE = re.compile(
    r"port [01] (selected at an edge that did not reach the macro"
    r"|clock stopped right after a selected edge"
    r"|clocked at an edge neither selected nor right after a selected one"
    r"|clock enable unknown after reset)")


def run_name(arguments):
    return arguments.replace("+", "").replace(" ", ",").replace("/", "_")


def simulate(command, files, arguments, log):
    words = shlex.split(command.format(files=files)) + shlex.split(arguments)
    with open(log, "w") as output:
        status = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace")
    passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) and "BENCH FAIL" not in text
    return bool(passed), text


def mutate(rtl, target, mutant):
    shutil.copytree(rtl, target)
    path = target / mutant["file"]
    text = path.read_text()
    found = text.count(mutant["find"])
    if found != 1:
        sys.exit(f"GATE MUTANTS FAIL: {mutant['name']}: the text to replace occurs {found} times in {mutant['file']}")
    path.write_text(text.replace(mutant["find"], mutant["replace"]))


def file_list(original, rtl, target, out):
    lines = []
    for line in Path(original).read_text().splitlines():
        if line.startswith(str(rtl) + "/"):
            line = str(target) + line[len(str(rtl)):]
        lines.append(line)
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the derivative's RTL, as the file list names it")
    parser.add_argument("--files", required=True, help="file list of the testbench runs")
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="command of one run, {files} for the file list")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    options = parser.parse_args()

    rtl = Path(options.rtl)
    out = Path(options.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    mutants = tomllib.loads(Path(options.mutants).read_text())["mutant"]
    if options.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in options.only]
    if not mutants:
        sys.exit("GATE MUTANTS FAIL: no mutant to run")
    failures = []

    # unmutated design, on every run that a mutant uses
    runs = sorted({arguments for mutant in mutants for arguments in mutant["runs"]})
    for arguments in runs:
        log = out / f"design_{run_name(arguments)}.log"
        passed, text = simulate(options.simulate, options.files, arguments, log)
        if passed and not WRAPPER_MESSAGE.search(text):
            print(f"design    {arguments}: passes")
        else:
            print(f"design    {arguments}: FAILS unmutated, see {log}")
            failures.append("design")

    # one mutated copy of the RTL at a time
    for mutant in mutants:
        folder = out / mutant["name"]
        mutate(rtl, folder / "rtl", mutant)
        file_list(options.files, rtl, folder / "rtl", folder / "files.f")
        expect = re.compile(mutant["expect"])
        caught = False
        for arguments in mutant["runs"]:
            log = folder / f"{run_name(arguments)}.log"
            passed, text = simulate(options.simulate, folder / "files.f", arguments, log)
            message = expect.search(text)
            if not passed and message:
                print(f"caught    {mutant['name']} {arguments}: {message.group(0)}")
                caught = True
            elif passed:
                print(f"unseen    {mutant['name']} {arguments}: the run passes")
            elif WRAPPER_MESSAGE.search(text):
                print(f"unseen    {mutant['name']} {arguments}: fails with another message "
                      f"({WRAPPER_MESSAGE.search(text).group(0)}), see {log}")
            else:
                print(f"unseen    {mutant['name']} {arguments}: fails without the wrapper's message, see {log}")
        if not caught:
            print(f"MISSED    {mutant['name']}: no run failed with its message")
            failures.append(mutant["name"])

    if failures:
        print(f"GATE MUTANTS FAIL: {', '.join(dict.fromkeys(failures))}")
        sys.exit(1)
    print(f"GATE MUTANTS PASS: {len(mutants)} of {len(mutants)} caught by the memory wrapper's checks")


if __name__ == "__main__":
    main()
