#!/usr/bin/env python3
"""Proves a netlist of the flow equal to the RTL with eqcheck, from a reference that gatesyn writes."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Reference findings that leave values open in the RTL, so that the job needs golden_x: dont_care
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}
REFUSED_KINDS = {"stop", "z"}
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "SLVT", "RVT"]


def fail(message):
    # A setup that can't run exits 5, apart from a netlist that is not equivalent (1).
    print(f"equiv: FAIL: {message}")
    sys.exit(5)


def real_folder(path):
    # eqcheck refuses a path through a symbolic link, and build/ is one
    folder = os.path.realpath(path)
    os.makedirs(folder, exist_ok=True)
    return folder


def libraries(library_dir, macros):
    found = []
    for threshold in THRESHOLDS:
        for group in CELL_GROUPS:
            matches = sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_2*.lib*")))
            if len(matches) != 1:
                fail(f"expected one {group} {threshold} slow library in {library_dir}, found {len(matches)}")
            found.append(os.path.realpath(matches[0]))
    for macro in macros:
        path = os.path.join(library_dir, f"{macro}.lib")
        if not os.path.isfile(path):
            fail(f"no Liberty view of {macro} in {library_dir}")
        found.append(os.path.realpath(path))
    return found


def without_ports(text, top, ports):
    # The scan outputs leave the top's port list and become plain wires, so that their drivers stay.
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        fail(f"the netlist has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist's module {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(lambda match: f"wire {match.group(1)}{port};", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def renamed(text, pairs):
    # A register that a later ECO built from a spare flop keeps the spare's instance name in the netlist. Each
    # OLD=NEW pair gives the job's copy the RTL register's name instead, so that the checker pairs it by name
    # as it does the others; the layout and the netlist itself are not changed.
    for pair in pairs:
        old, new = pair.split("=", 1)
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        escaped = "\\" + new + " " if re.search(r"[^\w]", new) else new
        text, count = pattern.subn(lambda match: match.group(1) + escaped + match.group(2), text)
        if count != 1:
            fail(f"the netlist has {count} instances named {old}, not one")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def read_findings(path):
    kinds = {}
    with open(path) as findings:
        for line in findings:
            fields = line.split(None, 1)
            if fields:
                kinds.setdefault(fields[0], []).append(line.strip())
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--library-dir", required=True, help="the platform's Liberty folder")
    parser.add_argument("--macro", action="append", default=[], help="a macro compared at its pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="the synthesis stages folder")
    parser.add_argument("--work", required=True, help="run folder; its inputs go one folder below")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, an input held")
    parser.add_argument("--remove-port", action="append", default=[], help="an output left out of both designs")
    parser.add_argument("--rename", action="append", default=[],
                        help="OLD=NEW: a register instance of the netlist that the job's copy names as the RTL does")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget of the proof in seconds")
    parser.add_argument("--prepare-only", action="store_true", help="write the inputs and the job, and stop")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    work = real_folder(args.work)
    inputs = real_folder(os.path.join(work, "in"))
    library_dir = os.path.realpath(args.library_dir)
    liberty = libraries(library_dir, args.macro)
    for stale in ["report.json", "eqcheck.log", "eqcheck.out", "job.yaml", "in/ref.v", "in/ref.v.boxes",
                  "in/ref.findings", "in/net.v"]:
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # Reference
    # The macros come in by their Liberty views, which have no function, so both designs hold them as
    # boxes compared at their pins. A box file would leave the synthesis stages unreadable, since they
    # name the macros too.
    started = time.time()
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "ref.findings")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", findings,
               "--threads", str(args.threads)]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for path in liberty:
        command += ["--lib", path]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(path) for path in args.rtl]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(reference):
        print(result.stdout + result.stderr)
        fail(f"gatesyn ref exited {result.returncode}")
    kinds = read_findings(findings)
    refused = [line for kind in REFUSED_KINDS for line in kinds.get(kind, [])]
    if refused:
        fail("the reference holds what the check does not take: " + "; ".join(refused))
    open_values = [line for kind in OPEN_VALUE_KINDS for line in kinds.get(kind, [])]
    for line in open_values:
        print(f"equiv: reference finding: {line}")
    print(f"equiv: reference {reference} in {time.time() - started:.1f} s")

    # Candidate
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    with open(args.netlist) as source:
        netlist = source.read()
    candidate = os.path.join(inputs, "net.v")
    with open(candidate, "w") as copy:
        copy.write(renamed(without_ports(netlist, args.top, args.remove_port), args.rename))

    hints = []
    if args.hints:
        if not os.path.isfile(os.path.join(args.hints, "hints.lec")):
            fail(f"no hints.lec in {args.hints}")
        stages = os.path.join(inputs, "stages")
        if os.path.exists(stages):
            shutil.rmtree(stages)
        shutil.copytree(os.path.realpath(args.hints), stages)
        hints.append("in/stages")

    # Job
    boxes = os.path.join(inputs, "ref.v.boxes")
    has_boxes = os.path.isfile(boxes) and "module" in open(boxes).read()
    golden = ["in/ref.v", "in/ref.v.boxes"] if has_boxes else ["in/ref.v"]
    revised = ["in/net.v", "in/ref.v.boxes"] if has_boxes else ["in/net.v"]
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.constant))
    lines = [
        "input_paths:",
        f"  - {yaml_list(golden)}",
        f"  - {yaml_list(revised)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(liberty)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
    ]
    # With two clocks the pulse rule is off, so glitches and crossings go unchecked here.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: {yaml_list(hints)}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv: job {os.path.join(work, 'job.yaml')}")
    if args.prepare_only:
        return

    # Proof
    started = time.time()
    with open(os.path.join(work, "eqcheck.out"), "w") as output:
        process = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if "Verdict:" in line or "search is at work" not in line:
                print(line.rstrip()[:400], flush=True)
        code = process.wait()
    elapsed = time.time() - started

    report_path = os.path.join(work, "report.json")
    if not os.path.isfile(report_path):
        fail(f"eqcheck exited {code} after {elapsed:.0f} s and wrote no report")
    with open(report_path) as report_file:
        report = json.load(report_file)
    print(f"equiv: verdict {report.get('verdict')}, exit {code}, {elapsed:.0f} s")
    if report.get("why"):
        print(f"equiv: {report['why']}")
    counted = report.get("counted", {})
    if counted:
        stores = counted.get("stores", ["?", "?"])
        print(f"equiv: compared {counted.get('outputs_compared')} outputs and {counted.get('box_pins_compared')} "
              f"macro pins, over {stores[0]} RTL and {stores[1]} netlist register bits")
    for assumption in report.get("assumes", []):
        print(f"equiv: assumed {assumption}")
    for reason in report.get("reasons", []):
        print(f"equiv: {reason.get('code')}: {reason.get('detail')}")
    differences = report.get("comparison", {}).get("differences", [])
    for difference in differences:
        print(f"equiv: differs at {difference.get('golden')} (netlist {difference.get('candidate')}) "
              f"after {difference.get('frames')} cycles")
    diagnosis = report.get("diagnosis", {})
    for kind in ("failing", "suspects"):
        for item in diagnosis.get(kind, [])[:16]:
            print(f"equiv: {kind}: {item}")
    unmatched = diagnosis.get("unmatched", [])
    if unmatched and code != 0:
        names = ", ".join(f"{item.get('design')} {item.get('register')}" for item in unmatched[:8])
        print(f"equiv: {len(unmatched)} registers without a partner, such as {names}")
    if code != 0 or report.get("exit_code") != 0:
        print(f"equiv: FAIL: {args.netlist} is not proved equal to the RTL (eqcheck exit {code})")
        sys.exit(code if code else 1)
    print(f"equiv: PASS: {args.netlist} equals the RTL")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        fail(f"{type(error).__name__}: {error}")
