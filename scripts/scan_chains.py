#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a flat netlist
# ============================================================================
"""Trace every scan chain of a flat gate-level netlist.

Usage: scan_chains.py --netlist NET.v --group clk=0-3 [--group ring_clk=20]
                      [--plusargs OUT.f]

Each chain runs from scan_in[i] through the scan inputs (SCD) of its flops,
lockup latches and buffers to scan_out[i]. The chains of one group (a clock
domain) must be within 10% of each other, and every scan flop must lie on
exactly one chain. Exits 1 on any fault.
"""

import argparse
import re
import sys

BALANCE = 0.10
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    text = open(path).read()
    cells, loads, drivers = {}, {}, {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = net.strip()
        cells[name.strip()] = (master, pins)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "L_LO", "L_HI", "Q_N"):
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, drivers


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_flop(master):
    return master.startswith("sg13g2_df") or is_scan_flop(master)


def is_lockup(master):
    return master.startswith("sg13g2_dll")


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def same_signal(net, cells, loads):
    """The net and every net that buffers or inverter pairs repeat it.

    Repair stages insert both, so a net reached through an odd number of
    inverters is followed but carries the inverted signal and is left out.
    """
    nets, parities, index = [net], [0], 0
    while index < len(nets):
        for name, pin in loads.get(nets[index], []):
            master, pins = cells[name]
            if pin != "A":
                continue
            if is_buffer(master) and "X" in pins and pins["X"] not in nets:
                nets.append(pins["X"])
                parities.append(parities[index])
            elif is_inverter(master) and "Y" in pins and pins["Y"] not in nets:
                nets.append(pins["Y"])
                parities.append(1 - parities[index])
        index += 1
    return [each for each, parity in zip(nets, parities) if parity == 0]


def trace(index, cells, loads):
    """Return (flops, latches, last flop) of chain index, or raise."""
    net = "scan_in[%d]" % index
    flops, latches, visited = [], 0, set()
    while True:
        nets = same_signal(net, cells, loads)
        steps = []
        for each in nets:
            for name, pin in loads.get(each, []):
                master = cells[name][0]
                if (is_scan_flop(master) and pin == "SCD") or (is_lockup(master) and pin == "D"):
                    steps.append(name)
        ends = [each for each in nets if each.startswith("scan_out[")]
        if not steps:
            if ends != ["scan_out[%d]" % index]:
                raise ValueError("chain %d stops after %d flops at %s, reaching %s"
                                 % (index, len(flops), net, ends or "no scan output"))
            return flops, latches
        if len(steps) > 1:
            raise ValueError("chain %d forks after %d flops at %s into %s"
                             % (index, len(flops), net, sorted(steps)[:4]))
        step = steps[0]
        if step in visited:
            raise ValueError("chain %d loops at %s" % (index, step))
        visited.add(step)
        master, pins = cells[step]
        if is_lockup(master):
            latches += 1
        else:
            flops.append(step)
        net = pins.get("Q")
        if net is None:
            raise ValueError("chain %d: %s has no output" % (index, step))


def parse_group(text):
    name, _, span = text.partition("=")
    indices = []
    for part in span.split(","):
        low, _, high = part.partition("-")
        indices += list(range(int(low), int(high or low) + 1))
    return name, indices


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--group", action="append", required=True, help="NAME=FIRST-LAST,...")
    parser.add_argument("--plusargs", help="file of +length<i>=N for the testbench")
    args = parser.parse_args()

    cells, loads, _ = read_netlist(args.netlist)
    faults, lengths, on_chain = [], {}, {}
    print("%-10s %5s %6s %7s" % ("group", "chain", "flops", "lockups"))
    for group in args.group:
        name, indices = parse_group(group)
        sizes = []
        for index in indices:
            try:
                flops, latches = trace(index, cells, loads)
            except ValueError as fault:
                faults.append(str(fault))
                continue
            for flop in flops:
                on_chain.setdefault(flop, []).append(index)
            lengths[index] = len(flops)
            sizes.append(len(flops))
            print("%-10s %5d %6d %7d" % (name, index, len(flops), latches))
        if len(sizes) == len(indices) and sizes:
            spread = (max(sizes) - min(sizes)) / max(sizes)
            print("%s: %d to %d flops, %.1f%% apart (limit %.0f%%)"
                  % (name, min(sizes), max(sizes), 100 * spread, 100 * BALANCE))
            if spread > BALANCE:
                faults.append("%s chains differ by %.1f%%" % (name, 100 * spread))

    # Spare flops are scan flops with tied inputs, kept off the chains
    scan_flops = [name for name, (master, _) in cells.items()
                  if is_scan_flop(master) and not name.startswith("spare_")]
    off_chain = [name for name in scan_flops if name not in on_chain]
    twice = [name for name, chains in on_chain.items() if len(chains) > 1]
    plain = [name for name, (master, _) in cells.items() if is_flop(master) and not is_scan_flop(master)]
    print("scan flops %d, on chains %d" % (len(scan_flops), len(on_chain)))
    if off_chain and not faults:
        faults.append("%d scan flops on no chain, such as %s" % (len(off_chain), off_chain[:3]))
    if twice:
        faults.append("%d flops on two chains, such as %s" % (len(twice), twice[:3]))
    if plain:
        print("note: %d flip-flops without scan, such as %s" % (len(plain), sorted(plain)[:3]))

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for index in sorted(lengths):
                out.write("+length%d=%d\n" % (index, lengths[index]))

    for fault in faults:
        print("FAIL  " + fault)
    print("scan chains: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
