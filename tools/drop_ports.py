"""Copy a structural netlist with some output ports of one module turned into plain wires."""

import argparse
import re
import sys


def drop_ports(text, module, ports):
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(", text)
    if not start:
        sys.exit(f"module {module} not found")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(");") + 2
    header, rest = body[:header_end], body[header_end:]

    for port in ports:
        names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
        if port not in names:
            sys.exit(f"{module} has no port {port}")
        names.remove(port)
        header = header[:header.index("(") + 1] + ", ".join(names) + ");"
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        rest, count = declaration.subn(r"\1wire\2" + port + ";", rest, count=1)
        if count != 1:
            sys.exit(f"{module}: no output declaration of {port}")

    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    sys.stdout.write(drop_ports(text, args.module, args.port))


if __name__ == "__main__":
    main()
