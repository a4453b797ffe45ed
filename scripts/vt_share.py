"""Share of SLVT cells among the standard cells of a placed or final layout (DEF)."""

import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count_flavours(path, macros):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    entries = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(entries) != declared:
        raise ValueError(f"{path}: {len(entries)} components read, {declared} declared")
    flavours, physical, blocks = Counter(), 0, 0
    for name, master in entries:
        if master in macros:
            blocks += 1
            continue
        match = FLAVOUR.search(master)
        if not match:
            raise ValueError(f"{path}: {name} is a {master}, which is neither a kit cell nor a named macro")
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavours[match.group(1)] += 1
    return flavours, physical, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, default=0.32, help="largest SLVT share of the cells")
    parser.add_argument("--macro", action="append", default=[], help="a macro's master, left out of the count")
    parser.add_argument("--level", default="layout")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        flavours, physical, blocks = count_flavours(args.def_file, set(args.macro))
    except (OSError, ValueError) as error:
        print(f"FAIL {args.level} SLVT share: {error}")
        return 2
    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL {args.level} SLVT share: no standard cells in {args.def_file}")
        return 2
    shares = {NAMES[key]: flavours[key] / cells for key in ("R", "L", "SL")}
    print(f"cells {cells}, left out: {physical} taps, fill and decap, {blocks} macros")
    print("flavours " + ", ".join(f"{name} {share:.1%}" for name, share in shares.items()))
    verdict = "PASS" if shares["SLVT"] <= args.limit else "FAIL"
    print(f"{verdict} {args.level} SLVT share {shares['SLVT']:.1%} of {cells} cells (limit {args.limit:.0%})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
