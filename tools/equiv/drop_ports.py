#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : netlist copy with output ports turned into wires
# ============================================================================

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"^(\s*module\s+\\?" + re.escape(top) + r"\s*\()([^;]*?)(\)\s*;)", re.M | re.S)
    match = header.search(text)
    if match is None:
        raise ValueError(f"no module {top}")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise ValueError(f"module {top} has no end")

    names = [name.strip() for name in match.group(2).split(",")]
    body = text[match.end():end]

    # Port list and declaration
    for port in ports:
        if port not in names:
            raise ValueError(f"{top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^([ \t]*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: found.group(1) + "wire " + (found.group(2) or "") + port + ";", body)
        if count != 1:
            raise ValueError(f"{count} output declarations of {port} in {top}")

        # A netlist that also declared the port as a wire keeps one line
        wire = re.compile(r"^[ \t]*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;[ \t]*\n", re.M)
        if len(wire.findall(body)) > 1:
            body = wire.sub("", body, count=1)

    return text[:match.start()] + match.group(1) + ", ".join(names) + match.group(3) + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        text = drop_ports(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"drop_ports: {args.netlist}: {error}")
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
