"""Sequential equivalence, from reset, of the top's configuration registers and their core-side
copies with and without one mutant of the sign-off's mutants check."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, ".."))

# name: (sign-off number, cells as a selection of the mutated unit, output port, stuck value,
# expected verdict); the low case was not drawn, and shows a change of the register taking effect
MUTANTS = {
    "active-changed-high": (95, "w:u_unit.u_axi_regs.active_changed %ci1 t:$dff %i", "Q", 1, "equivalent"),
    "active-changed-low": (None, "w:u_unit.u_axi_regs.active_changed %ci1 t:$dff %i", "Q", 0, "different"),
    "config-decode-high": (22, "t:$eq a:src=*axi_regs.sv:88.59-88.76* %i w:u_unit.u_axi_regs.s_axi_rdata %ci* %i",
                           "Y", 1, "different"),
}

READ = """read_verilog -formal {top}
read_slang --top config_copies --ignore-timing --ignore-assertions -I{rtl} {rtl}/spb_pkg.sv {rtl}/clock_gate.sv \
{icg} {rtl}/axi_regs.sv {unit}
hierarchy -top mutant_proof_spb
proc
flatten
opt_clean
rename mutant_proof_spb gold
copy gold gate
"""

PROVE = """cd ..
opt_clean
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
clk2fflogic
opt -fast
setundef -undriven -init -zero
delete t:$scopeinfo
techmap
opt -fast
aigmap
write_aiger miter.aig
"""


def yosys(script, work, name):
    path = os.path.join(work, name + ".ys")
    with open(path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, name + ".log"), "-s", path], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {work}/{name}.log")
    with open(os.path.join(work, name + ".log")) as handle:
        return handle.read()


def mutation(selection, port, value, work, read):
    # generated cell names change with the RTL, so the cell is found by what it drives
    log = yosys(read + f"cd gate\nselect -list {selection}\n", work, "select")
    cells = re.findall(r"^gate/(\S+)$", log, re.M)
    if len(cells) != 1:
        raise RuntimeError(f"{len(cells)} cells match {selection}")
    return f"cd gate\nmutate -mode const{value} -module gate -cell {cells[0]} -port \\{port} -portbit 0\n"


def prove(name, work, seconds):
    number, selection, port, value, _ = MUTANTS[name]
    os.makedirs(work, exist_ok=True)
    read = READ.format(top=os.path.join(HERE, "mutant_proof_spb.v"), unit=os.path.join(HERE, "mutant_proof_spb.sv"),
                       rtl=os.path.join(ROOT, "rtl"), icg=os.path.join(ROOT, "sim", "asap7_icg.sv"))
    yosys(read + mutation(selection, port, value, work, read) + PROVE, work, "miter")

    # signal correspondence, then induction on what is left
    command = ["yosys-abc", "-c", "read_aiger miter.aig; strash; print_stats; dprove -r -m -j -F 2 -V 0 -A 8 -E 500"]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=seconds)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = f"no answer after {seconds} s\n"
    with open(os.path.join(work, "dprove.log"), "w") as handle:
        handle.write(text)
    if re.search(r"networks are not equivalent", text, re.I):
        verdict = "different"
    elif "Networks are equivalent" in text:
        verdict = "equivalent"
    else:
        verdict = "no answer"
    print(f"mutant {number or 'not drawn'} ({name}): {verdict}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutant", choices=sorted(MUTANTS), default="active-changed-high")
    parser.add_argument("--self-test", action="store_true",
                        help="prove every listed mutant and expect its verdict, a difference included")
    parser.add_argument("--work", help="folder for the miter and the logs; a temporary one by default")
    parser.add_argument("--seconds", type=int, default=600, help="limit of the proof")
    args = parser.parse_args()

    work = os.path.abspath(args.work) if args.work else tempfile.mkdtemp(prefix="mutant_proof_spb.")
    names = sorted(MUTANTS) if args.self_test else [args.mutant]
    failed = 0
    for name in names:
        try:
            verdict = prove(name, os.path.join(work, name), args.seconds)
        except RuntimeError as error:
            print(f"{name}: {error}")
            return 2
        if args.self_test and verdict != MUTANTS[name][4]:
            print(f"{name}: expected {MUTANTS[name][4]}")
            failed += 1
        if not args.self_test and verdict != "equivalent":
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
