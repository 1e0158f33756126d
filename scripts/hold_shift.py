#!/usr/bin/env python3
# ============================================================================
# hold_shift.py : hold slack moved by extraction and the kit update
# ============================================================================
"""Hold slack of every endpoint on three sets of parasitics, and its shift."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CORNER = "fast_1p32V_m40C"
ROLE = "fast"
MODE = "func"


class ShiftError(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise ShiftError(f"missing {what}: {path}")
    return Path(path)


def shown(path):
    """Path relative to the repository where it lies inside it."""
    path = os.path.abspath(path)
    root = os.path.abspath(Path(__file__).parent.parent)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def make_value(back, name):
    match = re.search(rf"^export\s+{name}\s*=\s*(.+?)\s*$", back.read_text(), re.M)
    if not match:
        raise ShiftError(f"{shown(back)}: no {name}")
    return match[1]


def def_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                counts[words[0]] = int(words[1])
                if len(counts) == 2:
                    return counts
    raise ShiftError(f"{shown(path)}: no COMPONENTS or NETS section")


def signoff_view(folder, layout):
    """Sign-off's SPEF of the corner and its worst hold slack, after a check
    that sign-off read the same layout."""
    folder = Path(folder)
    spef = need(folder / "parasitics" / f"{CORNER}.spef", "sign-off SPEF")
    log = need(folder / "layout" / "export.log", "sign-off layout log").read_text()
    found = {}
    for kind, pattern in (("COMPONENTS", r"Created (\d+) components"), ("NETS", r"Created (\d+) nets")):
        match = re.search(pattern, log)
        if not match:
            raise ShiftError(f"{shown(folder)}/layout/export.log: no count of {kind.lower()}")
        found[kind] = int(match[1])
    expected = def_counts(layout)
    if found != expected:
        raise ShiftError(f"{shown(folder)} is of another layout: {found['COMPONENTS']} components and "
                         f"{found['NETS']} nets against {expected['COMPONENTS']} and {expected['NETS']} "
                         f"in {shown(layout)}")
    report = need(folder / "report.json", "sign-off report")
    try:
        hold = float(json.loads(report.read_text())["figures"]["hold_slack_ns"])
    except (KeyError, TypeError, ValueError) as error:
        raise ShiftError(f"{shown(report)}: no figures.hold_slack_ns ({error})") from None
    return spef, hold


def cap_unit(spef):
    with open(spef) as handle:
        for number, line in enumerate(handle):
            if line.startswith("*C_UNIT"):
                return line.split(maxsplit=1)[1].strip()
            if number > 30:
                break
    raise ShiftError(f"{shown(spef)}: no C_UNIT in its first lines")


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------
def run(script, env, log, threads):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text()
    if status != 0 or re.search(r"^\[?ERROR|^Error", text, re.M):
        tail = "\n".join(text.splitlines()[-15:])
        raise ShiftError(f"openroad {Path(script).name} failed (status {status}), log {log}:\n{tail}")


def extract(args, level, lefs, rules, name, scale):
    """The route repair's extraction, then its copy scaled for the corner."""
    nominal = args.work / f"{level}_{name}_nominal.spef"
    scaled = args.work / f"{level}_{name}_{ROLE}.spef"
    run(args.extract, {"EXTRACT_LEFS": " ".join(map(str, lefs)), "EXTRACT_DEF": str(args.def_of[level]),
                       "EXTRACT_RULES": str(rules), "EXTRACT_SPEF": str(nominal)},
        args.work / f"{level}_{name}_extract.log", args.threads)
    text = need(nominal, "extracted SPEF").read_text()
    head, unit, tail = text.partition("\n*C_UNIT 1 PF\n")
    if not unit or head.count("\n") > 30:
        raise ShiftError(f"{nominal}: no C_UNIT of 1 PF in its first lines")
    scaled.write_text(f"{head}\n*C_UNIT {scale} PF\n{tail}")
    nominal.unlink()
    return scaled


