#!/usr/bin/env python3
"""Summary of the stage timing record (flow/stage_record.tcl), in reStructuredText."""

import argparse
import re
import sys

from timing_record import COLUMNS, PIN_LINE, ReportError, paragraph, parse_path, short, simple_table

SESSIONS = {
    ("func", "slow"): ("setup", "hold"),
    ("func", "fast"): ("hold",),
    ("shift", "slow"): ("setup", "hold"),
    ("shift", "fast"): ("hold",),
}

# Port groups that must have a path
# In func the reset ports have a bounded delay and no hold check, and the scan ports are constant.
PORTS = ("in:ch", "out:ch", "in:sch", "out:sch", "in:ring", "out:ring")
RESETS = ("in:core_rst_n", "in:ring_rst_n")
SCAN = ("in:scan", "out:scan")
NEEDED_PORTS = {
    ("func", "setup"): PORTS + RESETS,
    ("func", "hold"): PORTS,
    ("shift", "setup"): PORTS + RESETS + SCAN,
    ("shift", "hold"): PORTS + RESETS + SCAN,
}

# Named paths of the functional mode, and one reciprocal for each lane
NAMED = {
    "align.loop": "alignment loop: CORDIC, phase, slope, sine and cosine, coefficients",
    "align.derotator": "alignment fit's derotator sum, coefficients to rot_i_sum and rot_q_sum",
    "cov.product": "covariance product registers",
    "chan_store.read": "channel-store read register",
    "ingest": "ch_valid to the ingest registers",
    "sched.inputs": "scheduler pin registers, inputs",
    "sched.outputs": "scheduler pin registers, outputs",
}
WORST_COUNT = 10

SESSION_LINE = re.compile(r"^## session (\w+) (\w+) ((?:setup|hold)(?: (?:setup|hold))*)$")
STAGE_LINE = re.compile(r"^## stage (\S+) (placement|global_route) tree ([01])$")
DESIGN_LINE = re.compile(r"^(?:worst slack|tns) (max|min) (-?\d+\.\d+)$")
SLVT_LINE = re.compile(r"^slvt (\d+) cells (\d+)$")
NUMBERS = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s")
REQUIRED_TEXT = re.compile(r"^(data (required|arrival) time|clock uncertainty|clock reconvergence pessimism|"
                           r"clock source latency|clock \S+ \((rise|fall) edge\)|"
                           r"clock network delay \((ideal|propagated)\)|library (setup|hold) time|"
                           r"output external delay|max_delay|min_delay|slack \((MET|VIOLATED)\))$")
LEADING_FIGURES = re.compile(r"^(-?\d+\.\d+\s+)*([v^]\s+)?")
IDEAL_EDGE = re.compile(r"^(\s*)-?\d+\.\d+(\s+-?\d+\.\d+\s+-?\d+\.\d+\s+clock \S+ \((?:rise|fall) edge\))$")


def parse_paths(body, section):
    """Paths of one section, or none where the timer found none."""
    starts = [i for i, line in enumerate(body) if line.startswith("Startpoint:")]
    if not starts:
        if [line.strip() for line in body if line.strip()] == ["No paths found."]:
            return []
        raise ReportError(f"section {section} holds neither a path nor 'No paths found.'")
    if any(line.strip() for line in body[:starts[0]]):
        raise ReportError(f"section {section}: text before its first path")
    paths = []
    for begin, finish in zip(starts, starts[1:] + [len(body)]):
        slack_index = next((i for i in range(begin, finish)
                            if body[i].strip().endswith(("slack (MET)", "slack (VIOLATED)"))), finish)
        if any(line.strip() for line in body[slack_index + 1:finish]):
            raise ReportError(f"section {section}: text after the slack of the path at line {begin + 1}")
        # With ideal clocks the clock edge line also gives a slew, which the path reader does not expect.
        lines = [IDEAL_EDGE.sub(r"\1\2", line) for line in body[begin:finish]]
        try:
            path = parse_path(lines)
            check_required(lines)
            path.update(delay_split(lines, path["start"]))
        except ReportError as error:
            raise ReportError(f"section {section}: {error}") from None
        paths.append(path)
    return paths


