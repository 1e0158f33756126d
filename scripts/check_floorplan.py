#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed engine against its floorplan targets
# ============================================================================
"""Hold a placed engine DEF to the floorplan targets.

Usage: check_floorplan.py --def PLACED.def --lef LEF... --config config.mk
"""

import argparse
import os
import re
import sys

SRAM_COUNT = 6
# Highest placed utilization of the free core in percent, specification,
# section 7.2
UTILIZATION_BOUND = 62.0
CHANNEL_MIN_UM = 50.0
KEEPOUT_MIN_UM = 1.0
FENCE_GAP_MAX_UM = 5.0
PIN_EDGE_TOLERANCE_UM = 1.0
CAPTURE_REACH_UM = 20.0
CAPTURE_DEPTH = 4
DATA_OUTPUT = re.compile(r"DOUT")
CLOCK_PIN = "CLK"
SCAN_INPUT_PIN = "SCD"
STRIP_MARGIN_UM = 10.0
TOP_SIGNAL_LAYER = "Metal5"
TOP_SUPPLY_LAYER = "TopMetal1"
# The engine's grid runs on Metal5 and TopMetal1 (statement of work, layers):
# Metal5 straps of each supply net cross the logic core from the SRAM block to
# the core's east edge, at most this far apart and from the core's edges
# (specification, section 7.5), each joined to TopMetal1 by vias.
GRID_STRAP_GAP_MAX_UM = 64.0
GRID_STRAP_END_TOLERANCE_UM = 5.0
CORE_SIDE = "east"
SOUTH_PORTS = re.compile(r"pix_")
NOT_COUNTED = ("SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP")
SUPPLY_USES = ("POWER", "GROUND")
WIRE_KEYWORDS = ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")

# Placed point of a master point (x, y) in a master of width w and height h
ORIENTATIONS = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
TURNED = ("W", "E", "FW", "FE")

SIDES = ("east", "west", "north", "south")
OPPOSITE = {"east": "west", "west": "east", "north": "south", "south": "north"}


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
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}, "layers": set(),
                         "directions": {}, "uses": {}}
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
            elif words[0] == "DIRECTION" and pin is not None:
                macro["directions"][pin] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["uses"][pin] = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in macro["pins"]:
                x1, y1, x2, y2 = map(float, words[1:5])
                macro["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] in macros:
                macro = None
    return layers, macros


def read_layer_directions(paths):
    directions, layer = {}, None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "LAYER" and not line[0].isspace():
                layer = words[1]
            elif words[:1] == ["DIRECTION"] and layer is not None:
                directions.setdefault(layer, words[1])
            elif words[:1] == ["END"]:
                layer = None
    return directions


def expand(text, variables):
    for _ in range(10):
        expanded = re.sub(r"\$[({](\w+)[)}]", lambda match: variables.get(match.group(1), match.group(0)), text)
        if expanded == text:
            break
        text = expanded
    return text


def read_config(path, variables=None, files=None):
    """Variables of a makefile and of the files it includes.

    Values that call make functions are left to the variables given, so a
    config's own folder stands in for ENGINE_FLOW and TOP_FLOW, and the
    project's root two folders up for ENGINE_ROOT and TOP_ROOT.
    """
    if variables is None:
        folder = os.path.dirname(os.path.abspath(path))
        root = os.path.dirname(os.path.dirname(folder))
        variables = {"ENGINE_FLOW": folder, "TOP_FLOW": folder,
                     "ENGINE_ROOT": root, "TOP_ROOT": root}
    if files is not None:
        files.append(path)
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.split("#", 1)[0]
        include = re.match(r"\s*(-?include|sinclude)\s+(.+?)\s*$", line)
        if include:
            for name in expand(include.group(2), variables).split():
                if "$" in name:
                    raise ValueError("%s: cannot resolve include %s" % (path, include.group(2)))
                if not os.path.isfile(name):
                    if include.group(1) == "include":
                        raise ValueError("%s: included file %s is missing" % (path, name))
                    continue
                read_config(name, variables, files)
            continue
        match = re.match(r"\s*(?:export\s+|override\s+)*(\w+)\s*([:?+]?=)\s*(.*?)\s*$", line)
        if match is None:
            continue
        name, operator, value = match.groups()
        if re.search(r"\$[({]\w+\s", value):
            continue
        if operator == "?=" and name in variables:
            continue
        if operator == "+=" and name in variables:
            value = variables[name] + " " + value
        variables[name] = expand(value, variables)
    return variables


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "regions": {},
              "groups": {}, "nets": {}, "wire_layers": set(), "special": [], "vias": {},
              "special_read": False}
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
    for entry in section("VIAS"):
        design["vias"][entry.split()[1]] = read_def_via(entry)
    for entry in section("NETS"):
        words = entry.split()
        connections = re.split(r"\s\+\s", entry, 1)[0]
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", entry):
            design["wire_layers"].add(layer)
    design["special_read"] = re.search(r"^SPECIALNETS \d+ ;", text, re.M) is not None
    for entry in section("SPECIALNETS"):
        words = entry.split()
        use = re.search(r"\+ USE (\S+)", entry)
        supply = use is not None and use.group(1) in SUPPLY_USES
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", entry, 1)[0])
        for shape in read_special_wiring(entry):
            if supply:
                design["special"].append((words[1],) + shape)
            else:
                design["wire_layers"].add(shape[0])
    return design


