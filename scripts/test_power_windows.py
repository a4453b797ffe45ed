"""Damaged inputs for the power ratio."""

import argparse
import contextlib
import io
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import power_windows  # noqa: E402

GROUPS = """Group                  Internal  Switching    Leakage      Total
                          Power      Power      Power      Power (Watts)
----------------------------------------------------------------
Sequential             1.0000e-02 1.0000e-03 1.0000e-05 1.1010e-02  40.0%
Combinational          5.0000e-03 5.0000e-03 1.0000e-04 1.0100e-02  30.0%
Clock                  4.0000e-03 4.0000e-03 1.0000e-05 8.0100e-03  20.0%
Macro                  1.0000e-03 1.0000e-03 1.0000e-06 2.0010e-03  10.0%
Pad                    0.0000e+00 0.0000e+00 0.0000e+00 0.0000e+00   0.0%
----------------------------------------------------------------
Total                  2.0000e-02 1.1000e-02 1.2100e-04 3.1121e-02 100.0%
"""


def report(window, drop=None):
    rows = [f"1.0000e-03 1.0000e-03 1.0000e-06 2.0010e-03 u_tile{index}" for index in range(8)]
    rows += [f"1.0000e-04 1.0000e-04 1.0000e-06 2.0100e-04 u_dt_sram{index}.u_ram" for index in range(8)]
    rows += [f"1.0000e-04 1.0000e-04 1.0000e-06 2.0100e-04 u_rpc_sram{index}.u_ram" for index in range(2)]
    text = (f"power window {window}\n{GROUPS}power instances\n" + "\n".join(rows) +
            "\npower annotation\nvcd 1000\nunannotated 10\n" + f"power window {window} done\n")
    if drop:
        text = "\n".join(line for line in text.splitlines() if not line.startswith(drop)) + "\n"
    return text


