#!/usr/bin/env python3
# ============================================================================
# prove.py : one eqcheck proof of a netlist against its RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_ports import drop_ports


def fail(message, code=5):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON with top and RTL files")
    parser.add_argument("--claim", required=True, help="job lines that state the claim")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--prover", default="eqcheck")
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    # The prover refuses a path through a symbolic link, so every path is
    # resolved, and it wants its inputs one folder below where it runs.
    design_file = os.path.realpath(args.design)
    with open(design_file) as source:
        design = json.load(source)
    top = design["top"]
    root = os.path.dirname(os.path.dirname(design_file))
    sources = [os.path.realpath(os.path.join(root, name)) for name in design["files"]]
    libraries = [os.path.realpath(name) for name in args.lib]
    netlist = os.path.realpath(args.netlist)
    for path in sources + libraries + [netlist, args.claim]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Read before the work folder is cleared, in case the netlist lies in it
    with open(netlist) as source:
        text = source.read()

    work = os.path.realpath(args.work)
    for name in ("ref", "netlist"):
        shutil.rmtree(os.path.join(work, name), ignore_errors=True)
        os.makedirs(os.path.join(work, name))
    for name in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out", "summary.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # ------------------------------------------------------------------------
    # Reference
    # ------------------------------------------------------------------------
    reference = f"ref/{top}.v"
    command = [args.synth, "ref", "--top", top, "--ignore-assertions",
               "--findings", "ref/findings.txt", "-o", reference]
    for library in libraries:
        command += ["--lib", library]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += sources
    with open(os.path.join(work, "ref", "ref.log"), "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(os.path.join(work, reference)):
        fail(f"reference of {top} not written (exit {status}), see {work}/ref/ref.log", 4)
    with open(os.path.join(work, "ref", "findings.txt")) as source:
        findings = source.read().splitlines()
    if any(line.startswith("stop") for line in findings):
        fail(f"reference of {top} stopped, see {work}/ref/findings.txt", 4)

    boxes = reference + ".boxes"
    if not os.path.isfile(os.path.join(work, boxes)):
        fail(f"no list of boxes {work}/{boxes}", 4)

    # ------------------------------------------------------------------------
    # Netlist copy
    # ------------------------------------------------------------------------
    if args.remove_port:
        try:
            text = drop_ports(text, top, args.remove_port)
        except ValueError as error:
            fail(f"{netlist}: {error}", 3)
    candidate = f"netlist/{top}.v"
    with open(os.path.join(work, candidate), "w") as copy:
        copy.write(text)

    # ------------------------------------------------------------------------
    # Job
    # ------------------------------------------------------------------------
    with open(args.claim) as source:
        claim = source.read()
    added = {
        "input_paths": f"\n  - ['{reference}', '{boxes}']\n  - ['{candidate}', '{boxes}']",
        "liberty_files": " [" + ", ".join(f"'{name}'" for name in libraries) + "]",
        "report_json": " report.json",
        "log_file": " eqcheck.log",
        "threads": f" {args.threads}",
        "budget_wall_s": f" {args.wall}",
    }
    for key in added:
        if re.search(rf"^{key}\s*:", claim, re.M):
            fail(f"{args.claim} sets {key}, which the run sets", 4)
    job = claim.rstrip("\n") + "\n\n" + "".join(f"{key}:{value}\n" for key, value in added.items())
    with open(os.path.join(work, "job.yaml"), "w") as copy:
        copy.write(job)

    # ------------------------------------------------------------------------
    # Proof
    # ------------------------------------------------------------------------
    start = time.monotonic()
    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        status = subprocess.run([args.prover, "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    with open(os.path.join(work, "eqcheck.out")) as source:
        output = source.read().splitlines()
    verdicts = [line for line in output if "Verdict:" in line]
    for line in output:
        if "diagnosis:" in line or "Verdict:" in line or "Found difference" in line:
            print(line.split("] ", 3)[-1])

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    # Exit 0 of the prover with a report that says EQUIVALENT is the only pass.
    try:
        with open(os.path.join(work, "report.json")) as source:
            report = json.load(source)
        verdict = report["verdict"]
        golden, netlist_side = report["designs"][0], report["designs"][1]
        counted = report["counted"]
        lines = [
            f"design              {top}",
            f"netlist             {netlist}",
            f"verdict             {verdict} (exit {status})",
            f"compare points      {report['comparison']['compare_points_compared']}",
            f"outputs compared    {counted['outputs_compared']}",
            f"box pins compared   {counted['box_pins_compared']}",
            f"registers           {golden['free_variables']['sequential_outputs']} RTL, "
            f"{netlist_side['free_variables']['sequential_outputs']} netlist",
            f"wall time           {seconds:.1f} s",
            f"assumed             {'; '.join(report.get('assumes', []))}",
        ]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        verdict = None
        lines = [f"design              {top}", f"verdict             no report ({error}), exit {status}"]
    with open(os.path.join(work, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if status != 0:
        sys.exit(status)
    if verdict != "EQUIVALENT" or not verdicts:
        fail(f"the prover exited 0 without an equivalent verdict, see {work}/eqcheck.out", 1)


if __name__ == "__main__":
    main()
