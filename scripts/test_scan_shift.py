"""Damaged inputs for the scan shift simulation."""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def option(arguments, name):
    return arguments[arguments.index(name) + 1]


def replaced(arguments, name, value):
    result = list(arguments)
    result[result.index(name) + 1] = value
    return result


def cut_chain(netlist, out):
    """Tie the scan input of the middle scan flop low, which cuts its chain in two."""
    with open(netlist) as handle:
        text = handle.read()
    inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
    if not inputs:
        raise ValueError(f"no scan input in {netlist}")
    middle = inputs[len(inputs) // 2]
    with open(out, "w") as handle:
        handle.write(text[:middle.start()] + ".SI(1'b0)" + text[middle.end():])
    return middle.group(1).strip()


def main():
    arguments = sys.argv[1:]
    if "--netlist" not in arguments or "--out" not in arguments:
        sys.exit("usage: test_scan_shift.py SCAN_SHIFT_ARGUMENTS (with --netlist and --out)")
    out = option(arguments, "--out")
    os.makedirs(out, exist_ok=True)
    damaged = os.path.join(out, "cut_chain.v")
    net = cut_chain(option(arguments, "--netlist"), damaged)
    cases = [
        ("the stitched netlist passes", arguments, 0),
        (f"a chain cut at net {net} fails", replaced(replaced(arguments, "--netlist", damaged), "--out", os.path.join(out, "cut")), 1),
        ("a missing netlist fails", replaced(replaced(arguments, "--netlist", os.path.join(out, "no_such.v")), "--out", os.path.join(out, "missing")), 2),
    ]
    runs = []
    for name, case_arguments, expected in cases:
        if case_arguments is arguments:
            case_arguments = replaced(arguments, "--out", os.path.join(out, "good"))
        command = [sys.executable, os.path.join(HERE, "scan_shift.py")] + case_arguments
        runs.append((name, expected, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)))
    passed = failed = 0
    for name, expected, process in runs:
        output = process.communicate()[0].strip().splitlines()
        line = output[-1] if output else ""
        good = process.returncode == expected and line.startswith("PASS" if expected == 0 else "FAIL")
        print(f"{'ok  ' if good else 'FAIL'} {name}: exit {process.returncode}, {line}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
