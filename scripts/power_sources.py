"""Hold the top's sign-off feed points to those that its floorplan lays."""

import argparse
import sys
import tomllib


def read_generated(path):
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    sources = data.get("sources", {})
    if set(sources) != {"VDD", "VSS"} or not all(sources[net] for net in sources):
        raise ValueError(f"{path}: needs non-empty sources.VDD and sources.VSS")
    return sources


def read_config(path):
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    sources = data.get("power", {}).get("sources")
    if not sources:
        raise ValueError(f"{path}: no [power] sources")
    return sources


def block_text(sources):
    lines = []
    for net in ("VDD", "VSS"):
        points = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sources[net]]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            lines.append("    " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    return lines


def rewrite(path, sources):
    with open(path) as stream:
        lines = stream.read().splitlines()
    first = next(i for i, line in enumerate(lines) if line.startswith("sources.VDD = ["))
    vss = next(i for i, line in enumerate(lines) if line.startswith("sources.VSS = ["))
    last = next(i for i in range(vss, len(lines)) if lines[i] == "]")
    lines[first:last + 1] = block_text(sources)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--generated", required=True)
    parser.add_argument("--update", action="store_true", help="write the floorplan's points into the configuration")
    args = parser.parse_args()
    try:
        generated = read_generated(args.generated)
        if args.update:
            rewrite(args.config, generated)
        configured = read_config(args.config)
    except (OSError, ValueError, StopIteration, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power feed points: {error}")
        return 2
    differ = []
    for net in ("VDD", "VSS"):
        want = [(layer, round(x, 3), round(y, 3)) for layer, x, y in generated[net]]
        have = [(layer, round(x, 3), round(y, 3)) for layer, x, y in configured.get(net, [])]
        if want != have:
            differ.append(f"{net}: {len(have)} configured against {len(want)} laid")
    if differ:
        print(f"FAIL power feed points differ from the floorplan's: {'; '.join(differ)}")
        return 1
    count = sum(len(generated[net]) for net in generated)
    print(f"PASS power feed points: {count} points equal the floorplan's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
