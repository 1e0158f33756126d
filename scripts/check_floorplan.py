#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed engine against its floorplan targets
# ============================================================================
"""Hold a placed engine DEF to the floorplan targets.

Usage: check_floorplan.py --def PLACED.def --lef LEF... --config config.mk
"""

import argparse
import re
import sys

UTILIZATION_TARGET = 62.0
UTILIZATION_RANGE = (55.0, 65.0)
CHANNEL_MIN_UM = 40.0
KEEPOUT_MIN_UM = 1.0
CAPTURE_REACH_UM = 20.0
TOP_SIGNAL_LAYER = "Metal5"
TOP_SUPPLY_LAYER = "TopMetal1"
SOUTH_PORTS = re.compile(r"pix_")
NOT_COUNTED = ("SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    layers, macros, macro = [], {}, None
    for path in paths:
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None:
                layers.append(words[1])
            elif words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}, "layers": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "LAYER":
                macro["layers"].add(words[1])
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in macro["pins"]:
                x1, y1, x2, y2 = map(float, words[1:5])
                macro["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] in macros:
                macro = None
    return layers, macros


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "regions": {},
              "groups": {}, "nets": {}, "wire_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if match is None:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    for entry in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match is None:
            words = entry.split()
            design["components"][words[1]] = {"master": words[2], "placed": False}
            continue
        name, master, _, x, y, orient = match.groups()
        design["components"][name] = {"master": master, "placed": True,
                                      "x": int(x), "y": int(y), "orient": orient}
    for entry in section("PINS"):
        name = entry.split()[1]
        use = re.search(r"\+ USE (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL",
                                "layer": layer.group(1) if layer else None,
                                "at": (int(place.group(1)), int(place.group(2))) if place else None}
    for entry in section("BLOCKAGES"):
        match = re.match(r"-\s+PLACEMENT\s*(\+\s*\S+\s*)*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match and "+ SOFT" not in entry and "PARTIAL" not in entry:
            design["blockages"].append(tuple(int(value) for value in match.groups()[1:]))
    for entry in section("REGIONS"):
        name = entry.split()[1]
        boxes = [tuple(map(int, box)) for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        kind = re.search(r"\+ TYPE (\S+)", entry)
        design["regions"][name] = {"boxes": boxes, "type": kind.group(1) if kind else ""}
    for entry in section("GROUPS"):
        words = entry.split()
        region = re.search(r"\+ REGION (\S+)", entry)
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(word)
        design["groups"][words[1]] = {"members": members, "region": region.group(1) if region else None}
    for entry in section("NETS") + section("SPECIALNETS"):
        words = entry.split()
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", entry):
            if not entry.startswith("- VDD") and not entry.startswith("- VSS"):
                design["wire_layers"].add(layer)
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_box(component, size, dbu):
    width, height = (round(value * dbu) for value in size)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_point(component, macro, pin, dbu):
    px, py = macro["pins"][pin]
    width, height = macro["size"]
    orient = component["orient"]
    if orient in ("S", "FS"):
        py = height - py
    if orient in ("S", "FN"):
        px = width - px
    return (component["x"] + round(px * dbu), component["y"] + round(py * dbu))


def union_area(boxes, clip):
    boxes = [(max(a, clip[0]), max(b, clip[1]), min(c, clip[2]), min(d, clip[3])) for a, b, c, d in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    layers, masters = read_lefs(args.lef)
    settings = read_config(args.config)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures = []

    def fail(text):
        failures.append(text)
        print("FAIL  " + text)

    core = tuple(round(float(value) * dbu) for value in settings["CORE_AREA"].split())
    die = design["die"]
    components = design["components"]

    unknown = sorted({item["master"] for item in components.values() if item["master"] not in masters})
    if unknown:
        fail("masters without a LEF view: %s" % " ".join(unknown[:5]))
    unplaced = [name for name, item in components.items() if not item["placed"]]
    if unplaced:
        fail("%d instances are not placed, such as %s" % (len(unplaced), unplaced[0]))
    if failures:
        return finish(failures)

    macros = {name: item for name, item in components.items()
              if masters[item["master"]]["class"].startswith("BLOCK")}
    cells = {name: item for name, item in components.items()
             if masters[item["master"]]["class"].startswith("CORE")
             and not any(word in masters[item["master"]]["class"] for word in NOT_COUNTED)
             and not re.match(r"sg13g2_(decap|fill)", item["master"])}
    if len(macros) != 6:
        fail("expected 6 SRAMs, found %d" % len(macros))
    macro_boxes = {name: placed_box(item, masters[item["master"]]["size"], dbu) for name, item in macros.items()}
    core_middle = (core[1] + core[3]) / 2
    pin_faces = {}

    # Macro orientation, channels and keep-outs
    for name, item in sorted(macros.items(), key=lambda entry: entry[1]["y"]):
        box = macro_boxes[name]
        master = masters[item["master"]]
        signal_pins = [pin for pin in master["pins"] if not re.match(r"VDD|VSS", pin)]
        heights = [pin_point(item, master, pin, dbu)[1] for pin in signal_pins]
        pin_edge_up = sum(heights) / len(heights) > (box[1] + box[3]) / 2
        below_core = (box[1] + box[3]) / 2 < core_middle
        if pin_edge_up != below_core:
            fail("%s (%s) has its pins facing %s, away from the logic core"
                 % (name, item["orient"], "up" if pin_edge_up else "down"))
        if pin_edge_up:
            edge, limits = box[3], [core[3]] + [other[1] for other in macro_boxes.values() if other[1] >= box[3]]
            room = min(limits) - edge
        else:
            edge, limits = box[1], [core[1]] + [other[3] for other in macro_boxes.values() if other[3] <= box[1]]
            room = edge - max(limits)
        if room < CHANNEL_MIN_UM * dbu:
            fail("%s: channel under its pin edge is %.1f um, less than %.0f" % (name, room / dbu, CHANNEL_MIN_UM))
        grown = (max(box[0] - KEEPOUT_MIN_UM * dbu, core[0]), max(box[1] - KEEPOUT_MIN_UM * dbu, core[1]),
                 min(box[2] + KEEPOUT_MIN_UM * dbu, core[2]), min(box[3] + KEEPOUT_MIN_UM * dbu, core[3]))
        if not any(b[0] <= grown[0] and b[1] <= grown[1] and b[2] >= grown[2] and b[3] >= grown[3]
                   for b in design["blockages"]):
            fail("%s: no hard placement keep-out of %.0f um around it" % (name, KEEPOUT_MIN_UM))
        pin_faces[name] = pin_edge_up
        print("macro %-45s %-3s pins %-4s channel %6.1f um" % (name, item["orient"], "up" if pin_edge_up else "down", room / dbu))

    # No cell in a keep-out
    for name, item in cells.items():
        point = (item["x"], item["y"])
        if any(inside(point, box) for box in design["blockages"]) or any(inside(point, box) for box in macro_boxes.values()):
            fail("cell %s sits in a keep-out at (%.2f, %.2f)" % (name, point[0] / dbu, point[1] / dbu))
            break

    # Channel fences: only their own members inside
    members = {}
    for group_name, group in design["groups"].items():
        for member in group["members"]:
            members[member.replace("\\", "")] = group["region"]
    fences = {name: region for name, region in design["regions"].items() if region["type"] == "FENCE"}
    held = {group["region"] for group in design["groups"].values() if group["members"]}
    for name, box in macro_boxes.items():
        pins_up = pin_faces[name]
        edge = box[3] if pins_up else box[1]
        near = [region_name for region_name, region in fences.items() if region_name in held
                and any(b[0] < box[2] and b[2] > box[0] and abs((b[1] if pins_up else b[3]) - edge) <= 5 * dbu
                        for b in region["boxes"])]
        if not near:
            fail("%s: no fence of its pin flops along its pin edge" % name)
    intruders = 0
    for name, item in cells.items():
        for region_name, region in fences.items():
            if any(inside((item["x"], item["y"]), box) for box in region["boxes"]):
                if members.get(name.replace("\\", "")) != region_name:
                    intruders += 1
                    if intruders == 1:
                        fail("cell %s (%s) sits in channel %s without belonging to it" % (name, item["master"], region_name))
    if intruders > 1:
        print("      %d cells in all sit in channels they don't belong to" % intruders)

    # Capture reach: flops on an SRAM output within reach of the pin
    reaches = []
    for net, ends in design["nets"].items():
        drivers = [(inst, pin) for inst, pin in ends if inst in macros and "DOUT" in pin]
        for inst, pin in drivers:
            origin = pin_point(macros[inst], masters[macros[inst]["master"]], pin, dbu)
            for load, load_pin in ends:
                if load in cells and load != inst:
                    item = cells[load]
                    width, height = masters[item["master"]]["size"]
                    centre = (item["x"] + width * dbu / 2, item["y"] + height * dbu / 2)
                    reaches.append((abs(centre[0] - origin[0]) + abs(centre[1] - origin[1])) / dbu)
    if reaches:
        far = sum(1 for reach in reaches if reach > CAPTURE_REACH_UM)
        print("capture flops: %d, mean %.1f um and worst %.1f um from their pin, %d beyond %.0f um"
              % (len(reaches), sum(reaches) / len(reaches), max(reaches), far, CAPTURE_REACH_UM))
    else:
        fail("no SRAM output net found to measure capture flops")

    # Pin sides and layers
    strip_west = max(box[2] for box in macro_boxes.values())
    order = {layer: index for index, layer in enumerate(layers)}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != TOP_SUPPLY_LAYER:
                fail("supply pin %s on %s, not %s" % (name, pin["layer"], TOP_SUPPLY_LAYER))
            continue
        if pin["at"] is None or pin["layer"] not in order:
            fail("pin %s is not placed on a known layer" % name)
            continue
        if order[pin["layer"]] > order[TOP_SIGNAL_LAYER]:
            fail("pin %s on %s, above %s" % (name, pin["layer"], TOP_SIGNAL_LAYER))
        want = "south" if SOUTH_PORTS.match(name) else "north"
        x, y = pin["at"]
        nearest = min((abs(y - die[1]), "south"), (abs(y - die[3]), "north"), (abs(x - die[0]), "west"), (abs(x - die[2]), "east"))[1]
        if nearest != want:
            fail("pin %s on the %s edge, not the %s edge" % (name, nearest, want))
        elif x < strip_west:
            fail("pin %s at x = %.2f um lies west of the side strip (%.2f um)" % (name, x / dbu, strip_west / dbu))

    # Routing layers
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        fail("MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_SIGNAL_LAYER))
    high = sorted(layer for layer in design["wire_layers"] if layer in order and order[layer] > order[TOP_SIGNAL_LAYER])
    if high:
        fail("signal wires on %s" % " ".join(high))

    # Utilization
    cell_area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1] for item in cells.values())
    taken = union_area(list(macro_boxes.values()) + design["blockages"], core)
    free = ((core[2] - core[0]) * (core[3] - core[1]) - taken) / dbu ** 2
    utilization = 100.0 * cell_area / free
    fence_area = union_area([box for region in fences.values() for box in region["boxes"]], core) / dbu ** 2
    fence_cells = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
                      for name, item in cells.items() if name.replace("\\", "") in members)
    print("cells %d, cell area %.0f um2, free core %.0f um2" % (len(cells), cell_area, free))
    print("utilization %.1f%% (target %.0f%%, %.0f to %.0f%%); channels %.1f%%, outside the channels %.1f%%"
          % (utilization, UTILIZATION_TARGET, UTILIZATION_RANGE[0], UTILIZATION_RANGE[1],
             100.0 * fence_cells / fence_area, 100.0 * (cell_area - fence_cells) / (free - fence_area)))
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        fail("utilization %.1f%% outside %.0f to %.0f%%" % (utilization, *UTILIZATION_RANGE))
    return finish(failures)


def finish(failures):
    print("floorplan check: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
