"""Damaged inputs for the SLVT share check."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


def run(arguments):
    result = subprocess.run([sys.executable, os.path.join(HERE, "vt_share.py")] + arguments,
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else result.stderr.strip()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: test_vt_share.py GOOD_DEF")
    cases = [
        ("good layout passes", [sys.argv[1]], 0),
        ("half SLVT fails", [os.path.join(CASES, "vt_share_heavy.def")], 1),
        ("an unnamed macro stops the count", [os.path.join(CASES, "vt_share_stranger.def")], 2),
        ("a named macro is left out", ["--macro", "fakeram7_256x32", os.path.join(CASES, "vt_share_stranger.def")], 0),
        ("a short component list stops the count", [os.path.join(CASES, "vt_share_short.def")], 2),
        ("a missing layout fails", [os.path.join(CASES, "no_such.def")], 2),
    ]
    passed = failed = 0
    for name, arguments, expected in cases:
        status, line = run(arguments)
        verdict = line.split()[0] if line else ""
        good = status == expected and verdict == ("PASS" if expected == 0 else "FAIL")
        print(f"{'ok  ' if good else 'FAIL'} {name}: exit {status}, {line}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