def check_required(lines):
    """Every line after the arrival is one that a required time is made of."""
    arrival_index = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    for line in lines[arrival_index + 1:]:
        text = line.strip()
        if not text or set(text) == {"-"} or PIN_LINE.match(line):
            continue
        if not REQUIRED_TEXT.match(LEADING_FIGURES.sub("", text)):
            raise ReportError(f"cannot read '{text}'")


def delay_split(lines, start):
    """Cell and wire delay of the data path: driver pins carry a cell's delay, load pins a net's."""
    header = next(i for i, line in enumerate(lines) if line.split() == COLUMNS)
    arrival_index = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    entries = []
    launch = None
    for line in lines[header + 2:arrival_index]:
        pin = PIN_LINE.match(line)
        if pin:
            numbers = pin.group("numbers").split()
            entries.append({"instance": pin.group("pin").rsplit("/", 1)[0], "driver": len(numbers) == 5,
                            "delay": float(numbers[-2]), "time": float(numbers[-1])})
        elif line.strip().endswith("input external delay"):
            launch = len(entries)
            entries.append({"instance": None, "driver": False, "delay": 0.0,
                            "time": float(NUMBERS.match(line).group(2))})
    if launch is None:
        launch = next((i for i, entry in enumerate(entries) if entry["instance"] == start), None)
        if launch is None:
            raise ReportError(f"path from {start}: no pin of the startpoint")
    stages = entries[launch + 1:]
    cells = sum(entry["delay"] for entry in stages if entry["driver"])
    wires = sum(entry["delay"] for entry in stages if not entry["driver"])
    arrival = float(lines[arrival_index].split()[0])
    # Each figure is rounded to 0.1 ps, so the sum may drift from the arrival by 0.05 ps a line.
    if abs(cells + wires - (arrival - entries[launch]["time"])) > 0.05 * len(stages) + 0.1:
        raise ReportError(f"path from {start}: cells {cells:.1f} and wires {wires:.1f} do not add up to the "
                          f"data path of {arrival - entries[launch]['time']:.1f}")
    return {"cells": cells, "wires": wires}


