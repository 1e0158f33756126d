#!/usr/bin/env python3
# ============================================================================
# banned_cells.py : don't-use cells in a final netlist
# ============================================================================
"""Count the instances of don't-use cells in a gate-level Verilog netlist.

Usage: banned_cells.py --dont-use LIST NETLIST
"""

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specify", "endspecify"}


def instances(text):
    """Cell and instance of every statement in the netlist's modules."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    statement, inside = [], False
    for token in TOKEN.findall(text):
        if token != ";":
            if token == "endmodule":
                inside, statement = False, []
            else:
                statement.append(token)
            continue
        if not inside:
            inside = "module" in statement
        elif statement[0] not in DECLARATIONS:
            if statement[0] == "endmodule" or len(statement) < 3:
                raise ValueError(f"unparsed statement: {' '.join(statement[:8])}")
            name_at = 1
            if statement[1] == "#":
                depth, name_at = 0, 2
                for name_at, word in enumerate(statement[2:], start=2):
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    if depth == 0:
                        break
                name_at += 1
            if name_at + 1 >= len(statement) or statement[name_at + 1] != "(":
                raise ValueError(f"unparsed statement: {' '.join(statement[:8])}")
            yield statement[0], statement[name_at]
        statement = []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        banned = open(args.dont_use).read().split()
        counts = Counter(cell for cell, _ in instances(open(args.netlist).read()))
    except (OSError, UnicodeDecodeError, ValueError) as error:
        sys.exit(f"banned cells: FAIL: {args.netlist}: {error}")
    if not banned:
        sys.exit(f"banned cells: FAIL: no cells in {args.dont_use}")
    if not counts:
        sys.exit(f"banned cells: FAIL: no cell instances in {args.netlist}")

    total = sum(counts[cell] for cell in banned)
    for cell in banned:
        print(f"{cell:<24} {counts[cell]:>8}")
    print(f"{'total':<24} {total:>8}")
    print(f"banned cells: {total} of {sum(counts.values())} instances in {args.netlist}: "
          f"{'FAIL' if total else 'pass'}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