def slacks(args, level, lefs, libs, spef, name):
    table = args.work / f"{level}_{name}.tsv"
    table.unlink(missing_ok=True)
    run(args.timing, {"HOLD_LEFS": " ".join(map(str, lefs)), "HOLD_DEF": str(args.def_of[level]),
                      "HOLD_LIBS": " ".join(map(str, libs)), "HOLD_SPEF": str(spef),
                      "HOLD_SDC": str(args.sdc_of[level]), "HOLD_MODE": MODE, "HOLD_OUT": str(table)},
        args.work / f"{level}_{name}_timing.log", args.threads)
    lines = need(table, "slack table").read_text().splitlines()
    if not lines or lines[0] != "endpoint\tslack_ns" or not lines[-1].startswith("end\t"):
        raise ShiftError(f"{table}: header or end line missing")
    found = {}
    for line in lines[1:-1]:
        endpoint, slack = line.split("\t")
        found[endpoint] = float(slack)
    if len(found) != int(lines[-1].split("\t")[1]):
        raise ShiftError(f"{table}: {len(found)} endpoints where its end line gives {lines[-1].split()[1]}")
    return found


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def percentile(ordered, fraction):
    """Linear between the two nearest ranks."""
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def shift(before, after, limit, what):
    if before.keys() != after.keys():
        only = sorted(before.keys() ^ after.keys())
        raise ShiftError(f"{what}: {len(only)} endpoints timed in one view only, such as {only[0]}")
    losses = sorted((before[end] - after[end]) * 1000 for end in before
                    if min(before[end], after[end]) < limit)
    if not losses:
        raise ShiftError(f"{what}: no endpoint under {limit} ns")
    figures = {"worst": losses[-1], "p99": percentile(losses, 0.99), "median": percentile(losses, 0.5),
               "gain": -losses[0]}
    # No negative zero in the report
    return {"count": len(losses), **{key: round(value, 1) + 0.0 for key, value in figures.items()}}


def round_up(picoseconds, step=5):
    return max(0, -(-picoseconds // step) * step)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--command", default="make hold-shift")
    parser.add_argument("--rules", required=True, type=Path)
    parser.add_argument("--kit-rules", required=True, type=Path)
    parser.add_argument("--kit-lef", required=True, type=Path)
    parser.add_argument("--extract", required=True, type=Path)
    parser.add_argument("--timing", required=True, type=Path)
    parser.add_argument("--limit", default=0.3, type=float)
    parser.add_argument("--threads", default=4, type=int)
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "DEF", "SDC", "BACK", "SIGNOFF"))
    parser.add_argument("--lefs", nargs="+", action="append", required=True, type=Path)
    parser.add_argument("--libs", nargs="+", action="append", required=True, type=Path)
    args = parser.parse_args()
    if not len(args.level) == len(args.lefs) == len(args.libs):
        sys.exit("hold shift: FAIL: each --level needs its own --lefs and --libs")
    args.threads = min(args.threads, 4)
    args.work.mkdir(parents=True, exist_ok=True)

    levels, rows = [], []
    try:
        for path, what in ((args.rules, "rules"), (args.kit_rules, "kit rules"), (args.kit_lef, "kit LEF"),
                           (args.extract, "extraction script"), (args.timing, "timing script")):
            need(path, what)

        # Every input is checked before the first tool run
        args.def_of, args.sdc_of = {}, {}
        for (level, layout, sdc, back, folder), lefs, libs in zip(args.level, args.lefs, args.libs):
            args.def_of[level] = need(layout, "DEF")
            args.sdc_of[level] = need(sdc, "SDC")
            for path in lefs + libs:
                need(path, "LEF or Liberty")
            back = need(back, "flow settings")
            scales = make_value(back, "ROUTE_CAP_SCALES").split()
            if ROLE not in scales[::2]:
                raise ShiftError(f"{shown(back)}: ROUTE_CAP_SCALES has no {ROLE} scale")
            row = {"level": level, "def": layout, "scale": scales[scales.index(ROLE) + 1],
                   "margins": (make_value(back, "HOLD_SLACK_MARGIN"), make_value(back, "ROUTE_HOLD_MARGIN"))}
            row["signoff"], row["signoff_hold"] = signoff_view(folder, layout)
            row["signoff_unit"] = cap_unit(row["signoff"])

            # Only the technology LEF is swapped for the kit's
            kit_lefs = [args.kit_lef if path.name == args.kit_lef.name else path for path in lefs]
            if kit_lefs == lefs:
                raise ShiftError(f"{level}: no {args.kit_lef.name} among the LEFs")
            levels.append((row, lefs, kit_lefs, libs))

        for row, lefs, kit_lefs, libs in levels:
            level = row["level"]
            flow_spef = extract(args, level, lefs, args.rules, "flow", row["scale"])
            kit_spef = extract(args, level, kit_lefs, args.kit_rules, "kit", row["scale"])
            flow = slacks(args, level, lefs, libs, flow_spef, "flow")
            signoff = slacks(args, level, lefs, libs, row["signoff"], "signoff")
            kit = slacks(args, level, lefs, libs, kit_spef, "kit")

            # The sign-off view must time as sign-off did
            worst = min(signoff.values())
            if abs(worst - row["signoff_hold"]) > 0.001:
                raise ShiftError(f"{level}: worst hold slack {worst:.4f} ns on sign-off's SPEF, "
                                 f"where sign-off reports {row['signoff_hold']:.4f} ns")
            row["views"] = {"flow": flow, "signoff": signoff, "kit": kit}
            row["extraction"] = shift(flow, signoff, args.limit, f"{level} extraction")
            row["kit"] = shift(flow, kit, args.limit, f"{level} kit update")
            rows.append(row)
    except (ShiftError, OSError) as error:
        sys.exit(f"hold shift: FAIL: {error}")

    write_report(args, rows)
    print(f"hold shift: wrote {args.out}")


