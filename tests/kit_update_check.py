#!/usr/bin/env python3
# ============================================================================
# kit_update_check.py : late kit release against the installed kit
# ============================================================================
"""Compare each file of the late kit release with the kit's own.

Usage: kit_update_check.py --lef KIT OUT --rules KIT OUT --setrc KIT OUT --dont-use OUT
"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SCALE = Decimal("1.10")
DONT_USE = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
            "sg13g2_buf_1", "sg13g2_inv_1"]
METALS = {f"Metal{index}" for index in range(1, 6)}
LEF_VALUES = 10
SETRC_VALUES = 7


# ----------------------------------------------------------------------------
# Where the capacitances stand
# ----------------------------------------------------------------------------
# Each function gives, for every line of the kit's file, the word positions
# that must be 10% higher. Every other character must be unchanged.
def lef_positions(lines):
    layer = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        if layer in METALS and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            yield [2]
        elif layer in METALS and words[:1] == ["EDGECAPACITANCE"]:
            yield [1]
        else:
            yield []


def rules_positions(lines):
    layer, kind = None, None
    for line in lines:
        words = line.split()
        if len(words) >= 4 and words[0] == "Metal" and words[1].isdigit():
            layer, kind = int(words[1]), words[2]
        numeric = len(words) == 4 and all(re.fullmatch(r"[-+.\deE]+", word) for word in words)
        yield [1, 2] if numeric and layer is not None and layer <= 5 and kind != "RESOVER" else []


def setrc_positions(lines):
    for line in lines:
        words = line.split()
        wire = words[:1] == ["set_wire_rc"]
        layer = words[:2] == ["set_layer_rc", "-layer"] and len(words) > 2 and words[2] in METALS
        if (wire or layer) and "-capacitance" in words:
            yield [words.index("-capacitance") + 1]
        else:
            yield []


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def within_printed_digits(old, new):
    """new is SCALE times old, to half a unit of new's last printed digit."""
    try:
        old_value, new_value = Decimal(old), Decimal(new)
    except InvalidOperation:
        return False
    tolerance = Decimal(5).scaleb(new_value.as_tuple().exponent - 1)
    return abs(new_value - SCALE * old_value) <= tolerance


def compare(name, kit_path, out_path, positions_of, errors):
    kit_lines = open(kit_path).read().split("\n")
    out_lines = open(out_path).read().split("\n")
    if len(kit_lines) != len(out_lines):
        errors.append(f"{name}: {len(out_lines)} lines where the kit has {len(kit_lines)}")
        return []
    scaled = []
    for number, (kit_line, out_line, positions) in enumerate(
            zip(kit_lines, out_lines, positions_of(kit_lines)), start=1):
        kit_parts = re.split(r"(\s+)", kit_line)
        out_parts = re.split(r"(\s+)", out_line)
        words = [index for index, part in enumerate(kit_parts) if part and not part.isspace()]
        changed = {words[position] for position in positions if position < len(words)}
        if len(kit_parts) != len(out_parts) or any(
                kit != out for index, (kit, out) in enumerate(zip(kit_parts, out_parts)) if index not in changed):
            errors.append(f"{name}, line {number}: changed outside the capacitances: {out_line.strip()}")
            continue
        for index in sorted(changed):
            if not within_printed_digits(kit_parts[index], out_parts[index]):
                errors.append(f"{name}, line {number}: {out_parts[index]} is not 1.10 x {kit_parts[index]}")
            scaled.append(kit_parts[index])
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs=2, required=True, metavar=("KIT", "OUT"))
    parser.add_argument("--rules", nargs=2, required=True, metavar=("KIT", "OUT"))
    parser.add_argument("--setrc", nargs=2, required=True, metavar=("KIT", "OUT"))
    parser.add_argument("--dont-use", required=True)
    args = parser.parse_args()

    errors = []
    try:
        lef = compare("LEF", *args.lef, lef_positions, errors)
        rules = compare("rules", *args.rules, rules_positions, errors)
        setrc = compare("setRC", *args.setrc, setrc_positions, errors)
        cells = open(args.dont_use).read().split("\n")
    except OSError as error:
        sys.exit(f"kit update check: FAIL: {error}")

    # Counts of the values found
    if len(lef) != LEF_VALUES:
        errors.append(f"LEF: {len(lef)} capacitances of Metal1-5, expected {LEF_VALUES}")
    if len(setrc) != SETRC_VALUES:
        errors.append(f"setRC: {len(setrc)} capacitances, expected {SETRC_VALUES}")
    if not any(Decimal(value) for value in rules):
        errors.append("rules: no capacitance of Metal 1-5")
    if cells != DONT_USE + [""]:
        errors.append(f"dont_use: {' '.join(cells).strip()}, expected {' '.join(DONT_USE)} one a line")

    for error in errors[:20]:
        print(error)
    print(f"kit update check: LEF {len(lef)}, rules {len(rules)}, setRC {len(setrc)} capacitances, "
          f"{len(cells) - 1} don't-use cells: {'FAIL' if errors else 'pass'} ({len(errors)} errors)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