def read_report(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise ReportError("empty report")
    session = SESSION_LINE.match(lines[0])
    if not session:
        raise ReportError(f"cannot read the session line '{lines[0]}'")
    if lines[-1].strip() != "## end":
        raise ReportError("the report ends before '## end'")
    report = {"mode": session.group(1), "corner": session.group(2), "checks": tuple(session.group(3).split()),
              "stage": None, "design": {}, "ports": {}, "named": {}, "lanes": None, "worst": None, "slvt": None}

    sections = []
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("## "):
            sections.append((line, number, []))
        elif sections:
            sections[-1][2].append(line)
        elif line.strip():
            raise ReportError(f"line {number} stands outside any section")

    for header, number, body in sections:
        words = header[3:].split()
        kind = words[0]
        text = [line.strip() for line in body if line.strip()]
        where = f"line {number}"
        if kind == "stage":
            stage = STAGE_LINE.match(header)
            if not stage or text:
                raise ReportError(f"{where}: cannot read the stage line '{header}'")
            report["stage"] = stage.groups()
        elif kind == "design" and len(words) == 2 and words[1] in report["checks"]:
            figures = {}
            for line in text:
                match = DESIGN_LINE.match(line)
                expected = "max" if words[1] == "setup" else "min"
                if not match or match.group(1) != expected:
                    raise ReportError(f"{where}: cannot read '{line}' for {words[1]}")
                figures["tns" if line.startswith("tns") else "worst"] = float(match.group(2))
            if set(figures) != {"worst", "tns"}:
                raise ReportError(f"{where}: {words[1]} lacks its worst slack or TNS")
            report["design"][words[1]] = figures
        elif kind == "port" and len(words) == 3 and words[2] in report["checks"]:
            report["ports"][(words[1], words[2])] = parse_paths(body, " ".join(words))
        elif kind == "lanes":
            if len(words) < 2 or text or not all(word.isdigit() for word in words[1:]):
                raise ReportError(f"{where}: cannot read the lanes line '{header}'")
            report["lanes"] = [int(word) for word in words[1:]]
        elif kind == "path" and len(words) == 3 and words[2] == "setup":
            report["named"][words[1]] = parse_paths(body, " ".join(words))
        elif words == ["worst", "setup"]:
            report["worst"] = parse_paths(body, " ".join(words))
        elif kind == "slvt":
            match = SLVT_LINE.match(text[0]) if len(text) == 1 else None
            if not match:
                raise ReportError(f"{where}: cannot read the SLVT count")
            report["slvt"] = tuple(int(group) for group in match.groups())
        elif kind != "end":
            raise ReportError(f"{where}: unknown section '{header}'")
    return report


def check_report(report):
    """Every section that the session must hold, with a path where one is needed."""
    faults = []
    if report["stage"] is None:
        faults.append("no stage line")
    if report["slvt"] is None:
        faults.append("no SLVT count")
    for check in report["checks"]:
        if check not in report["design"]:
            faults.append(f"no worst slack of the design for {check}")
        for group in NEEDED_PORTS[(report["mode"], check)]:
            if (group, check) not in report["ports"]:
                faults.append(f"port group {group} ({check}) is missing")
            elif not report["ports"][(group, check)]:
                faults.append(f"port group {group} ({check}) has no path")
    if report["mode"] == "func" and "setup" in report["checks"]:
        if not report["lanes"]:
            faults.append("no lanes line")
        lanes = [f"lane{lane}.recip" for lane in report["lanes"] or []]
        for name in list(NAMED) + lanes:
            if name not in report["named"]:
                faults.append(f"named path {name} is missing")
            elif not report["named"][name]:
                faults.append(f"named path {name} has no path")
        if not report["worst"]:
            faults.append("no worst setup endpoints")
    return faults


def worst(paths):
    return min(paths, key=lambda path: path["slack"]) if paths else None


def slack(value):
    return f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="MODE_CORNER.rpt files of flow/stage_record.tcl")
    parser.add_argument("--output", required=True, help="summary in reStructuredText")
    args = parser.parse_args()

    faults = []
    reports = {}
    for path in args.reports:
        try:
            report = read_report(path)
        except (OSError, ReportError) as error:
            faults.append(f"{path}: {error}")
            continue
        session = (report["mode"], report["corner"])
        if session not in SESSIONS:
            faults.append(f"{path}: session {' '.join(session)} is not in the record's plan")
            continue
        if report["checks"] != SESSIONS[session]:
            faults.append(f"{path}: checks {' '.join(report['checks'])}, where the plan takes "
                          f"{' '.join(SESSIONS[session])}")
            continue
        if session in reports:
            faults.append(f"{path}: session {' '.join(session)} given twice")
            continue
        report["path"] = path
        reports[session] = report
        faults += [f"{path}: {fault}" for fault in check_report(report)]
    for session in SESSIONS:
        if session not in reports:
            faults.append(f"no report of mode {session[0]} at the {session[1]} corner")
    stages = {report["stage"] for report in reports.values() if report["stage"]}
    if len(stages) > 1:
        faults.append("the sessions time different databases: " + "; ".join(" ".join(stage) for stage in stages))
    counts = {report["slvt"] for report in reports.values() if report["slvt"]}
    if len(counts) > 1:
        faults.append("the sessions count different SLVT shares")
    if faults:
        for fault in faults:
            print(f"FAIL stage_record: {fault}")
        return 1

    database, parasitics, tree = stages.pop()
    func = reports[("func", "slow")]
    out = ["Stage timing record", "===================", ""]
    out += paragraph(
        f"Timing of ``{database}`` with wires estimated from the "
        f"{'global routes' if parasitics == 'global_route' else 'placement'} and "
        f"{'propagated clocks' if tree == '1' else 'ideal clocks'}, one mode at one corner in each timer session. "
        "Slack and delays are in ps. Depth counts the cells of the data path after the launching register or "
        "input port.")

    out += ["Worst slack", "-----------", ""]
    rows = []
    for (mode, corner), report in reports.items():
        for check in report["checks"]:
            figures = report["design"][check]
            rows.append([mode, corner, check, slack(figures["worst"]), f"{figures['tns']:.1f}"])
    out += simple_table(["mode", "corner", "check", "worst slack", "TNS"], rows)

    out += ["Port groups", "-----------", ""]
    out += paragraph(
        "Worst path from the inputs or to the outputs of each name prefix, the reset ports apart. The path shown "
        "is the worse of the two corners.")
    rows = []
    for mode in ("func", "shift"):
        groups = sorted({group for (group, _) in reports[(mode, "slow")]["ports"]})
        for group in groups:
            for check in ("setup", "hold"):
                corners = ("slow",) if check == "setup" else ("slow", "fast")
                found = {corner: worst(reports[(mode, corner)]["ports"].get((group, check), []))
                         for corner in corners}
                paths = [path for path in found.values() if path]
                if not paths:
                    continue
                path = worst(paths)
                figures = [slack(found[corner]["slack"]) if found.get(corner) else "" for corner in ("slow", "fast")]
                rows.append([mode, group, check, *figures, path["depth"], f"``{short(path['start'])}``",
                             f"``{short(path['end'])}``"])
    out += simple_table(["mode", "group", "check", "SS", "FF", "depth", "start", "end"], rows)
    untimed = []
    for mode in ("func", "shift"):
        timed = {}
        for corner in ("slow", "fast"):
            for (group, _), paths in reports[(mode, corner)]["ports"].items():
                timed[group] = timed.get(group, False) or bool(paths)
        untimed += [f"{group} ({mode})" for group, found in sorted(timed.items()) if not found]
    if untimed:
        out += paragraph(f"No path (constant in that mode): {', '.join(untimed)}.")

    out += ["Named paths", "-----------", ""]
    out += paragraph("Worst setup path of each unit, func at SS, with the cell and wire share of its data path.")
    rows = []
    lanes = [f"lane{lane}.recip" for lane in func["lanes"]]
    for name in list(NAMED) + lanes:
        path = worst(func["named"][name])
        rows.append([name, slack(path["slack"]), path["depth"], f"{path['cells']:.1f}", f"{path['wires']:.1f}",
                     f"``{short(path['start'])}``", f"``{short(path['end'])}``"])
    out += simple_table(["path", "setup", "depth", "cells", "wires", "start", "end"], rows)
    legend = [[name, meaning] for name, meaning in NAMED.items()]
    legend.append(["laneN.recip", "registers of lane N's reciprocal unit"])
    out += simple_table(["path", "endpoints"], legend)

    stages = [name for name in func["named"] if name not in NAMED and name not in lanes]
    if stages:
        out += ["Store stages", "------------", ""]
        out += paragraph("The channel-store read and the covariance broadcast stage by stage, func at SS: the worst "
                         "setup path from each stage's registers or macros to the next stage's.")
        rows = []
        for name in stages:
            path = worst(func["named"][name])
            if path is None:
                raise ReportError(f"store stage {name} has no path")
            rows.append([name, slack(path["slack"]), path["depth"], f"{path['cells']:.1f}", f"{path['wires']:.1f}",
                         f"``{short(path['start'])}``", f"``{short(path['end'])}``"])
        out += simple_table(["stage", "setup", "depth", "cells", "wires", "start", "end"], rows)

    out += ["Worst setup endpoints", "---------------------", ""]
    out += paragraph(
        f"The {WORST_COUNT} worst setup endpoints, func at SS. Cells count clock to output and the input driver "
        "of a port, wires the net delays into each pin.")
    endpoints = {}
    for path in func["worst"]:
        if path["end"] not in endpoints or path["slack"] < endpoints[path["end"]]["slack"]:
            endpoints[path["end"]] = path
    rows = []
    for path in sorted(endpoints.values(), key=lambda path: path["slack"])[:WORST_COUNT]:
        total = path["cells"] + path["wires"]
        share = 100.0 * path["wires"] / total if total else 0.0
        rows.append([slack(path["slack"]), path["depth"], f"{path['cells']:.1f}", f"{path['wires']:.1f}",
                     f"{share:.1f}%", f"``{short(path['start'])}``", f"``{short(path['end'])}``"])
    out += simple_table(["setup", "depth", "cells", "wires", "wire share", "start", "end"], rows)

    out += ["Threshold", "---------", ""]
    slvt, cells = counts.pop()
    out += paragraph(f"{slvt:,} SLVT of {cells:,} standard cells, {100.0 * slvt / cells:.1f}%, fillers, taps and "
                     "decaps apart. The specification allows at most 35%.")
    out += paragraph("Reports: " + ", ".join(f"``{report['path']}``" for report in reports.values()) + ".")

    with open(args.output, "w") as stream:
        stream.write("\n".join(out))
    print(f"stage_record: {args.output}: func setup at SS {slack(func['design']['setup']['worst'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
