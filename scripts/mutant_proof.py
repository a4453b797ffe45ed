"""Sequential equivalence of the tile and one mutant of it at the tile's ports, by induction."""

import argparse
import json
import os
import resource
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.realpath(os.path.join(HERE, ".."))
DESIGN = "designs/fit_tile.json"
CLOCK_GATE_CELL = "ICGx2_ASAP7_75t_R"


def apply_change(path, change):
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = change["line"] - 1
    if index >= len(lines) or lines[index].count(change["find"]) != 1:
        raise ValueError(f"{change['file']}:{change['line']} does not hold '{change['find']}' exactly once")
    lines[index] = lines[index].replace(change["find"], change["replace"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def gates_to_enables(source, target, name):
    """Every register behind a chain of clock gates becomes a register on the root clock whose enable
    is the AND of the chain's enables. The gates' test enables are left out, so scan_en is held low."""
    with open(source) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    top = next(key for key in modules if key != CLOCK_GATE_CELL)
    cells = modules[top]["cells"]
    spare = 1 + max(bit for net in modules[top]["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] == CLOCK_GATE_CELL:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
            del cells[cell_name]
    roots = {}

    def root_of(bit):
        nonlocal spare
        if bit not in gates:
            return bit, None
        if bit not in roots:
            clock, enable = gates[bit]
            root, outer = root_of(clock)
            if outer is not None:
                cells[f"$gate_enable_{spare}"] = {
                    "hide_name": 1, "type": "$and", "attributes": {},
                    "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": [outer], "B": [enable], "Y": [spare]}}
                enable = spare
                spare += 1
            roots[bit] = (root, enable)
        return roots[bit]

    moved = 0
    for cell in list(cells.values()):
        pins = cell["connections"]
        if cell["type"] == "$dff":
            root, enable = root_of(pins["CLK"][0])
            if enable is not None:
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["port_directions"]["EN"] = "input"
                pins["EN"] = [enable]
                pins["CLK"] = [root]
                moved += 1
        elif "CLK" in pins:
            raise ValueError(f"a {cell['type']} register that the conversion does not know")
    del modules[CLOCK_GATE_CELL]
    modules[name] = modules.pop(top)
    with open(target, "w") as handle:
        json.dump(netlist, handle)
    return len(gates), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--job", required=True,
                        help="JSON job: name, changes [{file, line, find, replace}], differ [signals left unpaired]")
    parser.add_argument("--out", required=True, help="work folder, outside the repository")
    parser.add_argument("--steps", type=int, default=16, help="longest induction, in clock cycles")
    parser.add_argument("--bounded", type=int, default=6, help="cycles of the bounded search ahead of it")
    parser.add_argument("--seconds", type=int, default=1800, help="wall limit; a proof that does not finish fails")
    parser.add_argument("--memory-gb", type=float, default=7.0, help="memory limit of the proof")
    parser.add_argument("--expect-differ", action="store_true",
                        help="self-test on a caught mutant: pass only where the bounded search finds a difference")
    args = parser.parse_args()

    with open(args.job) as handle:
        job = json.load(handle)
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    top = design["top"]
    work = os.path.realpath(args.out)
    build = os.path.join(ROOT, "build") + os.sep
    if work == ROOT or (work.startswith(ROOT + os.sep) and not work.startswith(build)):
        print(f"FAIL {job['name']}: the work folder must lie in build/ or outside the repository")
        return 2
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # copies of the design, one of them mutated
    try:
        for side in ("gold", "gate"):
            os.makedirs(os.path.join(work, side))
            for path in design["files"]:
                shutil.copy(os.path.join(ROOT, path), os.path.join(work, side, os.path.basename(path)))
        for change in job["changes"]:
            apply_change(os.path.join(work, "gate", os.path.basename(change["file"])), change)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {job['name']}: {error}")
        return 2
    files = " ".join(os.path.basename(path) for path in design["files"])
    with open(os.path.join(work, "clock_gate_cell.v"), "w") as handle:
        handle.write(f"(* blackbox *)\nmodule {CLOCK_GATE_CELL}(output GCLK, input CLK, input ENA, input SE);\nendmodule\n")

    # each side flattened with its clock gates kept as cells, then turned into register enables
    for side in ("gold", "gate"):
        script = (f"read_verilog -sv -lib ../clock_gate_cell.v; "
                  f"read_slang --top {top} --single-unit --ignore-timing --ignore-assertions {files}; "
                  f"hierarchy -top {top}; proc; flatten; memory_map; opt_clean; write_json ../{side}_gated.json")
        if subprocess.run(["yosys", "-q", "-l", "read.log", "-p", script], cwd=os.path.join(work, side),
                          stdout=subprocess.DEVNULL).returncode != 0:
            print(f"FAIL {job['name']}: the {side} design was not read (log {work}/{side}/read.log)")
            return 2
        try:
            gates, moved = gates_to_enables(os.path.join(work, f"{side}_gated.json"),
                                            os.path.join(work, f"{side}.json"), side)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {job['name']}: {error}")
            return 2
        print(f"{side}: {gates} clock gates, {moved} registers given their enables")

    # every signal of one side equal to its namesake of the other in every cycle from a start of
    # zeros, whatever the inputs, but those that the mutant may change without a trace at the ports
    with open(os.path.join(work, "differ.txt"), "w") as handle:
        handle.write("".join(f"{signal}\n" for signal in job.get("differ", [])))
    # a bounded search first, so that a shallow difference ends the run before the induction
    script = ("read_json gold.json; read_json gate.json; "
              "equiv_make -blacklist differ.txt -make_assert gold gate miter; hierarchy -top miter; opt_clean; "
              f"sat -tempinduct -tempinduct-baseonly -prove-asserts -set-init-zero -set scan_en 0 "
              f"-maxsteps {args.bounded} -verify miter; "
              f"sat -tempinduct -prove-asserts -set-init-zero -set scan_en 0 -maxsteps {args.steps} -verify miter")
    log = os.path.join(work, "proof.log")
    try:
        limit = int(args.memory_gb * 2 ** 30)
        status = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=work, stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=args.seconds,
                                preexec_fn=lambda: resource.setrlimit(resource.RLIMIT_AS, (limit, limit))).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL {job['name']}: no answer within {args.seconds} s (log {log})")
        return 1
    with open(log) as handle:
        text = handle.read()
    if status == 0 and "Induction step proven: SUCCESS!" in text:
        verdict, detail = "equivalent", "equivalent at the ports"
    elif "model found for base case: FAIL!" in text:
        cycles = text.count("Base case for induction length")
        verdict, detail = "different", f"paired signals differ within {cycles + 1} cycles of a start of zeros"
    elif "Induction step failed" in text and "Reached maximum number of time steps" in text:
        verdict, detail = "no answer", f"induction not closed within {args.steps} cycles"
    else:
        reached = text.count("Base case for induction length")
        verdict, detail = "no answer", f"no answer, stopped with status {status} after {reached} cycles of the base case"
    if args.expect_differ:
        good = verdict == "different"
        print(f"{'PASS' if good else 'FAIL'} self-test: the proof finds {job['name'].split(' (')[0]} "
              f"{'differ' if good else 'not different'}, {detail} (log {log})")
    else:
        good = verdict == "equivalent"
        print(f"{'PASS' if good else 'FAIL'} {job['name']}: {detail} (log {log})")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
