"""The floorplan and scan check must pass a good layout and fail each damaged copy of it."""

import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_check  # noqa: E402


def move_pin_south(text):
    match = re.search(r"(- hit_valid \+ NET hit_valid.*?\+ FIXED \( )(-?\d+) (-?\d+)( \) )N", text, re.S)
    return text[:match.start()] + match.group(1) + match.group(2) + " 120" + match.group(4) + "S" + text[match.end():], \
        "pin hit_valid is on the S edge"


def cut_chain(text):
    match = re.search(r"\( (\S+) SI \)", text[text.index("\nNETS "):])
    start = text.index("\nNETS ") + match.start()
    return text[:start] + text[start + len(match.group(0)):], "chain"


def shift_supply_pin(text):
    match = re.search(r"(- VDD \+ NET VDD.*?\+ LAYER M6 \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)", text, re.S)
    low, high = int(match.group(2)) + 8, int(match.group(4)) + 8
    return text[:match.start()] + match.group(1) + str(low) + match.group(3) + str(high) + text[match.end():], \
        "off the M6 tracks"


def drop_enable(text):
    nets = text.index("\nNETS ")
    match = re.search(r"\( (\S+\$_DFF\S*) SE \)", text[nets:])
    start = nets + match.start()
    return text[:start] + text[start + len(match.group(0)):], "SE is not on scan_en"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: test_floorplan_check.py DEF LEF..")
    def_path, lefs = sys.argv[1], sys.argv[2:]
    with open(def_path) as handle:
        good = handle.read()
    passed = failed = 0

    faults, _ = floorplan_check.check(def_path, lefs, "fit_tile")
    if faults:
        print(f"FAIL good layout: {faults[:3]}")
        failed += 1
    else:
        print("ok   good layout passes")
        passed += 1

    for damage in (move_pin_south, cut_chain, shift_supply_pin, drop_enable):
        text, expected = damage(good)
        with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
            handle.write(text)
        try:
            faults, _ = floorplan_check.check(handle.name, lefs, "fit_tile")
        finally:
            os.unlink(handle.name)
        if any(expected in fault for fault in faults):
            print(f"ok   {damage.__name__} fails: {next(f for f in faults if expected in f)}")
            passed += 1
        else:
            print(f"FAIL {damage.__name__} was not caught: {faults[:3]}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
