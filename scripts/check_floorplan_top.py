#!/usr/bin/env python3
# ============================================================================
# check_floorplan_top.py : placed top against its floorplan targets
# ============================================================================
"""Hold a placed top DEF to the floorplan targets.

Usage: check_floorplan_top.py --def PLACED.def --lef LEF... --config config.mk
"""

import argparse
import re
import sys

from check_floorplan import finish, inside, pin_point, placed_box, read_config, read_def, read_lefs, union_area

ENGINE_MASTER = "bse_engine"
BANK_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
ENGINES = 4
CHANNEL_MAX_UM = 40.0
STRIP_MAX_UM = 20 * 3.78
TOP_LAYER = "TopMetal2"
NOT_COUNTED = ("SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP")
BAND = re.compile(r"g_band\\?\[(\d+)\\?\]")

# Edge of each interface, first match wins
EDGES = [
    (re.compile(r"pix_"), "south"),
    (re.compile(r"res_|ring_"), "east"),
    (re.compile(r"(clk|rst_n)$"), "north"),
    (re.compile(r"scan_|test_mode$"), "west"),
]
PIXEL_DATA = re.compile(r"pix_data\[(\d+)\]$")
PIXEL_CONTROL = ("pix_valid", "pix_sof", "pix_eol", "pix_ready")
CLOCK_RESET = ("clk", "rst_n")


def band_of(name):
    match = BAND.search(name)
    return int(match.group(1)) if match else None


