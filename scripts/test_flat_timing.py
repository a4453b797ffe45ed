"""Missing inputs and an early stop for the flat timing run."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    folder = tempfile.mkdtemp(prefix="flat_test_")
    present = os.path.join(folder, "present.v")
    with open(present, "w") as handle:
        handle.write("module spb_top; endmodule\n")
    sdc = os.path.join(folder, "func.sdc")
    with open(sdc, "w") as handle:
        handle.write("create_clock -name core_clk -period 1000 [get_ports core_clk]\n")
    lib = os.path.join(folder, "cells.lib")
    with open(lib, "w") as handle:
        handle.write("library (cells) { }\n")
    spef = os.path.join(folder, "top.spef")
    with open(spef, "w") as handle:
        handle.write("*SPEF \"IEEE 1481-1998\"\n")
    base = ["--mode", "func", sdc, "--corner", "SS", lib]
    # a timer that gives the clocks' lines but not the loop's
    loopless = os.path.join(folder, "loopless_sta")
    with open(loopless, "w") as handle:
        handle.write("#!/bin/sh\n"
                     "echo 'flat func SS core_clk max slack_ps 10.0 endpoint a/D'\n"
                     "echo 'flat func SS core_clk min slack_ps 5.0 endpoint a/D'\n"
                     "echo 'ports func SS max from slack_ps 20.0 endpoint a/D'\n"
                     "echo 'ports func SS max to slack_ps 20.0 endpoint out'\n"
                     "echo 'ports func SS min from slack_ps 6.0 endpoint a/D'\n"
                     "echo 'ports func SS min to slack_ps 6.0 endpoint out'\n"
                     "echo 'flat func SS done'\n")
    os.chmod(loopless, 0o755)
    # one that gives the clocks' lines but not the port paths'
    portless = os.path.join(folder, "portless_sta")
    with open(portless, "w") as handle:
        handle.write("#!/bin/sh\n"
                     "echo 'flat func SS core_clk max slack_ps 10.0 endpoint a/D'\n"
                     "echo 'flat func SS core_clk min slack_ps 5.0 endpoint a/D'\n"
                     "echo 'flat func SS done'\n")
    os.chmod(portless, 0o755)
    cases = [
        ("a missing top netlist", ["--top-netlist", os.path.join(folder, "no_such.v"), "--block-netlist", present,
                                   "--top-spef", "SS", spef, "--block-spef", "SS", spef] + base),
        ("a missing tile netlist", ["--top-netlist", present, "--block-netlist", os.path.join(folder, "no_such.v"),
                                    "--top-spef", "SS", spef, "--block-spef", "SS", spef] + base),
        ("no parasitics for a corner", ["--top-netlist", present, "--block-netlist", present] + base),
        ("a missing tile SPEF", ["--top-netlist", present, "--block-netlist", present,
                                 "--top-spef", "SS", spef, "--block-spef", "SS", os.path.join(folder, "no_such.spef")] + base),
        ("a missing constraint file", ["--top-netlist", present, "--block-netlist", present, "--top-spef", "SS", spef,
                                       "--block-spef", "SS", spef, "--mode", "func", os.path.join(folder, "no_such.sdc"),
                                       "--corner", "SS", lib]),
        ("a timer that stops early", ["--top-netlist", present, "--block-netlist", present,
                                      "--top-spef", "SS", spef, "--block-spef", "SS", spef] + base),
        ("a timer without the loop's lines", ["--sta", loopless, "--loop", "--top-netlist", present, "--block-netlist",
                                              present, "--top-spef", "SS", spef, "--block-spef", "SS", spef] + base),
        ("a timer without the port paths' lines", ["--sta", portless, "--top-netlist", present, "--block-netlist",
                                                   present, "--top-spef", "SS", spef, "--block-spef", "SS", spef] + base),
        ("a timer without the clock arrival lines", ["--sta", loopless, "--levels", "--top-netlist", present,
                                                     "--block-netlist", present, "--top-spef", "SS", spef,
                                                     "--block-spef", "SS", spef] + base),
    ]
    passed = failed = 0
    for name, arguments in cases:
        timer = [] if "--sta" in arguments else ["--sta", "false"]
        result = subprocess.run([sys.executable, os.path.join(HERE, "flat_timing.py")] + timer + arguments,
                                capture_output=True, text=True, timeout=60)
        lines = result.stdout.strip().splitlines()
        line = lines[-1] if lines else result.stderr.strip()
        good = result.returncode == 2 and line.startswith("FAIL")
        print(f"{'ok  ' if good else 'FAIL'} {name} fails: exit {result.returncode}, {line}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
