"""Sequential equivalence of one unit of the tile and a mutant of it at the unit's ports, from reset."""

import argparse
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time

from mutant_proof import CLOCK_GATE_CELL, DESIGN, ROOT, apply_change, gates_to_enables


def named_bits(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = f"{name}[{offset}]"
    return names


def add_state_load(path, keys):
    """Every register takes its bit of the port initial_state in the cycle that load is high. The bits
    are ordered by register name, so that the original and the mutant start from the same state."""
    with open(path) as handle:
        netlist = json.load(handle)
    name = next(key for key in netlist["modules"] if key != CLOCK_GATE_CELL)
    module = netlist["modules"][name]
    cells = module["cells"]
    names = named_bits(module)
    # the gate conversion adds nets without names, so the free numbers start above every connection
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for pin in cell["connections"].values() for bit in pin
             if isinstance(bit, int)]
    spare = 1 + max(used)
    load = spare
    state = list(range(spare + 1, spare + 1 + len(keys)))
    spare += 1 + len(keys)
    index = {key: position for position, key in enumerate(keys)}
    module["ports"]["load"] = {"direction": "input", "bits": [load]}
    module["ports"]["initial_state"] = {"direction": "input", "bits": state}
    module["netnames"]["load"] = {"hide_name": 0, "bits": [load], "attributes": {}}
    module["netnames"]["initial_state"] = {"hide_name": 0, "bits": state, "attributes": {}}

    def logic(kind, width, pins):
        nonlocal spare
        output = list(range(spare, spare + width))
        spare += width
        parameters = {"WIDTH": width} if kind == "$mux" else {
            "A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1}
        directions = {pin: "input" for pin in pins}
        directions["Y"] = "output"
        cells[f"$state_load_{spare}"] = {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
                                         "port_directions": directions, "connections": dict(pins, Y=output)}
        return output

    for cell in list(cells.values()):
        if cell["type"] not in ("$dff", "$dffe"):
            if "CLK" in cell["connections"]:
                raise ValueError(f"a {cell['type']} register that the state load does not know")
            continue
        pins = cell["connections"]
        initial = [state[index[names[bit]]] for bit in pins["Q"]]
        pins["D"] = logic("$mux", len(pins["D"]), {"A": pins["D"], "B": initial, "S": [load]})
        if cell["type"] == "$dffe":
            if cell["parameters"]["EN_POLARITY"] not in ("1", 1, "00000000000000000000000000000001"):
                raise ValueError("a register enabled low")
            pins["EN"] = logic("$or", 1, {"A": pins["EN"], "B": [load]})
    with open(path, "w") as handle:
        json.dump(netlist, handle)


def register_keys(path):
    with open(path) as handle:
        netlist = json.load(handle)
    module = next(value for key, value in netlist["modules"].items() if key != CLOCK_GATE_CELL)
    names = named_bits(module)
    keys = set()
    for cell in module["cells"].values():
        if cell["type"] in ("$dff", "$dffe"):
            keys.update(names[bit] for bit in cell["connections"]["Q"])
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    return keys, ports


def harness(ports, job):
    reset = job["reset"]
    cycles = reset["cycles"]
    constants = job.get("constants", {})
    driven = job.get("driven", [])
    free = [(name, width) for name, (direction, width) in sorted(ports.items())
            if direction == "input" and name not in (job["clock"], reset["port"]) and name not in constants]
    free += sorted(job.get("driver_inputs", {}).items())
    outputs = [(name, width) for name, (direction, width) in sorted(ports.items()) if direction == "output"]
    active = "1'b1" if reset["active"] == "high" else "1'b0"
    lines = ["module harness ("]
    lines += [f"  input logic [{width - 1}:0] {name}," for name, width in free if name not in driven]
    lines += ["  input logic reset_request,", "  input logic [STATE-1:0] initial_state,",
              f"  input logic {job['clock']},", f"  output logic [{len(outputs) - 1}:0] trigger", ");"]
    lines += ["  logic load = 1'b1;", "  logic [7:0] count = 8'd0;", "  logic reset_now;",
              f"  assign reset_now = (count < 8'd{cycles}) || reset_request;", "",
              f"  always_ff @(posedge {job['clock']}) begin", "    load <= 1'b0;",
              f"    if (load) count <= 8'd0;",
              f"    else if (count < 8'd{cycles}) count <= count + 8'd1;",
              "    else if (reset_request) count <= 8'd1;", "  end", ""]

    # inputs that the job drives from its own free inputs, in the patterns the specification allows
    lines += [f"  logic [{ports[name][1] - 1}:0] {name};" for name in driven]
    lines += ["  " + line for line in job.get("driver", [])] + [""]
    free = [(name, width) for name, width in free if name not in driven]
    for side in ("gold", "gate"):
        lines += [f"  logic [{width - 1}:0] {side}_{name};" for name, width in outputs]
        connections = [f".{name}({name})" for name, _ in free if name not in job.get("driver_inputs", {})]
        connections += [f".{name}({name})" for name in driven]
        connections += [f".{name}({side}_{name})" for name, _ in outputs]
        connections += [f".{name}({value})" for name, value in constants.items()]
        connections += [f".{job['clock']}({job['clock']})", ".load(load)", ".initial_state(initial_state)",
                        f".{reset['port']}(reset_now ? {active} : !{active})"]
        lines += [f"  {side} u_{side} (", "    " + ",\n    ".join(connections), "  );", ""]
    # one miter output a port; a qualified port is compared only in the parts whose valid bit is high
    widths = dict(outputs)
    for position, (name, width) in enumerate(outputs):
        valid = job.get("qualified", {}).get(name)
        if valid is None:
            differ = f"(gold_{name} != gate_{name})"
        else:
            parts = widths[valid]
            size = width // parts
            differ = " || ".join(f"(gold_{valid}[{part}] && (gold_{name}[{(part + 1) * size - 1}:{part * size}] != "
                                 f"gate_{name}[{(part + 1) * size - 1}:{part * size}]))" for part in range(parts))
        lines.append(f"  assign trigger[{position}] = !load && !reset_now && ({differ});")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--job", required=True, help="JSON job: name, unit, clock, reset, constants, changes, expect")
    parser.add_argument("--out", required=True, help="work folder, outside the repository")
    parser.add_argument("--seconds", type=int, default=1200, help="wall limit; a proof that does not finish fails")
    parser.add_argument("--memory-gb", type=float, default=4.0, help="memory limit of the proof")
    parser.add_argument("--engine", default="dprove -r -m -j -F 4 -V 0 -A 8 -E 500",
                        help="ABC command run on the miter")
    args = parser.parse_args()

    with open(args.job) as handle:
        job = json.load(handle)
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    name = job["name"]
    work = os.path.realpath(args.out)
    build = os.path.join(ROOT, "build") + os.sep
    if work == ROOT or (work.startswith(ROOT + os.sep) and not work.startswith(build)):
        print(f"FAIL {name}: the work folder must lie in build/ or outside the repository")
        return 2
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    started = time.time()

    # copies of the design, one of them mutated
    try:
        for side in ("gold", "gate"):
            os.makedirs(os.path.join(work, side))
            for path in design["files"]:
                shutil.copy(os.path.join(ROOT, path), os.path.join(work, side, os.path.basename(path)))
        for change in job["changes"]:
            apply_change(os.path.join(work, "gate", os.path.basename(change["file"])), change)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {name}: {error}")
        return 2
    files = " ".join(os.path.basename(path) for path in design["files"])
    with open(os.path.join(work, "clock_gate_cell.v"), "w") as handle:
        handle.write(f"(* blackbox *)\nmodule {CLOCK_GATE_CELL}(output GCLK, input CLK, input ENA, input SE);\nendmodule\n")

    # the unit of each side flattened, its clock gates turned into register enables
    unit = job["unit"]
    for side in ("gold", "gate"):
        script = (f"read_verilog -sv -lib ../clock_gate_cell.v; "
                  f"read_slang --top {unit} --single-unit --ignore-timing --ignore-assertions {files}; "
                  f"hierarchy -top {unit}; proc; flatten; memory_map; opt_clean; write_json ../{side}_gated.json")
        if subprocess.run(["yosys", "-q", "-l", "read.log", "-p", script], cwd=os.path.join(work, side),
                          stdout=subprocess.DEVNULL).returncode != 0:
            print(f"FAIL {name}: the {side} unit was not read (log {work}/{side}/read.log)")
            return 2
        try:
            gates_to_enables(os.path.join(work, f"{side}_gated.json"), os.path.join(work, f"{side}.json"), side)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {name}: {error}")
            return 2

    # both sides load one arbitrary state, then reset is held for the job's cycles
    gold_keys, ports = register_keys(os.path.join(work, "gold.json"))
    gate_keys, gate_ports = register_keys(os.path.join(work, "gate.json"))
    if ports != gate_ports:
        print(f"FAIL {name}: the mutant's ports differ from the original's")
        return 2
    keys = sorted(gold_keys | gate_keys)
    try:
        for side in ("gold", "gate"):
            add_state_load(os.path.join(work, f"{side}.json"), keys)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {name}: {error}")
        return 2
    with open(os.path.join(work, "harness.sv"), "w") as handle:
        handle.write(harness(ports, job).replace("STATE-1", str(len(keys) - 1)))
    script = ("read_json gold.json; read_json gate.json; read_verilog -sv harness.sv; hierarchy -top harness; proc; "
              "flatten; opt_clean; setundef -undriven -init -zero; delete t:$scopeinfo; opt -fast; "
              "techmap; opt -fast; dffunmap; setundef -zero; opt_clean; aigmap; write_aiger -zinit miter.aig")
    if subprocess.run(["yosys", "-q", "-l", "miter.log", "-p", script], cwd=work, stdout=subprocess.DEVNULL,
                      stderr=subprocess.DEVNULL).returncode != 0:
        print(f"FAIL {name}: the miter was not built (log {work}/miter.log)")
        return 2

    # the miter's outputs stay low in every cycle after reset, or a trace shows one high; signal
    # correspondence first, then property-directed reachability on the miter that it leaves
    log = os.path.join(work, "proof.log")
    limit = int(args.memory_gb * 2 ** 30)
    text = ""
    stages = [f"read_aiger miter.aig; print_stats; {args.engine}; write_cex -n cex.txt",
              "read_aiger sm01.aig; print_stats; pdr -T {seconds}; write_cex -n cex_reduced.txt"]
    for stage, script in enumerate(stages):
        seconds = int(args.seconds - (time.time() - started))
        if seconds < 10 or (stage > 0 and (not os.path.exists(os.path.join(work, "sm01.aig"))
                                           or "UNDECIDED" not in text)):
            break
        try:
            result = subprocess.run(["yosys-abc", "-c", script.format(seconds=seconds)], cwd=work,
                                    capture_output=True, text=True, timeout=seconds + 30,
                                    preexec_fn=lambda: resource.setrlimit(resource.RLIMIT_AS, (limit, limit)))
            text += result.stdout + result.stderr
        except subprocess.TimeoutExpired as error:
            text += (error.stdout or b"").decode(errors="replace") + f"\nno answer after {seconds} s\n"
    with open(log, "w") as handle:
        handle.write(text)
    outputs = [port for port, (direction, _) in sorted(ports.items()) if direction == "output"]
    # the reduced miter's outputs no longer follow the ports
    first = text.split("read_aiger sm01.aig")[0]
    differing = sorted({outputs[int(number)] for number in re.findall(r"Output (\d+) of miter", first)})
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    cost = f"{time.time() - started:.0f} s, {usage.ru_maxrss / 2 ** 20:.1f} GB"
    if re.search(r"not equivalent|Output \d+ of miter .* was asserted", text, re.I):
        verdict = f"different ({', '.join(differing)})" if differing else "different"
    elif re.search(r"Networks are equivalent|Property proved", text):
        verdict = "equivalent"
    else:
        verdict = "no answer"
    expect = job.get("expect", "equivalent")
    good = verdict.split(" (")[0] == expect
    where = f"at the ports of {unit} after a reset of {job['reset']['cycles']} cycles ({cost}, log {log})"
    if expect == "different":
        print(f"{'PASS' if good else 'FAIL'} self-test: the proof finds {name.split(' (')[0]} "
              f"{'differ' if good else verdict}, {verdict} {where}")
    else:
        print(f"{'PASS' if good else 'FAIL'} {name}: {verdict} {where}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
