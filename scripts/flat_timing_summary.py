#!/usr/bin/env python3
# ============================================================================
# flat_timing_summary.py : verdict and table of the flat timing reports
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

SECTIONS = [
    "Design",
    "Parasitics",
    "Constraints",
    "Setup",
    "Hold",
    "Engine boundary",
    "SRAM paths",
    "Clock latency",
    "Constraint coverage",
    "Electrical checks",
]

FIGURES = [
    "mode", "corner", "engine_pins_open", "leaf_cells", "unannotated_loaded",
    "partially_annotated", "setup_wns", "setup_tns", "setup_failing", "hold_wns",
    "hold_tns", "hold_failing", "boundary_setup_wns", "boundary_hold_wns",
    "sram_setup_wns", "sram_hold_wns",
    "clk_latency_spread", "clk_group_mean_spread", "clk_register_mean_spread", "check_setup_spare",
    "check_setup_other", "min_pulse_width_violations", "max_slew_violations",
    "max_capacitance_violations", "max_fanout_violations", "end",
]

# Every count that must be zero, with what it means
ZERO_COUNTS = {
    "engine_pins_open": "engine pins without a net",
    "unannotated_loaded": "loaded drivers without parasitics",
    "partially_annotated": "drivers with part of their parasitics",
    "check_setup_other": "check_setup items outside the spare cells",
    "min_pulse_width_violations": "minimum pulse width violations",
    "max_slew_violations": "pins over the slew limit",
    "max_capacitance_violations": "pins over the capacitance limit",
    "max_fanout_violations": "pins over the fanout limit",
    "missing_diodes": "antenna diode pins that the netlist lacks",
}

WARNING = re.compile(r"\[WARNING ([A-Z]+-\d+)\] (.*)$")

# The timer's own warnings that are expected of every run. Any other of its
# warnings fails the run until it is understood, and warnings of the rest of
# the tool are listed in the summary. The SDC bounds the engines' reset
# release at their rst_n pins, which are no endpoints once the engines are
# flat, so the path is timed to the engines' own synchronizers instead.
TIMER_PREFIX = "STA-"
EXPECTED = [
    re.compile(r"STA-1647 "),
    re.compile(r"STA-3440 .*: no path can end at 'g_band\[\d\]\.u_engine/rst_n'\.$"),
]

