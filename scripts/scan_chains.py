#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a flat netlist
# ============================================================================
"""Trace every scan chain of a flat gate-level netlist.

Usage: scan_chains.py --netlist NET.v --group clk=0-3 [--group ring_clk=20]
                      [--macro MASTER=LENGTHS.f] [--plusargs OUT.f]

Each chain runs from scan_in[i] through the scan inputs (SCD) of its flops,
lockup latches and buffers to scan_out[i]. The chains of one group must be
within 10% of each other, every flop and lockup latch of a group must be
clocked from the port that names the group, and every scan flop and lockup
latch must lie on exactly one chain. A chain may pass through a hard macro,
from its pin scan_in[k] to its pin scan_out[k], which counts the macro's own
chain k (from the +length<k>=N lines of LENGTHS.f) as flops. Exits 1 on any
fault.
"""

import argparse
import re
import sys

BALANCE = 0.10
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)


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
        # Bus pins of macros, most significant bit first
        for pin, items in BUS.findall(body):
            nets = [each.strip() for each in items.split(",")]
            for position, net in enumerate(nets):
                pins["%s[%d]" % (pin, len(nets) - 1 - position)] = net
        cells[name.strip()] = (master, pins)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "L_LO", "L_HI", "Q_N", "GCLK"):
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, drivers


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_flop(master):
    return master.startswith("sg13g2_df") or is_scan_flop(master)


def is_lockup(master, name):
    # The stitch names its lockup latches; other latches, such as those on
    # the SRAMs' port B inputs, hang on chain nets without being part of them.
    return master.startswith("sg13g2_dll") and name.replace("\\", "").startswith("scan_lockup_")


def is_clock_gate(master):
    return master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp")


def is_buffer(master):
    # hold repair may put delay cells into a chain
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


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


def walk(index, cells, loads, macros=None):
    """Return the steps of chain index as (kind, name, flops), or raise.

    A step is a flop, a lockup latch or one chain of a macro, which counts
    the flops of that chain.
    """
    macros = macros or {}
    net = "scan_in[%d]" % index
    path, visited, length = [], set(), 0
    while True:
        nets = same_signal(net, cells, loads)
        steps = []
        for each in nets:
            for name, pin in loads.get(each, []):
                master = cells[name][0]
                if (is_scan_flop(master) and pin == "SCD") or (is_lockup(master, name) and pin == "D"):
                    steps.append((name, None))
                elif master in macros and pin.startswith("scan_in["):
                    steps.append((name, int(pin[len("scan_in["):-1])))
        ends = [each for each in nets if each.startswith("scan_out[")]
        if not steps:
            if ends != ["scan_out[%d]" % index]:
                raise ValueError("chain %d stops after %d flops at %s, reaching %s"
                                 % (index, length, net, ends or "no scan output"))
            return path
        if len(steps) > 1:
            raise ValueError("chain %d forks after %d flops at %s into %s"
                             % (index, length, net, sorted(name for name, _ in steps)[:4]))
        step = steps[0]
        if step in visited:
            raise ValueError("chain %d loops at %s" % (index, step[0]))
        visited.add(step)
        name, bit = step
        master, pins = cells[name]
        if bit is not None:
            if bit not in macros[master]:
                raise ValueError("chain %d: no length for chain %d of %s" % (index, bit, master))
            path.append(("macro", "%s chain %d" % (name, bit), macros[master][bit]))
            length += macros[master][bit]
            net = pins.get("scan_out[%d]" % bit)
        elif is_lockup(master, name):
            path.append(("lockup", name, 0))
            net = pins.get("Q")
        else:
            path.append(("flop", name, 1))
            length += 1
            net = pins.get("Q")
        if net is None:
            raise ValueError("chain %d: %s has no output" % (index, name))


def trace(index, cells, loads, macros=None):
    """Return (flops, latches) of chain index, or raise."""
    path = walk(index, cells, loads, macros)
    flops = [name for kind, name, _ in path if kind == "flop"]
    latches = sum(1 for kind, _, _ in path if kind == "lockup")
    return flops, latches