def write_report(args, rows):
    rule = "=" * 78
    lines = [f"# Generated by '{args.command}' (scripts/hold_shift.py); edits are overwritten",
             "",
             rule, f"Hold slack shift at {CORNER}, mode {MODE}", rule,
             "",
             "Views",
             "  flow      the route repair's extraction (extract.tcl, the PDK's rules), scaled as ROUTE_CAP_SCALES",
             "  signoff   sign-off's own SPEF of the corner",
             "  kit       as flow, with the kit update's rules and technology LEF",
             "",
             f"Rules          {shown(args.rules)} ({digest(args.rules)})",
             f"Kit rules      {shown(args.kit_rules)} ({digest(args.kit_rules)})",
             f"Kit LEF        {shown(args.kit_lef)} ({digest(args.kit_lef)})"]
    for row in rows:
        lines += [f"{row['level']:<6} DEF     {shown(row['def'])} ({digest(row['def'])})",
                  f"{row['level']:<6} SPEF    {shown(row['signoff'])} (C_UNIT {row['signoff_unit']})",
                  f"{row['level']:<6} scale   {row['scale']} (ROUTE_CAP_SCALES)"]

    lines += ["", rule, "Worst hold slack of each view (ns)", rule,
              f"{'level':<8}{'endpoints':>10}{'flow':>10}{'signoff':>10}{'kit':>10}{'sign-off report':>17}"]
    for row in rows:
        views = row["views"]
        lines.append(f"{row['level']:<8}{len(views['flow']):>10}"
                     + "".join(f"{min(views[name].values()):>10.4f}" for name in ("flow", "signoff", "kit"))
                     + f"{row['signoff_hold']:>17.4f}")

    lines += ["", rule, f"Loss of hold slack at endpoints under {args.limit} ns in either view (ps)", rule,
              "Loss is slack_a - slack_b, positive where b has less slack. The 99th percentile",
              "is linear between ranks.",
              "",
              f"{'level':<8}{'shift':<12}{'a -> b':<18}{'endpoints':>10}{'worst':>9}{'99th':>9}"
              f"{'median':>9}{'best gain':>11}"]
    for row in rows:
        for key, label, views in (("extraction", "extraction", "flow -> signoff"),
                                  ("kit", "kit update", "flow -> kit")):
            figures = row[key]
            lines.append(f"{row['level']:<8}{label:<12}{views:<18}{figures['count']:>10}"
                         f"{figures['worst']:>9.1f}{figures['p99']:>9.1f}{figures['median']:>9.1f}"
                         f"{figures['gain']:>11.1f}")

    extraction = max(row["extraction"]["worst"] for row in rows)
    kit = max(row["kit"]["worst"] for row in rows)
    planned = round_up(max(0.0, extraction + kit))
    lines += ["", rule, "Planned hold margin", rule,
              "Worst extraction loss plus worst kit-update loss over both levels, positive part,",
              "rounded up to 5 ps. The constraints' 50 ps hold uncertainty is not in it.",
              "",
              f"  extraction {extraction:7.1f} ps",
              f"  kit update {kit:7.1f} ps",
              f"  planned    {planned:7.0f} ps   ({planned / 1000:.3f} ns, after the clock tree and after routing)",
              "",
              f"{'level':<8}{'HOLD_SLACK_MARGIN':>20}{'ROUTE_HOLD_MARGIN':>20}   (now)"]
    for row in rows:
        lines.append(f"{row['level']:<8}{row['margins'][0]:>20}{row['margins'][1]:>20}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