MISSING_PIN = re.compile(r"\[WARNING STA-1647\] (\S+): net (.+) has no pin (\S+):(\S+)\.$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def antenna_instances(spef, cells):
    """Instances that the SPEF gives one of the antenna cells."""
    names = {}
    found = set()
    with open(spef, errors="replace") as stream:
        in_map = False
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and " " in line and line[1].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*I ") and " *D " in line:
                fields = line.split()
                cell = fields[fields.index("*D") + 1]
                if cell in cells:
                    instance = fields[1].rsplit(":", 1)[0]
                    found.add(names.get(instance, instance).replace("\\", ""))
    return found


def read_report(path, mode, corner, antenna_cells, antenna_cache):
    """Figures of one report and the reasons it fails."""
    problems = []
    text = path.read_text(errors="replace")
    lines = text.splitlines()

    figures = {}
    for line in lines:
        if line.startswith("FLAT "):
            fields = line.split()
            if len(fields) != 3:
                problems.append(f"unparsed figure line: {line}")
                continue
            figures[fields[1]] = fields[2]
    for name in FIGURES:
        if name not in figures:
            problems.append(f"figure {name} missing")
    if figures.get("mode") not in (None, mode) or figures.get("corner") not in (None, corner):
        problems.append(f"report is of {figures.get('mode')} {figures.get('corner')}")

    for title in SECTIONS:
        if f"== {title}" not in lines:
            problems.append(f"section '{title}' missing")

    for line in lines:
        if line.startswith("Error") or line.startswith("[ERROR"):
            problems.append(f"tool error: {line.strip()}")

    unexpected = {}
    for line in lines:
        match = WARNING.search(line)
        if match and not any(rule.match(f"{match.group(1)} {match.group(2)}") for rule in EXPECTED):
            unexpected.setdefault(match.group(1), []).append(match.group(2))
    notes = []
    for code, texts in sorted(unexpected.items()):
        text = f"{code} ({len(texts)} times): {texts[0]}"
        if code.startswith(TIMER_PREFIX):
            problems.append(text)
        else:
            notes.append(text)

    # Pins that a SPEF names and the netlist lacks. Only antenna diodes,
    # which the routed netlists leave out, may be missing.
    diodes = 0
    strangers = {}
    for line in lines:
        if "STA-1647" in line and "message limit" in line:
            problems.append("missing-pin warnings cut off by the message limit")
            continue
        match = MISSING_PIN.match(line.strip())
        if not match:
            if "STA-1647" in line:
                problems.append(f"unparsed warning: {line.strip()}")
            continue
        spef, _, instance, _ = match.groups()
        instance = instance.replace("\\", "")
        if spef not in antenna_cache:
            antenna_cache[spef] = antenna_instances(spef, antenna_cells)
        if instance in antenna_cache[spef]:
            diodes += 1
        else:
            strangers.setdefault(Path(spef).name, []).append(instance)
    for spef, instances in sorted(strangers.items()):
        problems.append(f"{spef} names {len(instances)} pins that the netlist lacks, "
                        f"such as those of {', '.join(instances[:3])}")
    figures["missing_diodes"] = str(diodes)

    values = {}
    for name, value in figures.items():
        if name in ("mode", "corner"):
            continue
        try:
            values[name] = float(value)
        except ValueError:
            problems.append(f"figure {name} is not a number: {value}")

    for name, meaning in ZERO_COUNTS.items():
        if values.get(name, 0) != 0:
            problems.append(f"{int(values[name])} {meaning}")
    for check in ("setup", "hold"):
        if values.get(f"{check}_wns", 0) < 0:
            problems.append(f"negative {check} slack")
    return values, problems, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--sessions", required=True, help="mode_corner names, space separated")
    parser.add_argument("--inputs", required=True, type=Path, help="sha256sum list taken before the sessions")
    parser.add_argument("--antenna-cell", action="append", default=["sg13g2_antennanp"])
    args = parser.parse_args()

    failures = []

    # Inputs must be the same after the sessions as before them
    if not args.inputs.is_file():
        failures.append(f"input list {args.inputs} missing")
    else:
        for line in args.inputs.read_text().splitlines():
            digest, name = line.split(None, 1)
            name = name.lstrip("*")
            if not Path(name).is_file():
                failures.append(f"input {name} missing")
            elif sha256(name) != digest:
                failures.append(f"input {name} changed during the run")

    rows = []
    warnings_noted = {}
    antenna_cache = {}
    for session in args.sessions.split():
        mode, corner = session.split("_", 1)
        report = args.build / f"{session}.rpt"
        status = args.build / f"{session}.status"
        problems = []
        values = {}
        if not status.is_file():
            problems.append("no exit status")
        elif status.read_text().strip() != "0":
            problems.append(f"session ended with {status.read_text().strip()}")
        if not report.is_file():
            problems.append("report missing")
        else:
            values, found, noted = read_report(report, mode, corner, set(args.antenna_cell), antenna_cache)
            problems += found
            for text in noted:
                warnings_noted.setdefault(text, []).append(f"{mode} {corner}")
        rows.append((mode, corner, values, problems))
        failures += [f"{mode} {corner}: {problem}" for problem in problems]

    def number(values, name, digits=3):
        if name not in values:
            return "-"
        return f"{values[name]:.{digits}f}" if digits else f"{int(values[name])}"

    # Slack in ns, then clock latency spread in ns and counts
    slack_columns = [
        ("setup WNS", "setup_wns", 3), ("TNS", "setup_tns", 3), ("fail", "setup_failing", 0),
        ("hold WNS", "hold_wns", 3), ("TNS", "hold_tns", 3), ("fail", "hold_failing", 0),
        ("bnd setup", "boundary_setup_wns", 3), ("bnd hold", "boundary_hold_wns", 3),
        ("SRAM setup", "sram_setup_wns", 3), ("SRAM hold", "sram_hold_wns", 3),
    ]
    other_columns = [
        ("clk spread", "clk_latency_spread", 3), ("group means", "clk_group_mean_spread", 3),
        ("register means", "clk_register_mean_spread", 3),
        ("unconstrained", "check_setup_other", 0), ("slew", "max_slew_violations", 0),
        ("cap", "max_capacitance_violations", 0), ("fanout", "max_fanout_violations", 0),
        ("diode pins", "missing_diodes", 0),
    ]

    def table(columns, verdict):
        header = f"{'mode':<6} {'corner':<6} " + " ".join(f"{title:>{max(len(title), 7)}}" for title, _, _ in columns)
        if verdict:
            header += "  verdict"
        out = [header, "-" * len(header)]
        for mode, corner, values, problems in rows:
            line = f"{mode:<6} {corner:<6} " + " ".join(
                f"{number(values, name, digits):>{max(len(title), 7)}}" for title, name, digits in columns)
            if verdict:
                line += "  " + ("FAIL" if problems else "pass")
            out.append(line)
        return out

    notes = [
        "Slack in ns (bnd: paths through the engine pins, SRAM: through the macro outputs or into their inputs).",
    "Late clk arrival in ns: spread over every sink, and between the means of the sink groups, registers alone last.",
        "Each corner reads each level's SPEF from the hand-off views, with sign-off's capacitance scale of that corner.",
    ]
    lines = table(slack_columns, True) + [""] + table(other_columns, False) + [""] + notes
    lines += [""] + [f"note {text} ({', '.join(sessions)})" for text, sessions in warnings_noted.items()]
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS every mode and corner"]
    summary = "\n".join(lines) + "\n"
    (args.build / "summary.rpt").write_text(summary)
    sys.stdout.write(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