def clock_root(name, pin, cells, drivers):
    """The port or cell output that clocks a pin through buffers, inverters
    and clock gates."""
    net = cells[name][1].get(pin)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        sources = drivers.get(net)
        if not sources:
            return net
        source, output = sources[0]
        master, pins = cells[source]
        if is_buffer(master) or is_inverter(master):
            net = pins.get("A")
        elif is_clock_gate(master):
            net = pins.get("CLK")
        else:
            return "%s/%s" % (source, output)
    return "%s/%s unconnected" % (name, pin)


def read_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"\+length(\d+)=(\d+)\s*$", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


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
    parser.add_argument("--macro", action="append", default=[], help="MASTER=LENGTHS.f")
    parser.add_argument("--plusargs", help="file of +length<i>=N for the testbench")
    args = parser.parse_args()

    faults, macros = [], {}
    for macro in args.macro:
        master, _, path = macro.partition("=")
        macros[master] = read_lengths(path)
        if not macros[master]:
            faults.append("no chain lengths for %s in %s" % (master, path))

    cells, loads, drivers = read_netlist(args.netlist)
    lengths, on_chain, by_name = {}, {}, {}
    print(("%-10s %5s %6s %7s  %s" % ("group", "chain", "flops", "lockups", "through" if macros else "")).rstrip())
    for group in args.group:
        name, indices = parse_group(group)
        sizes, wrong_clock = [], []
        for index in indices:
            try:
                path = walk(index, cells, loads, macros)
            except ValueError as fault:
                faults.append(str(fault))
                continue
            length = 0
            for kind, step, count in path:
                length += count
                if kind == "macro":
                    continue
                on_chain.setdefault(step, []).append(index)
                root = clock_root(step, "GATE_N" if kind == "lockup" else "CLK", cells, drivers)
                if root != name:
                    wrong_clock.append((step, root))
            latches = sum(1 for kind, _, _ in path if kind == "lockup")
            through = ", ".join(step for kind, step, _ in path if kind == "macro")
            lengths[index] = length
            sizes.append(length)
            print(("%-10s %5d %6d %7d  %s" % (name, index, length, latches, through)).rstrip())
        if len(sizes) == len(indices) and sizes:
            spread = (max(sizes) - min(sizes)) / max(sizes)
            print("%s: %d to %d flops, %.1f%% apart (limit %.0f%%)"
                  % (name, min(sizes), max(sizes), 100 * spread, 100 * BALANCE))
            if spread > BALANCE:
                faults.append("%s chains differ by %.1f%%" % (name, 100 * spread))
        if wrong_clock:
            step, root = wrong_clock[0]
            faults.append("%d cells of the %s chains are not clocked from %s, such as %s from %s"
                          % (len(wrong_clock), name, name, step, root))
        by_name.setdefault(name, []).append(sizes)

    # Groups of one clock taken together, for the record
    for name, groups in by_name.items():
        sizes = [size for group in groups for size in group]
        if len(groups) > 1 and sizes:
            print("note: all %d %s chains %d to %d flops, %.1f%% apart"
                  % (len(sizes), name, min(sizes), max(sizes),
                     100 * (max(sizes) - min(sizes)) / max(sizes)))

    # Spare flops are scan flops with tied inputs, kept off the chains
    scan_flops = [name for name, (master, _) in cells.items()
                  if is_scan_flop(master) and not name.startswith("spare_")]
    off_chain = [name for name in scan_flops if name not in on_chain]
    twice = [name for name, chains in on_chain.items() if len(chains) > 1]
    plain = [name for name, (master, _) in cells.items() if is_flop(master) and not is_scan_flop(master)]
    lockups = [name for name, (master, _) in cells.items() if is_lockup(master, name)]
    loose = [name for name in lockups if name not in on_chain]
    print("scan flops %d, on chains %d" % (len(scan_flops), len(scan_flops) - len(off_chain)))
    print("lockup latches %d, on chains %d" % (len(lockups), len(lockups) - len(loose)))
    if off_chain and not faults:
        faults.append("%d scan flops on no chain, such as %s" % (len(off_chain), off_chain[:3]))
    if loose and not faults:
        faults.append("%d lockup latches on no chain, such as %s" % (len(loose), loose[:3]))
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
