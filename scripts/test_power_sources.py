"""Damaged inputs for the feed point check."""

import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def run(arguments):
    result = subprocess.run([sys.executable, os.path.join(HERE, "power_sources.py")] + arguments,
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else result.stderr.strip()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: test_power_sources.py CONFIG GENERATED")
    config, generated = sys.argv[1:]
    folder = tempfile.mkdtemp()
    moved = os.path.join(folder, "moved.toml")
    with open(generated) as stream:
        text = stream.read()
    first = text.index('["M9", ') + len('["M9", ')
    with open(moved, "w") as stream:
        stream.write(text[:first] + "1" + text[first:])
    lone = os.path.join(folder, "lone.toml")
    with open(lone, "w") as stream:
        stream.write(text.splitlines()[0] + "\n")
    stale = os.path.join(folder, "stale.toml")
    shutil.copy(config, stale)
    cases = [
        ("the committed configuration matches", ["--config", config, "--generated", generated], 0),
        ("a moved point fails", ["--config", config, "--generated", moved], 1),
        ("a floorplan file without VSS stops the check", ["--config", config, "--generated", lone], 2),
        ("a missing floorplan file stops the check", ["--config", config, "--generated", os.path.join(folder, "none.toml")], 2),
        ("an update writes the points", ["--config", stale, "--generated", moved, "--update"], 0),
        ("the updated copy no longer matches the floorplan", ["--config", stale, "--generated", generated], 1),
    ]
    passed = failed = 0
    for name, arguments, expected in cases:
        status, line = run(arguments)
        verdict = line.split()[0] if line else ""
        good = status == expected and verdict == ("PASS" if expected == 0 else "FAIL")
        print(f"{'ok  ' if good else 'FAIL'} {name}: exit {status}, {line}")
        passed += good
        failed += not good
    shutil.rmtree(folder)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
