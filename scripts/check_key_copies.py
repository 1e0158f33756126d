#!/usr/bin/env python3
# ============================================================================
# check_key_copies.py : the sorter's eight key copies in a netlist
# ============================================================================
"""Checks that a netlist keeps the sorter's broadcast structure: eight copies
of every pick register bit, each loaded from that bit and each driving a load
set of its own. Exits 1 on a missing or merged copy, or an unread netlist."""

import re
import sys
from collections import defaultdict

GROUPS = 8


def main(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    cells = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not cells:
        print(f"FAIL no cells in {path}")
        return 1

    loads = defaultdict(int)
    driver = {}
    copies = {}
    picks = set()
    for master, name, body in cells:
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        for pin, net in pins.items():
            if pin not in ("Q", "Q_N", "X", "Y"):
                loads[net] += 1
        if master.startswith("sg13g2_buf_"):
            driver[pins.get("X", "")] = (pins.get("A", ""), 0)
        if master.startswith("sg13g2_inv_"):
            driver[pins.get("Y", "")] = (pins.get("A", ""), 1)
        if "Q" not in pins:
            continue
        plain = name.replace("\\", "")
        match = re.match(r"u_sorter\.key_rank\[(\d+)\]", plain)
        if match:
            copies[int(match.group(1))] = (pins.get("D", ""), pins.get("Q", ""))
        match = re.match(r"u_sorter\.pick_rank\[(\d+)\]", plain)
        if match:
            picks.add(int(match.group(1)))

    width = len(picks)
    if width == 0:
        print("FAIL no pick register in the netlist")
        return 1
    failures = 0
    if sorted(copies) != list(range(GROUPS * width)):
        print(f"FAIL {len(copies)} key copies, expected {GROUPS * width}")
        failures += 1
    for index, (data, output) in sorted(copies.items()):
        bit = index % width
        # Buffers and inverter pairs that a repair put on the way count as
        # the same wire.
        inversions = 0
        while data in driver:
            data, inverted = driver[data]
            inversions += inverted
        if inversions % 2:
            data = "an odd number of inverters"
        if data.replace("\\", "").replace(" ", "") != f"u_sorter.pick_rank[{bit}]":
            print(f"FAIL key_rank[{index}] is loaded from {data}, not pick_rank[{bit}]")
            failures += 1
        if loads[output] == 0:
            print(f"FAIL key_rank[{index}] drives no load")
            failures += 1
    print(f"key copies: {len(copies)} of {GROUPS * width}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_key_copies.py NETLIST")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