def nearest_edge(point, die):
    x, y = point
    return min((abs(y - die[1]), "south"), (abs(y - die[3]), "north"),
               (abs(x - die[0]), "west"), (abs(x - die[2]), "east"))[1]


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
    die = design["die"]
    components = design["components"]
    order = {layer: index for index, layer in enumerate(layers)}
    failures = []

    def fail(text):
        failures.append(text)
        print("FAIL  " + text)

    core = tuple(round(float(value) * dbu) for value in settings["CORE_AREA"].split())

    unknown = sorted({item["master"] for item in components.values() if item["master"] not in masters})
    if unknown:
        fail("masters without a LEF view: %s" % " ".join(unknown[:5]))
    unplaced = [name for name, item in components.items() if not item["placed"]]
    if unplaced:
        fail("%d instances are not placed, such as %s" % (len(unplaced), unplaced[0]))
    if TOP_LAYER not in order:
        fail("no layer %s in the technology LEF" % TOP_LAYER)
    if failures:
        return finish(failures)

    def boxes_of(master):
        found = {name: item for name, item in components.items() if item["master"] == master}
        return {name: placed_box(item, masters[master]["size"], dbu) for name, item in found.items()}

    engines = boxes_of(ENGINE_MASTER)
    banks = boxes_of(BANK_MASTER)
    if len(engines) != ENGINES or len(banks) != ENGINES:
        fail("expected %d engines and %d banks, found %d and %d" % (ENGINES, ENGINES, len(engines), len(banks)))
        return finish(failures)
    engine_of_band = {band_of(name): name for name in engines}
    bank_of_band = {band_of(name): name for name in banks}
    if sorted(engine_of_band) != list(range(ENGINES)) or sorted(bank_of_band) != list(range(ENGINES)):
        fail("engines and banks are not named by band 0 to %d" % (ENGINES - 1))
        return finish(failures)

    # Engines: one row on the south edge, one orientation, narrow channels
    west_to_east = sorted(engines, key=lambda name: engines[name][0])
    if west_to_east != [engine_of_band[band] for band in range(ENGINES)]:
        fail("engines do not stand in band order from west to east")
    orients = {components[name]["orient"] for name in engines}
    if len(orients) != 1:
        fail("engines stand in %d orientations (%s)" % (len(orients), " ".join(sorted(orients))))
    souths = {box[1] for box in engines.values()}
    if len(souths) != 1:
        fail("engines are not in one row: south edges at %s um" % ", ".join("%.2f" % (y / dbu) for y in sorted(souths)))
    strip = min(souths) - core[1]
    if strip > STRIP_MAX_UM * dbu + 1:
        fail("engines stand %.2f um above the core's south edge, more than the %.2f um strip" % (strip / dbu, STRIP_MAX_UM))
    for name, box in sorted(engines.items(), key=lambda entry: entry[1][0]):
        print("engine %-24s %-3s at (%9.2f, %8.2f) um" % (name, components[name]["orient"], box[0] / dbu, box[1] / dbu))
    for west, east in zip(west_to_east, west_to_east[1:]):
        channel = engines[east][0] - engines[west][2]
        print("channel %s to %s: %.2f um" % (band_of(west), band_of(east), channel / dbu))
        if channel <= 0:
            fail("engines %s and %s overlap by %.2f um" % (west, east, -channel / dbu))
        elif channel > CHANNEL_MAX_UM * dbu:
            fail("channel between engines %d and %d is %.2f um, more than %.0f"
                 % (band_of(west), band_of(east), channel / dbu, CHANNEL_MAX_UM))

    # Banks: each above its own engine, pins facing down
    for band in range(ENGINES):
        name = bank_of_band[band]
        box = banks[name]
        engine = engines[engine_of_band[band]]
        item = components[name]
        master = masters[item["master"]]
        middle = (box[0] + box[2]) / 2
        if box[1] < engine[3] or not engine[0] <= middle <= engine[2]:
            fail("bank %d is not above engine %d" % (band, band))
        signal_pins = [pin for pin in master["pins"] if not re.match(r"VDD|VSS", pin)]
        heights = [pin_point(item, master, pin, dbu)[1] for pin in signal_pins]
        facing = "down" if sum(heights) / len(heights) < (box[1] + box[3]) / 2 else "up"
        if facing != "down":
            fail("bank %d (%s) has its pins facing %s, away from its engine" % (band, item["orient"], facing))
        print("bank %d %-3s at (%9.2f, %8.2f) um, pins %s" % (band, item["orient"], box[0] / dbu, box[1] / dbu, facing))

    # Pins by interface and edge
    engine_north = max(box[3] for box in engines.values())
    west_banks = banks[bank_of_band[1]]
    east_banks = banks[bank_of_band[2]]
    counts = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["at"] is None or pin["layer"] not in order:
            fail("pin %s is not placed on a known layer" % name)
            continue
        if order[pin["layer"]] > order[TOP_LAYER]:
            fail("pin %s on %s, above %s" % (name, pin["layer"], TOP_LAYER))
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = next((edge for pattern, edge in EDGES if pattern.match(name)), None)
        if want is None:
            fail("pin %s belongs to no interface of the pin table" % name)
            continue
        edge = nearest_edge(pin["at"], die)
        counts[want] = counts.get(want, 0) + 1
        if edge != want:
            fail("pin %s on the %s edge, not the %s edge" % (name, edge, want))
            continue
        x, y = pin["at"]
        pixel = PIXEL_DATA.match(name)
        if pixel:
            band = int(pixel.group(1)) // 32
            box = engines[engine_of_band[band]] if band < ENGINES else None
            if box is None or not box[0] <= x <= box[2]:
                fail("pin %s at x = %.2f um is not under engine %d" % (name, x / dbu, band))
        elif name in PIXEL_CONTROL:
            low = (engines[engine_of_band[1]][0] + engines[engine_of_band[1]][2]) / 2
            high = (engines[engine_of_band[2]][0] + engines[engine_of_band[2]][2]) / 2
            if not low <= x <= high:
                fail("pin %s at x = %.2f um is not in the middle, between engines 1 and 2" % (name, x / dbu))
        elif name in CLOCK_RESET:
            if not west_banks[2] <= x <= east_banks[0]:
                fail("pin %s at x = %.2f um is not between banks 1 and 2" % (name, x / dbu))
        elif want == "east" and y < engine_north:
            fail("pin %s at y = %.2f um is south of the north region" % (name, y / dbu))
    print("signal pins by edge: %s" % ", ".join("%s %d" % (edge, counts.get(edge, 0))
                                                for edge in ("south", "east", "north", "west")))

    # Macros and wires up to the top layer
    for master in sorted({item["master"] for item in components.values()}):
        high = sorted(layer for layer in masters[master]["layers"]
                      if layer not in order or order[layer] > order[TOP_LAYER])
        if high:
            fail("macro %s has shapes on %s, above %s or unknown" % (master, " ".join(high), TOP_LAYER))
    routing_top = settings.get("MAX_ROUTING_LAYER")
    if routing_top not in order or order[routing_top] > order[TOP_LAYER]:
        fail("MAX_ROUTING_LAYER is %s, above %s or unknown" % (routing_top, TOP_LAYER))
    high = sorted(layer for layer in design["wire_layers"] if layer not in order or order[layer] > order[TOP_LAYER])
    if high:
        fail("signal wires on %s" % " ".join(high))

    # Utilization by region
    cells = {name: item for name, item in components.items()
             if masters[item["master"]]["class"].startswith("CORE")
             and not any(word in masters[item["master"]]["class"] for word in NOT_COUNTED)
             and not re.match(r"sg13g2_(decap|fill)", item["master"])}
    areas = {}
    for name, item in cells.items():
        width, height = masters[item["master"]]["size"]
        areas[name] = ((item["x"] + width * dbu / 2, item["y"] + height * dbu / 2), width * height)
    taken = list(engines.values()) + list(banks.values()) + design["blockages"]
    print("%-14s %8s %12s %12s %7s" % ("region", "cells", "cells um2", "free um2", "util"))
    for region_name, region in sorted(design["regions"].items()):
        free = sum((box[2] - box[0]) * (box[3] - box[1]) - union_area(taken, box) for box in region["boxes"]) / dbu ** 2
        held = [areas[name][1] for name in cells if any(inside(areas[name][0], box) for box in region["boxes"])]
        if free <= 0:
            fail("region %s has no free area" % region_name)
            continue
        print("%-14s %8d %12.0f %12.0f %6.1f%%" % (region_name, len(held), sum(held), free, 100.0 * sum(held) / free))
    free = ((core[2] - core[0]) * (core[3] - core[1]) - union_area(taken, core)) / dbu ** 2
    total = sum(area for _, area in areas.values())
    print("%-14s %8d %12.0f %12.0f %6.1f%%" % ("core", len(cells), total, free, 100.0 * total / free))
    if not design["regions"]:
        fail("no unit regions in the DEF")
    return finish(failures)


if __name__ == "__main__":
    sys.exit(main())
