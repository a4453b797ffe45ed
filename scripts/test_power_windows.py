"""Damaged inputs for the power ratio."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def replaced(arguments, name, value):
    result = list(arguments)
    if name in result:
        result[result.index(name) + 1] = value
    else:
        result += [name, value]
    return result


def main():
    arguments = sys.argv[1:]
    if "--netlist" not in arguments or "--out" not in arguments:
        sys.exit("usage: test_power_windows.py POWER_WINDOWS_ARGUMENTS (with --netlist and --out)")
    out = arguments[arguments.index("--out") + 1]
    cases = [
        ("a missing netlist fails", replaced(replaced(arguments, "--netlist", os.path.join(out, "no_such.v")),
                                             "--out", os.path.join(out, "missing")), 2),
        ("a run without the windows' figures fails", replaced(replaced(arguments, "--workload", "+test=latency +period_ns=1.0"),
                                                              "--out", os.path.join(out, "latency")), 2),
        ("a ratio over a limit of 0.1% fails", replaced(replaced(arguments, "--limit", "0.001"),
                                                       "--out", os.path.join(out, "limit")), 1),
    ]
    passed = failed = 0
    for name, case_arguments, expected in cases:
        result = subprocess.run([sys.executable, os.path.join(HERE, "power_windows.py")] + case_arguments,
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        line = lines[-1] if lines else result.stderr.strip()
        good = result.returncode == expected and line.startswith("FAIL")
        print(f"{'ok  ' if good else 'FAIL'} {name}: exit {result.returncode}, {line}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