def log_file(folder, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def replaced(arguments, name, value):
    result = list(arguments)
    if name in result:
        result[result.index(name) + 1] = value
    else:
        result += [name, value]
    return result


def report_cases():
    """Each report section that is missing must stop the reading."""
    cases = [("a complete report reads", report("full"), True),
             ("a report without the Clock line fails", report("full", "Clock"), False),
             ("a report without the Macro line fails", report("full", "Macro"), False),
             ("a report without the row of u_tile5 fails", report("full").replace(" u_tile5\n", " u_tileX\n"), False),
             ("a report that lists u_tile3 by its leaf cells reads",
              report("full").replace("2.0010e-03 u_tile3\n", "1.0000e-03 u_tile3/a\n1.0000e-03 1.0000e-03 1.0000e-06 1.0010e-03 u_tile3/b\n"), True),
             ("a report without annotation counts fails", report("full", "vcd "), False),
             ("a report without its instance section fails", report("full", "power instances"), False),
             ("a report cut short fails", report("full", "power window full done"), False),
             ("a report of the other window fails", report("idle"), False)]
    results = []
    for name, text, readable in cases:
        try:
            power_windows.read_report(text, "full")
            good, detail = readable, "read"
        except ValueError as error:
            good, detail = not readable, str(error)
        print(f"{'ok  ' if good else 'FAIL'} {name}: {detail}")
        results.append(good)
    return results


def summary_cases():
    """A report that lists other than ten SRAMs must fail, and so must a known start over the limit alone."""
    settings = argparse.Namespace(corner="TT", sram_mw=3.0, coverage=0.95, limit=0.5)
    windows = {"full_start_ns": "1", "full_end_ns": "2", "idle_start_ns": "3", "idle_end_ns": "4"}
    quiet = report("idle").replace("Total                  2.0000e-02 1.1000e-02 1.2100e-04 3.1121e-02",
                                   "Total                  2.0000e-02 1.1000e-02 1.2100e-04 1.2000e-02")
    cases = [("a complete pair of reports from each start passes", quiet, quiet, 0),
             ("a report with nine SRAMs fails", quiet,
              report("idle", "1.0000e-04 1.0000e-04 1.0000e-06 2.0100e-04 u_rpc_sram1"), 2),
             ("an idle share over the limit from the known start alone fails", quiet, report("idle"), 1)]
    results = []
    for name, unknown_idle, known_idle, expected in cases:
        reports = {}
        for start, idle_text in (("unknown", unknown_idle), ("known", known_idle)):
            reports[(start, "full")] = power_windows.read_report(report("full"), "full")
            reports[(start, "idle")] = power_windows.read_report(idle_text, "idle")
        with contextlib.redirect_stdout(io.StringIO()) as printed:
            status = power_windows.summarize(reports, windows, {}, settings)
        good = status == expected
        print(f"{'ok  ' if good else 'FAIL'} {name}: exit {status}, {printed.getvalue().strip().splitlines()[-1]}")
        results.append(good)
    return results


def reset_lines(gate_cycle=4, values=None):
    """The core reset of a run from an unknown start: ready outputs unknown until the root gates' enables are known."""
    values = values or {3: ("xxxxxxxx", "xx", "0"), 4: ("xxxxxxxx", "xx", "0")}
    gates = [f"ROOT GATE dt_ready[{index}] enable known at cycle {gate_cycle}" for index in range(8)]
    gates += [f"ROOT GATE rpc_ready[{index}] enable known at cycle {gate_cycle}" for index in range(2)]
    lines = ["CORE RESET from cycle 0"]
    for cycle in sorted(set(values) | {gate_cycle}):
        if cycle == gate_cycle:
            lines += gates
        if cycle in values:
            dt_ready, rpc_ready, sp_valid = values[cycle]
            lines += [f"RESET OUTPUTS at cycle {cycle}: dt_ready {dt_ready} rpc_ready {rpc_ready} sp_valid {sp_valid}",
                      f"MISMATCH ready or valid outputs high in core reset at cycle {cycle}"]
    return lines


def run_cases(folder):
    """A netlist run counts only when it passes, or fails on reset outputs that the root gates explain."""
    totals = "1451 hits, 263 superprimitives, 2 checkpoints, 8563 cycles"
    rtl = log_file(folder, "rtl.log", ["FIGURE full_start_ns 1531", totals, "BENCH PASS"])
    explained = reset_lines()
    later = reset_lines(values={3: ("xxxxxxxx", "xx", "0"), 4: ("xxxxxxxx", "xx", "0"), 5: ("00000x00", "00", "0")})
    high = reset_lines(values={3: ("xxxxxxxx", "xx", "0"), 4: ("xxx1xxxx", "xx", "0")})
    other = reset_lines(values={3: ("xxxxxxxx", "xx", "x"), 4: ("xxxxxxxx", "xx", "0")})
    silent = [line for line in explained if "rpc_ready[1] enable" not in line]
    unrecorded = [line for line in explained if not line.startswith("RESET OUTPUTS at cycle 4")]
    cases = [("a passing run counts", [totals, "BENCH PASS"], True, True),
             ("a run with reset-output errors that the root gates explain counts",
              explained + [totals, "BENCH FAIL 2 errors"], True, True),
             ("a ready output unknown after its root gate's enable is known fails",
              later + [totals, "BENCH FAIL 3 errors"], True, False),
             ("a ready output at 1 in core reset fails", high + [totals, "BENCH FAIL 2 errors"], True, False),
             ("sp_valid unknown in core reset fails", other + [totals, "BENCH FAIL 2 errors"], True, False),
             ("a root gate whose enable never becomes known fails", silent + [totals, "BENCH FAIL 2 errors"], True, False),
             ("a reset-output error without the outputs' record fails",
              unrecorded + [totals, "BENCH FAIL 2 errors"], True, False),
             ("the same errors from a known start fail", explained + [totals, "BENCH FAIL 2 errors"], False, False),
             ("a run with another mismatch fails", explained + ["MISMATCH sp_data differs from the model", totals,
                                                                "BENCH FAIL 3 errors"], True, False),
             ("a run with other totals fails", explained + [totals.replace("1451", "1450"), "BENCH FAIL 2 errors"],
              True, False),
             ("a run cut short fails", explained, True, False)]
    results = []
    for window in ("full", "idle"):
        lines = [f"FIGURE {name} 100" for name in ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
                 if not name.startswith(window)] + [totals, "BENCH PASS"]
        found, _ = power_windows.figures(log_file(folder, f"no_{window}.log", lines))
        missing = power_windows.missing_windows(found)
        good = missing == [f"{window}_start_ns", f"{window}_end_ns"]
        print(f"{'ok  ' if good else 'FAIL'} a workload without the {window} window fails: missing {missing}")
        results.append(good)
    for index, (name, lines, tolerant, counts) in enumerate(cases):
        _, errors, faults = power_windows.netlist_run(log_file(folder, f"run{index}.log", lines), rtl, tolerant)
        good = (errors is not None) == counts
        detail = "counted" if errors is not None else f"refused: {faults[0]}"
        print(f"{'ok  ' if good else 'FAIL'} {name}: {detail}")
        results.append(good)
    return results


def main():
    arguments = sys.argv[1:]
    if "--netlist" not in arguments or "--out" not in arguments:
        sys.exit("usage: test_power_windows.py POWER_WINDOWS_ARGUMENTS (with --netlist and --out)")
    out = arguments[arguments.index("--out") + 1]
    os.makedirs(out, exist_ok=True)
    results = report_cases() + summary_cases()
    with tempfile.TemporaryDirectory(dir=out) as folder:
        results += run_cases(folder)

    cases = [
        ("a missing netlist fails", replaced(replaced(arguments, "--netlist", os.path.join(out, "no_such.v")),
                                             "--out", os.path.join(out, "missing")), 2),
        ("a missing top SPEF fails", replaced(replaced(arguments, "--top-spef", os.path.join(out, "no_such.spef")),
                                              "--out", os.path.join(out, "missing_spef")), 2),
        ("a run without the windows' figures fails", replaced(replaced(arguments, "--workload", "+test=latency +period_ns=1.0"),
                                                              "--out", os.path.join(out, "latency")), 2),
    ]
    if "--quick" not in arguments:
        cases.append(("a ratio over a limit of 0.1% fails", replaced(replaced(arguments, "--limit", "0.001"),
                                                                    "--out", os.path.join(out, "limit")), 1))
    for name, case_arguments, expected in cases:
        case_arguments = [argument for argument in case_arguments if argument != "--quick"]
        result = subprocess.run([sys.executable, os.path.join(HERE, "power_windows.py")] + case_arguments,
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        line = lines[-1] if lines else result.stderr.strip()
        good = result.returncode == expected and line.startswith("FAIL")
        print(f"{'ok  ' if good else 'FAIL'} {name}: exit {result.returncode}, {line}")
        results.append(good)
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