def read_def_via(entry):
    """Shapes of a DEF via by layer, in database units about its origin."""
    shapes = {}
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
        shapes.setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2)))
    rule = re.search(r"\+ CUTSIZE\s+(\d+)\s+(\d+).*?\+ LAYERS\s+(\S+)\s+\S+\s+(\S+).*?\+ CUTSPACING\s+(\d+)\s+(\d+)"
                     r".*?\+ ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y = rule.group(1, 2, 3, 4, 5, 6)
        enclosure = [int(value) for value in rule.group(7, 8, 9, 10)]
        rowcol = re.search(r"\+ ROWCOL\s+(\d+)\s+(\d+)", entry)
        rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
        origin = re.search(r"\+ ORIGIN\s+(-?\d+)\s+(-?\d+)", entry)
        origin = tuple(int(value) for value in origin.groups()) if origin else (0, 0)
        offset = re.search(r"\+ OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
        offset = [int(value) for value in offset.groups()] if offset else [0, 0, 0, 0]
        span_x = columns * int(cut_x) + (columns - 1) * int(space_x)
        span_y = rows * int(cut_y) + (rows - 1) * int(space_y)
        for index, layer in enumerate((bottom, top)):
            half_x = span_x / 2 + enclosure[2 * index]
            half_y = span_y / 2 + enclosure[2 * index + 1]
            centre_x = origin[0] + offset[2 * index]
            centre_y = origin[1] + offset[2 * index + 1]
            shapes.setdefault(layer, []).append((centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
    return shapes


def read_special_wiring(entry):
    """Wires, rectangles and vias of one special net as (layer, kind, data)."""
    tokens = re.findall(r"\(|\)|[^\s()]+", entry)
    shapes = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT" and tokens[index - 1] == "+":
            numbers = [int(value) for value in tokens[index + 2:index + 10] if value not in ("(", ")")]
            shapes.append((tokens[index + 1], "rect", tuple(numbers)))
            index += 10
        elif tokens[index] in WIRE_KEYWORDS and index + 2 < len(tokens):
            index = read_wire(tokens, index, shapes)
        else:
            index += 1
    return shapes


def read_wire(tokens, index, shapes):
    layer, width = tokens[index + 1], tokens[index + 2]
    half = int(width) // 2 if width.isdigit() else 0
    index += 3
    points = []
    while index < len(tokens) and tokens[index] not in WIRE_KEYWORDS:
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if values[0] == "*" else int(values[0]),
                           last[1] if values[1] == "*" else int(values[1])))
            index = close + 1
        elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
        elif token == "+":
            break
        else:
            if tokens[index - 1] == ")" and points:
                shapes.append((layer, "via", (token, points[-1])))
            index += 1
    for start, end in zip(points, points[1:]):
        x1, x2 = sorted((start[0], end[0]))
        y1, y2 = sorted((start[1], end[1]))
        wide_x = half if x1 == x2 or y1 != y2 else 0
        wide_y = half if y1 == y2 or x1 != x2 else 0
        shapes.append((layer, "wire", (x1 - wide_x, y1 - wide_y, x2 + wide_x, y2 + wide_y)))
    return index


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_box(component, size, dbu):
    width, height = (round(value * dbu) for value in size)
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_point(component, macro, pin, dbu):
    px, py = macro["pins"][pin]
    width, height = macro["size"]
    x, y = ORIENTATIONS[component["orient"]](px, py, width, height)
    return (component["x"] + round(x * dbu), component["y"] + round(y * dbu))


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


def union_length(spans):
    covered, top = 0, None
    for low, high in sorted(spans):
        if top is None or low > top:
            covered += high - low
            top = high
        elif high > top:
            covered += high - top
            top = high
    return covered


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def reach_of(box, point):
    return abs((box[0] + box[2]) / 2 - point[0]) + abs((box[1] + box[3]) / 2 - point[1])


def edge_distances(point, box):
    return {"west": abs(point[0] - box[0]), "south": abs(point[1] - box[1]),
            "east": abs(point[0] - box[2]), "north": abs(point[1] - box[3])}


def sweep(box, side, core):
    """Area in front of one side of a box, out to the core boundary."""
    return {"east": (box[2], box[1], core[2], box[3]), "west": (core[0], box[1], box[0], box[3]),
            "north": (box[0], box[3], box[2], core[3]), "south": (box[0], core[1], box[2], box[1])}[side]


def distance_out(box, side, other):
    """How far beyond one side of box the near side of other lies."""
    return {"east": other[0] - box[2], "west": box[0] - other[2],
            "north": other[1] - box[3], "south": box[1] - other[3]}[side]


def outside(core, side):
    """Zero-width box on the core boundary beyond one side."""
    return {"east": (core[2], core[1], core[2], core[3]), "west": (core[0], core[1], core[0], core[3]),
            "north": (core[0], core[3], core[2], core[3]), "south": (core[0], core[1], core[2], core[1])}[side]


def along(side):
    """Index pair of the coordinates that run along a side."""
    return (1, 3) if side in ("east", "west") else (0, 2)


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
    layer_directions = read_layer_directions(args.lef)
    failures = []

    def fail(text):
        failures.append(text)
        print("FAIL  " + text)

    config_files = []
    try:
        settings = read_config(args.config, files=config_files)
    except (OSError, ValueError) as error:
        fail("settings: %s" % error)
        return finish(failures)
    print("settings from %s" % ", ".join(os.path.basename(path) for path in config_files))
    design = read_def(args.def_file)
    dbu = design["dbu"]
    if "CORE_AREA" not in settings:
        fail("CORE_AREA is not set in %s" % args.config)
        return finish(failures)
    core = tuple(round(float(value) * dbu) for value in settings["CORE_AREA"].split())
    die = design["die"]
    components = design["components"]

    unknown = sorted({item["master"] for item in components.values() if item["master"] not in masters})
    if unknown:
        fail("masters without a LEF view: %s" % " ".join(unknown[:5]))
    unplaced = [name for name, item in components.items() if not item["placed"]]
    if unplaced:
        fail("%d instances are not placed, such as %s" % (len(unplaced), unplaced[0]))
    odd = sorted({item["orient"] for item in components.values() if item.get("orient", "N") not in ORIENTATIONS})
    if odd:
        fail("unknown orientations: %s" % " ".join(odd))
    if failures:
        return finish(failures)

    macros = {name: item for name, item in components.items()
              if masters[item["master"]]["class"].startswith("BLOCK")}
    cells = {name: item for name, item in components.items()
             if masters[item["master"]]["class"].startswith("CORE")
             and not any(word in masters[item["master"]]["class"] for word in NOT_COUNTED)
             and not re.match(r"sg13g2_(decap|fill)", item["master"])}
    if len(macros) != SRAM_COUNT:
        fail("expected %d SRAMs, found %d" % (SRAM_COUNT, len(macros)))
    if not macros:
        return finish(failures)
    macro_boxes = {name: placed_box(item, masters[item["master"]]["size"], dbu) for name, item in macros.items()}
    cell_boxes = {name: placed_box(item, masters[item["master"]]["size"], dbu) for name, item in cells.items()}
    order = sorted(macros, key=lambda name: (macro_boxes[name][1], macro_boxes[name][0]))

    # Pin edges
    pin_sides, pin_spans = {}, {}
    for name in order:
        item, box = macros[name], macro_boxes[name]
        master = masters[item["master"]]
        signal_pins = [pin for pin in master["pins"] if master["uses"].get(pin, "SIGNAL") not in SUPPLY_USES]
        points = [pin_point(item, master, pin, dbu) for pin in signal_pins]
        if not points:
            fail("%s has no signal pins in its LEF view" % name)
            continue
        totals = {side: sum(edge_distances(point, box)[side] for point in points) for side in SIDES}
        side = min(totals, key=totals.get)
        strays = [pin for pin, point in zip(signal_pins, points)
                  if edge_distances(point, box)[side] > PIN_EDGE_TOLERANCE_UM * dbu]
        if strays:
            fail("%s: %d signal pins lie off its %s edge, such as %s" % (name, len(strays), side, strays[0]))
        low, _ = along(side)
        pin_sides[name] = side
        pin_spans[name] = (min(point[low] for point in points), max(point[low] for point in points))

    # Fences along the pin edges
    members = {}
    for group in design["groups"].values():
        for member in group["members"]:
            members[member.replace("\\", "")] = group["region"]
    fences = {name: region for name, region in design["regions"].items() if region["type"] == "FENCE"}
    held = {group["region"] for group in design["groups"].values() if group["members"]}
    fence_of = {}
    for name, side in pin_sides.items():
        box = macro_boxes[name]
        low, high = along(side)
        span = pin_spans[name]
        for region_name, region in sorted(fences.items()):
            if region_name not in held:
                continue
            for fence_box in region["boxes"]:
                gap = distance_out(box, side, fence_box)
                if 0 <= gap <= FENCE_GAP_MAX_UM * dbu and fence_box[low] <= span[0] and fence_box[high] >= span[1]:
                    fence_of[name] = region_name
        if name not in fence_of:
            fail("%s: no fence of its pin cells along its %s edge" % (name, side))
    for region_name, region in sorted(fences.items()):
        if any(overlaps(box, blockage) for box in region["boxes"] for blockage in design["blockages"]):
            fail("fence %s lies partly under a hard blockage" % region_name)

    # Pin edges face the logic core or a shared channel
    for name in order:
        if name not in pin_sides:
            continue
        item, box, side = macros[name], macro_boxes[name], pin_sides[name]
        area = sweep(box, side, core)
        low, high = along(side)
        ahead = [(distance_out(box, side, other), other_name) for other_name, other in macro_boxes.items()
                 if other_name != name and other[low] < box[high] and box[low] < other[high]
                 and distance_out(box, side, other) >= 0]
        facing = min(ahead)[1] if ahead else None
        reach = min(ahead)[0] if ahead else distance_out(box, side, outside(core, side))
        own = [macro_boxes[name]] + ([macro_boxes[facing]] if facing else [])
        obstacles = [("hard blockage", blockage) for blockage in design["blockages"]
                     if not any(contains(blockage, kept) for kept in own)]
        obstacles += [("fence %s" % region_name, fence_box) for region_name, region in fences.items()
                      if region_name not in (fence_of.get(name), fence_of.get(facing))
                      for fence_box in region["boxes"]]
        blocked = sorted((max(distance_out(box, side, shape), 0), label) for label, shape in obstacles
                         if overlaps(shape, area) and distance_out(box, side, shape) < reach)
        if blocked:
            fail("%s: its %s pin edge faces a %s %.2f um away" % (name, side, blocked[0][1], blocked[0][0] / dbu))
        if facing is None:
            if side != CORE_SIDE:
                fail("%s (%s) has its pins facing %s, away from the logic core" % (name, item["orient"], side))
            print("macro %-42s %-2s pins %-5s faces the logic core, %.2f um to the core edge"
                  % (name, item["orient"], side, reach / dbu))
            continue
        facing_side = pin_sides.get(facing)
        if facing_side != OPPOSITE[side]:
            fail("%s (%s) has its pins facing %s, away from the logic core, onto a side of %s without pins"
                 % (name, item["orient"], side, facing))
        elif not (box[low] <= pin_spans[facing][0] and pin_spans[facing][1] <= box[high]):
            fail("%s: the pins of %s do not lie across the channel from it" % (name, facing))
        if reach < CHANNEL_MIN_UM * dbu:
            fail("%s: channel to %s is %.2f um, less than %.0f" % (name, facing, reach / dbu, CHANNEL_MIN_UM))
        print("macro %-42s %-2s pins %-5s channel %.2f um shared with %s" % (name, item["orient"], side, reach / dbu, facing))

    # Keep-outs
    for name in order:
        box = macro_boxes[name]
        grown = (max(box[0] - KEEPOUT_MIN_UM * dbu, core[0]), max(box[1] - KEEPOUT_MIN_UM * dbu, core[1]),
                 min(box[2] + KEEPOUT_MIN_UM * dbu, core[2]), min(box[3] + KEEPOUT_MIN_UM * dbu, core[3]))
        if not any(contains(blockage, grown) for blockage in design["blockages"]):
            fail("%s: no hard placement keep-out of %.0f um around it" % (name, KEEPOUT_MIN_UM))
        crowded = [other for other in order if other != name and overlaps(box, macro_boxes[other])]
        if crowded:
            fail("%s overlaps %s" % (name, crowded[0]))
    trespassers = [name for name, cell_box in cell_boxes.items()
                   if any(overlaps(cell_box, box) for box in design["blockages"])
                   or any(overlaps(cell_box, box) for box in macro_boxes.values())]
    if trespassers:
        first = cells[trespassers[0]]
        fail("%d cells sit in keep-outs or macros, such as %s at (%.2f, %.2f)"
             % (len(trespassers), trespassers[0], first["x"] / dbu, first["y"] / dbu))

    # Fence contents
    intruders, strays = [], []
    for name, cell_box in cell_boxes.items():
        belongs = members.get(name.replace("\\", ""))
        for region_name, region in fences.items():
            if region_name != belongs and any(overlaps(cell_box, box) for box in region["boxes"]):
                intruders.append((name, region_name))
        if belongs in fences and not any(contains(box, cell_box) for box in fences[belongs]["boxes"]):
            strays.append((name, belongs))
    if intruders:
        name, region_name = intruders[0]
        fail("%d cells sit in fences they don't belong to, such as %s (%s) in %s"
             % (len(intruders), name, cells[name]["master"], region_name))
    if strays:
        name, region_name = strays[0]
        fail("%d fence members lie outside their fence, such as %s outside %s" % (len(strays), name, region_name))

    # Capture flops and the flops that drive each SRAM alone
    loads_of, driver_of, nets_of = {}, {}, {}
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            if inst not in components:
                continue
            nets_of.setdefault(inst, {})[pin] = net
            if masters[components[inst]["master"]]["directions"].get(pin) == "OUTPUT":
                driver_of[net] = inst
            else:
                loads_of.setdefault(net, []).append((inst, pin))

    def is_flop(inst):
        return inst in cells and masters[components[inst]["master"]]["directions"].get(CLOCK_PIN) == "INPUT"

    def one_input(inst):
        if inst not in cells:
            return None
        master = masters[components[inst]["master"]]
        inputs = [pin for pin, kind in master["directions"].items()
                  if kind == "INPUT" and master["uses"].get(pin, "SIGNAL") not in SUPPLY_USES]
        outputs = [pin for pin, kind in master["directions"].items() if kind == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and inputs[0] != CLOCK_PIN:
            return inputs[0], outputs[0]
        return None

    def forward(net, depth=0):
        ends = []
        for inst, pin in loads_of.get(net, []):
            stage = one_input(inst)
            onward = nets_of[inst].get(stage[1]) if stage else None
            if onward and depth < CAPTURE_DEPTH:
                ends += forward(onward, depth + 1)
            else:
                ends.append((inst, pin, depth))
        return ends

    def backward(net, depth=0):
        driver = driver_of.get(net)
        if driver is None or driver not in cells:
            return None
        if is_flop(driver):
            return driver
        stage = one_input(driver)
        onward = nets_of[driver].get(stage[0]) if stage else None
        if onward and depth < CAPTURE_DEPTH:
            return backward(onward, depth + 1)
        return None

    reaches, first_reaches, outputs, buffered, missing, not_held = [], [], 0, 0, 0, {}
    for name in order:
        start = len(reaches)
        item = macros[name]
        master = masters[item["master"]]
        for pin, net in sorted(nets_of.get(name, {}).items()):
            if master["uses"].get(pin, "SIGNAL") in SUPPLY_USES:
                continue
            if master["directions"].get(pin) == "OUTPUT" and DATA_OUTPUT.search(pin):
                origin = pin_point(item, master, pin, dbu)
                outputs += 1
                for load, _ in loads_of.get(net, []):
                    if load in cell_boxes:
                        first_reaches.append(reach_of(cell_boxes[load], origin) / dbu)
                flops = [(inst, depth) for inst, _, depth in forward(net) if is_flop(inst)]
                missing += not flops
                for flop, depth in flops:
                    reaches.append(reach_of(cell_boxes[flop], origin) / dbu)
                    buffered += depth > 0
                    if name in fence_of and members.get(flop.replace("\\", "")) != fence_of[name]:
                        not_held.setdefault(name, set()).add(flop)
            elif master["directions"].get(pin) == "INPUT":
                flop = backward(net)
                if flop is None or name not in fence_of:
                    continue
                flop_master = masters[components[flop]["master"]]
                ends = [end for flop_pin, onward in nets_of[flop].items()
                        if flop_master["directions"].get(flop_pin) == "OUTPUT"
                        for end, end_pin, _ in forward(onward) if end_pin != SCAN_INPUT_PIN]
                if ends and all(end == name for end in ends) and members.get(flop.replace("\\", "")) != fence_of[name]:
                    not_held.setdefault(name, set()).add(flop)
        own = reaches[start:]
        if own:
            print("capture at %-42s %3d flops, mean %5.1f um and worst %5.1f um from their pin"
                  % (name, len(own), sum(own) / len(own), max(own)))
    for name in order:
        if name in not_held:
            flops = sorted(not_held[name])
            fail("%s: %d of its pin flops are not held by its fence, such as %s" % (name, len(flops), flops[0]))
    if not outputs:
        fail("no SRAM output net found to measure capture flops")
    elif not reaches:
        fail("no capture flop found on the %d SRAM output nets" % outputs)
    else:
        far = sum(1 for reach in reaches if reach > CAPTURE_REACH_UM)
        print("capture flops: %d, %d behind buffers; mean %.1f um and worst %.1f um from their pin, %d beyond %.0f um"
              % (len(reaches), buffered, sum(reaches) / len(reaches), max(reaches), far, CAPTURE_REACH_UM))
        print("first cells on the SRAM outputs: %d, mean %.1f um and worst %.1f um from their pin"
              % (len(first_reaches), sum(first_reaches) / len(first_reaches), max(first_reaches)))
        if missing:
            print("      %d SRAM outputs reach no flop through %d buffers or fewer" % (missing, CAPTURE_DEPTH))

    # Supply straps over the SRAMs
    if not design["special_read"]:
        fail("no special nets in the DEF to check %s over the SRAMs" % TOP_SIGNAL_LAYER)
    elif TOP_SIGNAL_LAYER not in layer_directions:
        fail("no routing direction of %s in the LEF files" % TOP_SIGNAL_LAYER)
    else:
        for name in order:
            box = macro_boxes[name]
            straps = [(net, kind, data) for net, layer, kind, data in design["special"]
                      if layer == TOP_SIGNAL_LAYER and kind in ("wire", "rect") and overlaps(data, box)]
            if straps:
                net, kind, data = straps[0]
                fail("%s: %d %s supply shapes over it, such as %s %s (%.2f, %.2f) to (%.2f, %.2f)"
                     % (name, len(straps), TOP_SIGNAL_LAYER, net, kind, *(value / dbu for value in data)))
            pads, unsized = [], set()
            for _, _, kind, data in design["special"]:
                if kind != "via":
                    continue
                via, (x, y) = data
                if via not in design["vias"]:
                    unsized.add(via)
                    continue
                for shape in design["vias"][via].get(TOP_SIGNAL_LAYER, []):
                    pad = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
                    if overlaps(pad, box):
                        pads.append(pad)
            across = (1, 3) if layer_directions[TOP_SIGNAL_LAYER] == "HORIZONTAL" else (0, 2)
            closed = union_length([(max(pad[across[0]], box[across[0]]), min(pad[across[1]], box[across[1]])) for pad in pads])
            print("%s over %-42s %d straps, %d supply via pads meeting %.1f%% of its tracks"
                  % (TOP_SIGNAL_LAYER, name, len(straps), len(pads), 100.0 * closed / (box[across[1]] - box[across[0]])))
            if unsized:
                print("      vias of unknown size not counted: %s" % " ".join(sorted(unsized)))

    # Grid straps on Metal5 outside the SRAMs
    if design["special_read"] and TOP_SIGNAL_LAYER in layer_directions:
        horizontal = layer_directions[TOP_SIGNAL_LAYER] == "HORIZONTAL"
        run, across = ((0, 2), (1, 3)) if horizontal else ((1, 3), (0, 2))
        sram_end = max(box[run[1]] for box in macro_boxes.values())
        core_end = core[run[1]]
        tolerance = GRID_STRAP_END_TOLERANCE_UM * dbu
        supply_nets = sorted({entry[0] for entry in design["special"]})
        if not supply_nets:
            fail("no supply nets in the special nets to check the grid on %s" % TOP_SIGNAL_LAYER)
        for net in supply_nets:
            straps = [data for name, layer, kind, data in design["special"]
                      if name == net and layer == TOP_SIGNAL_LAYER and kind in ("wire", "rect")
                      and not any(overlaps(data, box) for box in macro_boxes.values())
                      and data[run[1]] - data[run[0]] > data[across[1]] - data[across[0]]
                      and data[run[1]] - data[run[0]] >= (core_end - sram_end) / 2]
            if not straps:
                fail("grid: %s has no %s strap across the logic core; the engine's grid is on %s and %s"
                     % (net, TOP_SIGNAL_LAYER, TOP_SIGNAL_LAYER, TOP_SUPPLY_LAYER))
                continue
            short = [data for data in straps
                     if data[run[0]] > sram_end + tolerance or data[run[1]] < core_end - tolerance]
            if short:
                data = short[0]
                fail("grid: %d %s straps of %s do not reach from the SRAM block to the core edge, such as (%.2f, %.2f) to (%.2f, %.2f)"
                     % (len(short), TOP_SIGNAL_LAYER, net, *(value / dbu for value in data)))
            tops = []
            for name, layer, kind, data in design["special"]:
                if name != net or kind != "via" or data[0] not in design["vias"]:
                    continue
                shapes = design["vias"][data[0]]
                if TOP_SUPPLY_LAYER not in shapes or TOP_SIGNAL_LAYER not in shapes:
                    continue
                x, y = data[1]
                tops.extend((x + shape[0], y + shape[1], x + shape[2], y + shape[3]) for shape in shapes[TOP_SIGNAL_LAYER])
            loose = [data for data in straps if not any(overlaps(pad, data) for pad in tops)]
            if loose:
                data = loose[0]
                fail("grid: %d %s straps of %s have no via to %s, such as (%.2f, %.2f) to (%.2f, %.2f)"
                     % (len(loose), TOP_SIGNAL_LAYER, net, TOP_SUPPLY_LAYER, *(value / dbu for value in data)))
            centres = sorted((data[across[0]] + data[across[1]]) / 2 for data in straps)
            edges = [core[across[0]]] + centres + [core[across[1]]]
            gap = max(high - low for low, high in zip(edges, edges[1:])) / dbu
            print("grid on %s: %s has %d straps from %.2f to %.2f um, %d vias to %s, largest gap %.2f um"
                  % (TOP_SIGNAL_LAYER, net, len(straps), min(data[run[0]] for data in straps) / dbu,
                     max(data[run[1]] for data in straps) / dbu,
                     sum(1 for pad in tops if any(overlaps(pad, data) for data in straps)), TOP_SUPPLY_LAYER, gap))
            if gap > GRID_STRAP_GAP_MAX_UM:
                fail("grid: %s straps of %s leave a gap of %.2f um, more than %.1f"
                     % (TOP_SIGNAL_LAYER, net, gap, GRID_STRAP_GAP_MAX_UM))

    # Pin sides and layers
    strip_west = core[0] + round((max(masters[item["master"]]["size"][0] for item in macros.values()) + STRIP_MARGIN_UM) * dbu)
    layer_order = {layer: index for index, layer in enumerate(layers)}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            if pin["layer"] != TOP_SUPPLY_LAYER:
                fail("supply pin %s on %s, not %s" % (name, pin["layer"], TOP_SUPPLY_LAYER))
            continue
        if pin["at"] is None or pin["layer"] not in layer_order:
            fail("pin %s is not placed on a known layer" % name)
            continue
        if layer_order[pin["layer"]] > layer_order[TOP_SIGNAL_LAYER]:
            fail("pin %s on %s, above %s" % (name, pin["layer"], TOP_SIGNAL_LAYER))
        want = "south" if SOUTH_PORTS.match(name) else "north"
        x, y = pin["at"]
        nearest = min((abs(y - die[1]), "south"), (abs(y - die[3]), "north"), (abs(x - die[0]), "west"), (abs(x - die[2]), "east"))[1]
        if nearest != want:
            fail("pin %s on the %s edge, not the %s edge" % (name, nearest, want))
        elif x < strip_west:
            fail("pin %s at x = %.2f um lies west of the side strip (%.2f um)" % (name, x / dbu, strip_west / dbu))
    print("signal pins: %d on the north and south edges from x = %.2f um"
          % (sum(1 for pin in design["pins"].values() if pin["use"] not in SUPPLY_USES), strip_west / dbu))

    # Routing layers
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        fail("MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_SIGNAL_LAYER))
    unknown_layers = sorted(layer for layer in design["wire_layers"] if layer not in layer_order)
    if unknown_layers:
        fail("signal wires on unknown layers %s" % " ".join(unknown_layers))
    high = sorted(layer for layer in design["wire_layers"] if layer in layer_order and layer_order[layer] > layer_order[TOP_SIGNAL_LAYER])
    if high:
        fail("signal wires on %s" % " ".join(high))
    if not design["wire_layers"]:
        print("signal wiring: none in this DEF, so only MAX_ROUTING_LAYER (%s) holds the top layer"
              % settings.get("MAX_ROUTING_LAYER"))

    # Utilization
    cell_area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1] for item in cells.values())
    taken = union_area(list(macro_boxes.values()) + design["blockages"], core)
    free = ((core[2] - core[0]) * (core[3] - core[1]) - taken) / dbu ** 2
    utilization = 100.0 * cell_area / free
    fence_area = union_area([box for region in fences.values() for box in region["boxes"]], core) / dbu ** 2
    fence_cells = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
                      for name, item in cells.items() if name.replace("\\", "") in members)
    print("cells %d, cell area %.0f um2, free core %.0f um2" % (len(cells), cell_area, free))
    print("utilization %.2f%% (at most %.1f%%); fences %.1f%%, outside the fences %.1f%%"
          % (utilization, UTILIZATION_BOUND,
             100.0 * fence_cells / fence_area if fence_area else 0.0,
             100.0 * (cell_area - fence_cells) / (free - fence_area)))
    if utilization > UTILIZATION_BOUND:
        fail("utilization %.2f%% is above %.1f%% by %.2f points"
             % (utilization, UTILIZATION_BOUND, utilization - UTILIZATION_BOUND))
    return finish(failures)


def finish(failures):
    print("floorplan check: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
