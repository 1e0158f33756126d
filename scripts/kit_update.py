#!/usr/bin/env python3
# ============================================================================
# kit_update.py : late kit release written into the build folder
# ============================================================================
"""Write the late kit release from the installed kit.

Usage: kit_update.py --liberty LIB --lef TECH.lef --rules RULES... --setrc setRC.tcl
                     --out FOLDER [--scale 1.10]
"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

METALS = [f"Metal{index}" for index in range(1, 6)]
RULES_LAYER_COUNT = 7
RULES_KINDS = ("RESOVER", "OVER", "UNDER")


class KitError(Exception):
    pass


def scaled(text, scale):
    try:
        product = Decimal(text) * scale
    except InvalidOperation:
        raise KitError(f"not a number: {text}") from None
    digits = max(len(product.normalize().as_tuple().digits), product.adjusted() + 1)
    if "e" in text.lower():
        return format(float(product), f".{digits - 1}{'E' if 'E' in text else 'e'}")
    return format(float(product), f".{digits}g")


def scale_words(line, positions, scale):
    """Scale the words at the given positions and keep the spacing."""
    parts = re.split(r"(\s+)", line)
    words = [index for index, part in enumerate(parts) if part and not part.isspace()]
    for position in positions:
        if position >= len(words):
            raise KitError(f"no value at word {position + 1} of: {line.strip()}")
        parts[words[position]] = scaled(parts[words[position]], scale)
    return "".join(parts)


# ----------------------------------------------------------------------------
# Don't-use cells
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]')


def liberty_groups(text):
    """Parse Liberty into nested groups of (type, name, attributes, groups)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[key] = tokens[position + 1].strip('"')
                position += 2
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 1:end] if word != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    groups.append(group(key, arguments[0] if arguments else ""))
                    position += 1
                    continue
                attributes.setdefault(key, arguments)
            else:
                raise KitError(f"Liberty: unexpected '{tokens[position]}' after {key}")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return kind, name, attributes, groups

    libraries = group("", "")[3]
    if not libraries or libraries[0][0] != "library":
        raise KitError("Liberty: no library group")
    return libraries[0]


def numbers(argument):
    return [float(value) for value in argument.replace(",", " ").split()]


def drive_resistance(cell, templates):
    """Mean slope of the delay over the load at the smallest input slew (kohm)."""
    slopes = []
    for pin in cell[3]:
        if pin[0] != "pin" or pin[2].get("direction") != "output":
            continue
        for timing in (group for group in pin[3] if group[0] == "timing"):
            for table in (group for group in timing[3] if group[0] in ("cell_rise", "cell_fall")):
                template = templates.get(table[1], {})
                load_axis = next((axis for axis in ("1", "2")
                                  if template.get(f"variable_{axis}") == "total_output_net_capacitance"), None)
                if load_axis is None:
                    raise KitError(f"Liberty: no load axis in template {table[1]} of {cell[1]}")
                loads = numbers(table[2].get(f"index_{load_axis}", template[f"index_{load_axis}"])[0])
                rows = [numbers(row) for row in table[2]["values"]]
                delays = rows[0] if load_axis == "2" else [row[0] for row in rows]
                slopes.append((delays[-1] - delays[0]) / (loads[-1] - loads[0]))
    if not slopes:
        raise KitError(f"Liberty: no delay tables in {cell[1]}")
    return sum(slopes) / len(slopes)


def single_input_cells(library, function_of):
    """Cells of one input and one output pin whose function matches."""
    found = []
    for cell in (group for group in library[3] if group[0] == "cell"):
        pins = [group for group in cell[3] if group[0] == "pin"]
        inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
        outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and "three_state" not in outputs[0][2]:
            function = re.sub(r"[\s()]", "", outputs[0][2].get("function", ""))
            if function in function_of(inputs[0]):
                found.append(cell)
    return found


def dont_use_cells(text):
    library = liberty_groups(text)
    templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    delay_cells = sorted(group[1] for group in library[3]
                         if group[0] == "cell" and "dlygate" in group[1])
    if not delay_cells:
        raise KitError("Liberty: no delay cells (dlygate)")

    # Weakest buffer and inverter by drive resistance
    kinds = {"buffer": lambda pin: [pin], "inverter": lambda pin: [f"!{pin}", f"{pin}'"]}
    weakest = []
    for kind, function_of in kinds.items():
        cells = [cell for cell in single_input_cells(library, function_of) if cell[1] not in delay_cells]
        if not cells:
            raise KitError(f"Liberty: no {kind}")
        ranked = sorted(((drive_resistance(cell, templates), cell[1]) for cell in cells), reverse=True)
        if len(ranked) > 1 and ranked[0][0] == ranked[1][0]:
            raise KitError(f"Liberty: no single weakest {kind} ({ranked[1][1]}, {ranked[0][1]})")
        weakest.append(ranked[0][1])
    return delay_cells + weakest


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def update_lef(text, scale):
    lines = text.split("\n")
    found = {metal: [] for metal in METALS}
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 2 and words == ["END", layer]:
            layer = None
        if layer not in found:
            continue
        if words[:2] == ["CAPACITANCE", "CPERSQDIST"] and len(words) == 4:
            lines[number] = scale_words(line, [2], scale)
        elif words[:1] == ["EDGECAPACITANCE"] and len(words) == 3:
            lines[number] = scale_words(line, [1], scale)
        elif "CAPACITANCE" in line.upper() and not line.lstrip().startswith("#"):
            raise KitError(f"LEF: unknown capacitance statement in {layer}, line {number + 1}: {line.strip()}")
        else:
            continue
        found[layer].append(words[0])
    for metal, statements in found.items():
        if sorted(statements) != ["CAPACITANCE", "EDGECAPACITANCE"]:
            raise KitError(f"LEF: {metal} holds {' '.join(statements) or 'no layer or capacitance'}, "
                           "expected one CAPACITANCE CPERSQDIST and one EDGECAPACITANCE")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
