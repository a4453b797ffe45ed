"""Copies of the RTL in which reset misses one register."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, ".."))

# (level, file, the reset assignment taken out)
MISSES = [
    ("fit_tile", "rtl/segment_queue.sv", "      ring_fill <= '0;\n"),
    ("spb", "rtl/axi_regs.sv", "      write_busy <= 1'b0;\n"),
]


def patched(path, line, out):
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    if line not in text:
        raise ValueError(f"{path} no longer holds {line.strip()}")
    copy = os.path.join(out, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text.replace(line, "", 1))
    return copy


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: test_reset_x.py SIMULATOR_COMMAND OUT")
    simulator, out = sys.argv[1], os.path.abspath(sys.argv[2])
    os.makedirs(out, exist_ok=True)
    cases = []
    for level, path, line in MISSES:
        cases.append((f"{level} as written passes", level, [], 0))
        folder = os.path.join(out, f"{level}_missed")
        os.makedirs(folder, exist_ok=True)
        try:
            copy = patched(path, line, folder)
        except (OSError, ValueError) as error:
            print(f"FAIL {level} patched copy: {error}")
            return 1
        cases.append((f"{level} without the reset of {line.strip()} in {path} fails", level, ["--replace", f"{path}={copy}"], 1))
    cases.append(("a missing file fails", "fit_tile", ["--replace", f"rtl/segment_queue.sv={out}/no_such.sv"], 2))

    passed = failed = 0
    for index, (name, level, extra, expected) in enumerate(cases):
        command = [sys.executable, os.path.join(HERE, "reset_x.py"), "--level", level, "--simulator", simulator,
                   "--out", os.path.join(out, f"case{index}")] + extra
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        line = lines[-1] if lines else result.stderr.strip()
        good = result.returncode == expected and line.startswith("PASS" if expected == 0 else "FAIL")
        print(f"{'ok  ' if good else 'FAIL'} {name}: exit {result.returncode}, {line}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
