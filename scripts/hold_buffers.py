#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffers of a routed DEF by endpoint class
# ============================================================================
"""Count the hold buffers of a routed DEF by the endpoints they delay.

Usage: hold_buffers.py --def ROUTED.def --lef LEF... --lib STDCELL.lib
                       [--before STAGE.def ...]
"""

import argparse
import collections
import re
import sys

HOLD_NAME = re.compile(r"hold\d+$")
SCAN_PINS = ("SCD", "SCE")
DATA_PINS = ("D",)
CLASSES = ("scan", "sram", "data", "reset", "port", "other")
LABELS = {
    "scan": "scan shift (SCD, SCE)",
    "sram": "SRAM inputs",
    "data": "functional D",
    "reset": "reset pins",
    "port": "output ports",
    "other": "other endpoints",
}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Pin directions and class of every macro."""
    macros, macro, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"class": "", "inputs": set(), "outputs": set()})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "INPUT":
                    macro["inputs"].add(pin)
                else:
                    macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] in macros:
                macro = None
    return macros


def read_sequential(path):
    """Liberty cells that hold state (flops, latches, clock gates)."""
    cells, cell = set(), None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cells.add(cell)
    if not cells:
        raise ValueError("%s: no flop or latch found" % path)
    return cells


def read_def(path):
    """Components (name to master) and nets (name to connections)."""
    text = open(path).read()

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if match is None:
            raise ValueError("%s: no %s section" % (path, name))
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    components = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        components[words[1].replace("\\", "")] = words[2]
    nets = {}
    for entry in section("NETS"):
        head = re.split(r"\s\+\s", entry, 1)[0]
        nets[head.split()[1]] = [(instance.replace("\\", ""), pin)
                                 for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, nets


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def endpoint_class(master, pin, macros, sequential):
    if master in sequential:
        if pin in SCAN_PINS:
            return "scan"
        if pin in DATA_PINS:
            return "data"
        if pin.startswith("RESET") or pin.startswith("SET"):
            return "reset"
        return "other"
    if macros[master]["class"] == "BLOCK":
        return "sram"
    return None


def classify(components, nets, macros, sequential):
    driven = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            master = components.get(instance)
            if master is not None and pin in macros[master]["outputs"]:
                driven[instance] = net

    def loads(net):
        for instance, pin in nets[net]:
            if instance == "PIN":
                yield "port", None
            elif pin in macros[components[instance]]["inputs"]:
                yield instance, pin

    counts = collections.Counter()
    classes = {}
    for buffer in sorted(name for name in components if HOLD_NAME.search(name)):
        reached, seen = set(), set()
        frontier = [buffer]
        while frontier:
            instance = frontier.pop()
            if instance in seen:
                continue
            seen.add(instance)
            if instance not in driven:
                continue
            for load, pin in loads(driven[instance]):
                if load == "port":
                    reached.add("port")
                    continue
                kind = endpoint_class(components[load], pin, macros, sequential)
                if kind is None:
                    frontier.append(load)
                else:
                    reached.add(kind)
        if not reached:
            raise ValueError("hold buffer %s reaches no endpoint" % buffer)
        kind = min(reached, key=CLASSES.index) if len(reached) == 1 else "+".join(sorted(reached, key=CLASSES.index))
        classes[buffer] = kind
        counts[kind] += 1
    return counts, classes


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--before", nargs="*", default=[],
                        help="earlier stage DEFs, to split the buffers by the stage that added them")
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lef)
    sequential = read_sequential(arguments.lib)
    components, nets = read_def(arguments.layout)
    missing = sorted({master for master in components.values() if master not in macros})
    if missing:
        print("hold buffers: masters not in the LEFs: %s" % ", ".join(missing[:5]))
        return 1
    counts, classes = classify(components, nets, macros, sequential)
    if not classes:
        print("hold buffers: no instance named hold<N> in %s" % arguments.layout)
        return 1

    registers = sum(1 for master in components.values() if master in sequential)
    masters = collections.Counter(components[name] for name in classes)
    print("%d hold buffers, %d registers and latches" % (len(classes), registers))
    print("masters: %s" % ", ".join("%s %d" % item for item in sorted(masters.items())))

    stages = []
    earlier = set()
    for path in arguments.before:
        names = {name for name in read_def(path)[0] if HOLD_NAME.search(name)}
        stages.append((path, names - earlier))
        earlier |= names
    stages.append(("final", set(classes) - earlier))
    if arguments.before:
        gone = earlier - set(classes)
        if gone:
            print("%d hold buffers of earlier stages are no longer in the layout" % len(gone))

    kinds = sorted(counts, key=lambda kind: (CLASSES.index(kind.split("+")[0]), kind))
    header = "%-40s %8s" % ("endpoint class", "buffers")
    if arguments.before:
        header += "".join(" %12s" % ("stage %d" % (index + 1)) for index in range(len(stages)))
    print(header)
    for kind in kinds:
        label = " + ".join(LABELS[part] for part in kind.split("+"))
        line = "%-40s %8d" % (label, counts[kind])
        if arguments.before:
            line += "".join(" %12d" % sum(1 for name in names if classes.get(name) == kind)
                            for _, names in stages)
        print(line)
    if arguments.before:
        for index, (path, names) in enumerate(stages):
            print("stage %d: %s, %d buffers" % (index + 1, path, sum(1 for name in names if name in classes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