# A row of a DIST table holds the spacing, the coupling to the neighbour, the
# capacitance to the planes over and under (fringe) and the resistance. Both
# capacitance columns are scaled. RESOVER tables are kept whole, as OpenRCX
# takes only resistance from them (their second column is a second spacing).
# The rules number the routing layers from 1, so Metal 1 to 5 are Metal1 to
# Metal5 and Metal 6 and 7 are TopMetal1 and TopMetal2.
#
# OpenRCX reads each table for the wire of its own layer. Tables of Metal1-5
# wires are scaled in full, also where the plane over them or the diagonal
# neighbour is a TopMetal layer (UNDER 6, OVER 2 UNDER 7, DIAGUNDER 7), so the
# whole load of those wires rises by 10%. Tables of TopMetal wires are kept,
# over Metal1-5 too, as the TopMetal layers keep their values in the LEF and
# in the layout tool's estimates as well.
RULES_TABLE = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)( \d+| \d+ UNDER \d+)$")
RULES_SECTION = re.compile(r"Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
RULES_OTHER = re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL \w+|DensityRate .*|DensityModel \d+"
                         r"|WIDTH Table \d+ entries:.*|END DensityModel \d+|$")


def update_rules(text, scale, name):
    lines = text.split("\n")
    rows_of = {(layer, kind): 0 for layer in range(1, 6) for kind in RULES_KINDS}
    layer_count = None
    table = None
    rows = None
    for number, line in enumerate(lines):
        words = line.split()
        where = f"{name}, line {number + 1}"
        if rows is not None:
            if words == ["END", "DIST"]:
                if rows != expected:
                    raise KitError(f"{where}: {rows} rows where the table gives {expected}")
                rows = None
                continue
            if len(words) != 4:
                raise KitError(f"{where}: expected 4 values: {line.strip()}")
            layer, kind = table
            if layer <= 5:
                if kind != "RESOVER":
                    lines[number] = scale_words(line, [1, 2], scale)
                rows_of[(layer, kind)] = rows_of.get((layer, kind), 0) + 1
            rows += 1
        elif match := RULES_TABLE.match(line.strip()):
            table = (int(match[1]), match[2])
        elif words[:2] == ["DIST", "count"]:
            if table is None:
                raise KitError(f"{where}: table without a header")
            expected = int(words[2])
            rows = 0
        elif words[:1] == ["LayerCount"]:
            layer_count = int(words[1])
        elif RULES_SECTION.match(line.strip()):
            table = None
        elif not RULES_OTHER.fullmatch(line.strip()):
            raise KitError(f"{where}: unparsed line: {line.strip()}")
    if rows is not None:
        raise KitError(f"{name}: last table not ended")
    if layer_count != RULES_LAYER_COUNT:
        raise KitError(f"{name}: LayerCount {layer_count}, expected {RULES_LAYER_COUNT}")
    for (layer, kind), count in rows_of.items():
        if count == 0:
            raise KitError(f"{name}: no {kind} rows of Metal {layer}")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Layout tool's wire estimates
# ----------------------------------------------------------------------------
def update_setrc(text, scale):
    lines = text.split("\n")
    expected = METALS + ["-signal", "-clock"]
    found = []
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"] and len(words) > 2 and words[2] in METALS:
            key = words[2]
        elif words[:1] == ["set_wire_rc"] and len(words) > 1 and words[1] in expected:
            key = words[1]
        else:
            continue
        if "-capacitance" not in words:
            raise KitError(f"setRC: no capacitance for {key}, line {number + 1}")
        lines[number] = scale_words(line, [words.index("-capacitance") + 1], scale)
        found.append(key)
    for key in expected:
        if found.count(key) != 1:
            raise KitError(f"setRC: {found.count(key)} capacitances for {key}, expected 1")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--rules", required=True, type=Path, nargs="+")
    parser.add_argument("--setrc", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--scale", default="1.10")
    args = parser.parse_args()
    scale = Decimal(args.scale)

    # Every output is made before any is written, so a failure leaves none
    try:
        outputs = {
            "dont_use.txt": "".join(f"{cell}\n" for cell in dont_use_cells(args.liberty.read_text())),
            args.lef.name: update_lef(args.lef.read_text(), scale),
            "setRC.tcl": update_setrc(args.setrc.read_text(), scale),
        }
        for rules in args.rules:
            outputs[rules.name] = update_rules(rules.read_text(), scale, rules.name)
    except (KitError, OSError) as error:
        sys.exit(f"kit update: FAIL: {error}")

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in outputs.items():
        (args.out / name).write_text(text)
        print(f"kit update: wrote {args.out / name}")


if __name__ == "__main__":
    main()
