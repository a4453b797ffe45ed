"""Damaged inputs for the best-segment loop check."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


def replaced(arguments, option, value):
    result = list(arguments)
    if option in result:
        result[result.index(option) + 1] = value
    else:
        result += [option, value]
    return result


def first_corner(arguments):
    result, corners = [], 0
    index = 0
    while index < len(arguments):
        if arguments[index] == "--corner":
            corners += 1
            if corners > 1:
                index += 3
                continue
        result.append(arguments[index])
        index += 1
    return result


def main():
    arguments = sys.argv[1:]
    if "--def" not in arguments or "--corner" not in arguments:
        sys.exit("usage: test_loop_slack.py LOOP_SLACK_ARGUMENTS (with --def and --corner)")
    single = first_corner([a for a in arguments])
    cases = [
        ("the layout as given passes", arguments, 0),
        ("a 150 ps clock fails the loop", replaced(single, "--sdc", os.path.join(CASES, "loop_tight.sdc")), 1),
        ("a name that matches no register fails", replaced(single, "--registers", r"^no_such_register$"), 2),
        ("a missing layout fails", replaced(single, "--def", os.path.join(CASES, "no_such.def")), 2),
    ]
    runs = []
    for name, case_arguments, expected in cases:
        command = [sys.executable, os.path.join(HERE, "loop_slack.py")] + case_arguments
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
