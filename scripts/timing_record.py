#!/usr/bin/env python3
"""Summary tables of the timing record's path reports (flow/timing_record.tcl), in reStructuredText."""

import argparse
import re
import sys
import textwrap

# Sessions of the record: mode and corner, and the checks taken in each
SESSIONS = {
    ("func", "slow"): ("setup", "hold"),
    ("func", "fast"): ("hold",),
    ("shift", "slow"): ("setup", "hold"),
    ("shift", "fast"): ("hold",),
}

# Groups that must have a path
REGISTERS = ("reg:core_clk", "reg:ring_clk", "gate:enables", "sram:out", "sram:in")
CROSSINGS = ("reg:core_clk>ring_clk", "reg:ring_clk>core_clk")
PORTS = ("in:ch", "out:ch", "in:sch", "out:sch", "in:ring", "out:ring")
RESETS = ("in:core_rst_n", "in:ring_rst_n")
SCAN = ("in:scan", "out:scan")
RISKS = tuple("risk:" + name for name in (
    "chan_store.read", "chan_store.address", "align.loop", "align.derotator",
    "sched.pins_in", "sched.pins_out", "sched.response", "sched.request",
    "broadcast.register", "broadcast.spine", "broadcast.lanes", "broadcast.lane_loads"))
# In func the crossings and the reset ports have a bounded delay and no hold check, and the scan ports
# are constant.
NEEDED = {
    ("func", "setup"): REGISTERS + CROSSINGS + PORTS + RESETS + RISKS,
    ("func", "hold"): REGISTERS + PORTS + RISKS,
    ("shift", "setup"): REGISTERS + CROSSINGS + PORTS + RESETS + SCAN + RISKS,
    ("shift", "hold"): REGISTERS + CROSSINGS + PORTS + RESETS + SCAN + RISKS,
}

# What each group holds, for the legend of the summary
MEANING = {
    "reg:core_clk": "core_clk registers to core_clk registers, SRAMs apart",
    "reg:ring_clk": "ring_clk registers to ring_clk registers",
    "reg:core_clk>ring_clk": "core_clk registers to ring_clk registers, a bounded crossing in func",
    "reg:ring_clk>core_clk": "ring_clk registers to core_clk registers, a bounded crossing in func",
    "gate:enables": "registers to the enables of the clock gates",
    "sram:out": "SRAM read data to registers",
    "sram:in": "registers to the SRAM address, control and write data pins",
    "in:NAME, out:NAME": "ports whose name begins with NAME (ch, sch, ring, scan, test), or the reset port NAME",
    "risk:chan_store.read": "to the channel-store read register: macros and bank select through the bank mux",
    "risk:chan_store.address": "channel-store issue register to the bank address registers beside the macros",
    "risk:align.loop": "to the alignment loop registers: CORDIC, phase and slope, sine and cosine, coefficients",
    "risk:align.derotator": "derotator coefficients to the derotator products",
    "risk:sched.pins_in": "to the scheduler pin registers",
    "risk:sched.pins_out": "scheduler response and ready registers to their pins",
    "risk:sched.response": "sequencer response registers to the scheduler response register",
    "risk:sched.request": "scheduler request queue to the core",
    "risk:broadcast.register": "covariance-store macros to the broadcast register",
    "risk:broadcast.spine": "broadcast register to the spine register",
    "risk:broadcast.lanes": "spine register to the lane input registers",
    "risk:broadcast.lane_loads": "lane input registers to their loads in the lanes",
}

CHECK_OF_TYPE = {"max": "setup", "min": "hold"}
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
PIN_LINE = re.compile(r"^(?P<numbers>[-\d.\s]+?)\s+(?P<edge>[v^])\s+(?P<pin>\S+)\s+\((?P<cell>[^()]+)\)\s*$")
TEXT_LINE = re.compile(r"^\s*-?\d+\.\d+(\s+-?\d+\.\d+)?\s+(?:[v^]\s+)?(?P<text>[a-z].*?)\s*$")
CLOCK_EDGE = re.compile(r"^clock (?P<clock>\S+) \((?P<edge>rise|fall) edge\)$")
SLACK_LINE = re.compile(r"^\s*(?P<slack>-?\d+\.\d+)\s+slack \((?P<state>MET|VIOLATED)\)\s*$")
CLOCK_FIGURES = re.compile(r"^clock (?P<clock>\S+) registers (?P<registers>\d+) min (?P<low>-?[\d.]+) "
                           r"max (?P<high>-?[\d.]+) spread (?P<spread>-?[\d.]+)"
                           r"(?: srams (?P<srams>\d+) min (?P<sram_low>-?[\d.]+) max (?P<sram_high>-?[\d.]+))?$")
SKEW_LINE = re.compile(r"^\s*(?P<skew>-?\d+\.\d+) (?P<check>setup|hold) skew$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_(?=/|$)")


class ReportError(Exception):
    pass


def short(name):
    """Instance or pin name without the register type that synthesis appends."""
    return REGISTER_SUFFIX.sub("", name)


def named_object(lines, index, label):
    """Name and description of a start or end point, whose description may stand on the next line."""
    match = re.match(rf"^{label}: (\S+)(?:\s+\((.+)\))?\s*$", lines[index])
    if not match:
        raise ReportError(f"cannot read the {label.lower()} line '{lines[index]}'")
    name, description = match.groups()
    if description is None and index + 1 < len(lines):
        following = lines[index + 1].strip()
        if following.startswith("(") and following.endswith(")"):
            description = following[1:-1]
    if description is None:
        raise ReportError(f"{label.lower()} {name} has no description")
    return name, description


def description_clock(description):
    match = re.search(r"clocked by (\S+)", description)
    return match.group(1) if match else None


def parse_path(lines):
    """One path of report_checks -format full_clock_expanded -fields {fanout cap slew input_pins}."""
    start, start_kind = named_object(lines, 0, "Startpoint")
    end_index = next((i for i, line in enumerate(lines) if line.startswith("Endpoint:")), None)
    if end_index is None:
        raise ReportError(f"path from {start} has no endpoint")
    end, end_kind = named_object(lines, end_index, "Endpoint")
    path_group = path_type = None
    for line in lines:
        if line.startswith("Path Group: "):
            path_group = line[len("Path Group: "):].strip()
        elif line.startswith("Path Type: "):
            path_type = line[len("Path Type: "):].strip()
    if path_group is None or path_type not in CHECK_OF_TYPE:
        raise ReportError(f"path {start} to {end} has no path group or type")

    header = next((i for i, line in enumerate(lines) if line.split() == COLUMNS), None)
    if header is None or not lines[header + 1].startswith("---"):
        raise ReportError(f"path {start} to {end} lacks the columns {' '.join(COLUMNS)}")
    arrival_index = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival_index is None or arrival_index < header:
        raise ReportError(f"path {start} to {end} has no data arrival time")

    # Arrival: clock network, then the data path from the startpoint
    pins = []
    launch_edge = None
    external = None
    for line in lines[header + 2:arrival_index]:
        if not line.strip():
            continue
        pin = PIN_LINE.match(line)
        if pin:
            numbers = pin.group("numbers").split()
            if len(numbers) not in (3, 5) or not all(NUMBER.match(number) for number in numbers):
                raise ReportError(f"path {start} to {end}: cannot read '{line.strip()}'")
            pins.append({"pin": pin.group("pin"), "cell": pin.group("cell"), "driver": len(numbers) == 5,
                         "delay": float(numbers[-2])})
            continue
        text = TEXT_LINE.match(line)
        if not text:
            raise ReportError(f"path {start} to {end}: cannot read '{line.strip()}'")
        words = text.group("text")
        edge = CLOCK_EDGE.match(words)
        if edge and launch_edge is None and not pins:
            launch_edge = edge.group("edge")
        elif words == "input external delay":
            external = len(pins)
        elif words not in ("clock source latency", "time given to startpoint") \
                and not words.startswith("clock network delay"):
            raise ReportError(f"path {start} to {end}: unexpected line '{line.strip()}'")

    if "input port" in start_kind:
        if external is None:
            raise ReportError(f"path from input {start} has no input external delay")
        first = external
    else:
        first = next((i for i, entry in enumerate(pins) if entry["pin"].rsplit("/", 1)[0] == start), None)
        if first is None:
            raise ReportError(f"path {start} to {end}: no pin of the startpoint in the path")
        first += 1
    stages = pins[first:]
    if not stages:
        raise ReportError(f"path {start} to {end} has no data path")

    # Required: capture edge, or a bound, and the slack
    capture_edge = None
    bounded = False
    slack = None
    for line in lines[arrival_index + 1:]:
        text = TEXT_LINE.match(line)
        if text and capture_edge is None and not bounded:
            edge = CLOCK_EDGE.match(text.group("text"))
            if edge:
                capture_edge = edge.group("edge")
            elif text.group("text") in ("max_delay", "min_delay"):
                bounded = True
        match = SLACK_LINE.match(line)
        if match:
            slack = float(match.group("slack"))
            # A slack that rounds to zero can carry either state
            if slack != 0 and (slack < 0) != (match.group("state") == "VIOLATED"):
                raise ReportError(f"path {start} to {end}: slack {slack} read as {match.group('state')}")
            break
    if slack is None:
        raise ReportError(f"path {start} to {end} has no slack")
    if capture_edge is None and not bounded:
        raise ReportError(f"path {start} to {end} has neither a capture clock edge nor a bound")

    # A cell can give two stages (a full adder's carry into its sum), so depth counts instances
    depth = len({stage["pin"].rsplit("/", 1)[0] for stage in stages if stage["driver"] and stage["cell"] != "in"}
                - {start})
    largest = max(stages, key=lambda stage: stage["delay"])
    if largest["driver"]:
        kind = "input driver" if largest["cell"] == "in" else f"cell {largest['cell']}"
    else:
        kind = f"wire to ``{short(largest['pin'])}``"

    launch_clock = description_clock(start_kind) or "none"
    capture_clock = description_clock(end_kind) or "none"
    if bounded:
        clocks = f"{launch_clock} > {capture_clock}, bound"
    elif launch_edge is None:
        raise ReportError(f"path {start} to {end} has no launch clock edge")
    else:
        clocks = f"{launch_clock} {launch_edge} > {capture_clock} {capture_edge}"
    return {"start": start, "end": end, "check": CHECK_OF_TYPE[path_type],
            "clocks": clocks, "slack": slack, "depth": depth, "stage": f"{largest['delay']:.1f} {kind}"}


def parse_group(text_lines, group, check):
    starts = [i for i, line in enumerate(text_lines) if line.startswith("Startpoint:")]
    if not starts:
        if any(line.strip() == "No paths found." for line in text_lines):
            return []
        raise ReportError(f"group {group} ({check}) holds neither a path nor 'No paths found.'")
    paths = []
    for begin, finish in zip(starts, starts[1:] + [len(text_lines)]):
        try:
            path = parse_path(text_lines[begin:finish])
        except ReportError as error:
            raise ReportError(f"group {group} ({check}): {error}") from None
        if path["check"] != check:
            raise ReportError(f"group {group} ({check}) holds a {path['check']} path")
        paths.append(path)
    return paths


def read_report(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("## session "):
        raise ReportError("no session line at the top")
    words = lines[0].split()[2:]
    if len(words) < 3:
        raise ReportError(f"cannot read the session line '{lines[0]}'")
    report = {"mode": words[0], "corner": words[1], "checks": tuple(words[2:]), "groups": {}, "unread": set(),
              "clocks": {}, "skew": {}, "faults": []}
    if lines[-1].strip() != "## end":
        raise ReportError("the report ends before '## end'")

    sections = []
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("## "):
            sections.append((line[3:].split(), number, []))
        elif sections:
            sections[-1][2].append(line)
        elif line.strip():
            raise ReportError(f"line {number} stands outside any section")

    for words, number, body in sections:
        kind = words[0]
        if kind == "group":
            if len(words) != 3 or words[2] not in report["checks"]:
                raise ReportError(f"line {number}: cannot read the group header '{' '.join(words)}'")
            key = (words[1], words[2])
            if key in report["groups"] or key in report["unread"]:
                raise ReportError(f"line {number}: group {words[1]} ({words[2]}) stands twice")
            try:
                report["groups"][key] = parse_group(body, *key)
            except ReportError as error:
                report["unread"].add(key)
                report["faults"].append(f"line {number}: {error}")
        elif kind == "clocks":
            for line in body:
                if not line.strip():
                    continue
                match = CLOCK_FIGURES.match(line.strip())
                if not match:
                    raise ReportError(f"cannot read the clock line '{line.strip()}'")
                report["clocks"][match.group("clock")] = match.groupdict()
        elif kind == "clock_skew":
            clock = None
            for line in body:
                heading = re.match(r"^Clock (\S+)$", line.strip())
                if heading:
                    clock = heading.group(1)
                    continue
                match = SKEW_LINE.match(line)
                if match and clock:
                    report["skew"][(clock, match.group("check"))] = float(match.group("skew"))
        elif kind not in ("clock_latency", "end"):
            raise ReportError(f"line {number}: unknown section '{' '.join(words)}'")

    for clock in ("core_clk", "ring_clk"):
        if clock not in report["clocks"]:
            raise ReportError(f"no clock figures for {clock}")
        for check in ("setup", "hold"):
            if (clock, check) not in report["skew"]:
                raise ReportError(f"no {check} skew of report_clock_skew for {clock}")
    if report["clocks"]["core_clk"]["srams"] is None:
        raise ReportError("no SRAM clock arrivals for core_clk")
    return report


def paragraph(text):
    return [*textwrap.wrap(text, 110), ""]


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="MODE_CORNER.rpt files of flow/timing_record.tcl")
    parser.add_argument("--output", required=True, help="summary in reStructuredText")
    parser.add_argument("--layout", required=True, help="the routed database that the reports time")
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
        faults += [f"{path}: {fault}" for fault in report["faults"]]
        for check in report["checks"]:
            for group in NEEDED[(report["mode"], check)]:
                if (group, check) in report["unread"]:
                    continue
                if (group, check) not in report["groups"]:
                    faults.append(f"{path}: group {group} ({check}) is missing")
                elif not report["groups"][(group, check)]:
                    faults.append(f"{path}: group {group} ({check}) has no path")
    for session in SESSIONS:
        if session not in reports:
            faults.append(f"no report of mode {session[0]} at the {session[1]} corner")
    if faults:
        for fault in faults:
            print(f"FAIL timing_record: {fault}")
        return 1

    out = ["Timing record", "=============", ""]
    out += paragraph(
        f"Worst path of each group and of the risk paths of ``{args.layout}``, with its extracted parasitics, "
        "one mode at one corner in each timer session. Slack, delays and clock arrivals are in ps. Depth counts "
        "the cells of the data path after the launching register or input port. The largest stage is the largest "
        "single delay on the data path, a cell (clock-to-output included) or the wire into a pin. A group gives "
        "one path for each clock that captures its paths, and bounded paths (set_max_delay) show 'bound'.")
    out += ["Worst slack", "-----------", ""]
    rows = []
    violations = 0
    for session, report in reports.items():
        for check in report["checks"]:
            paths = [(group, path) for (group, kind), found in report["groups"].items() if kind == check
                     for path in found]
            group, worst = min(paths, key=lambda item: item[1]["slack"])
            violations += sum(1 for _, path in paths if path["slack"] < 0)
            rows.append([*session, check, f"{worst['slack']:.1f}", group])
    out += simple_table(["mode", "corner", "check", "slack", "group"], rows)

    out += ["Groups", "------", ""]
    out += simple_table(["group", "paths"], [[group, meaning] for group, meaning in MEANING.items()])

    out += ["Paths", "-----", ""]
    for session, report in reports.items():
        rows = []
        for check in report["checks"]:
            order = list(NEEDED[(report["mode"], check)])
            order += sorted(group for group, kind in report["groups"] if kind == check and group not in order)
            for group in order:
                for path in report["groups"].get((group, check), []):
                    slack = f"{path['slack']:.1f}" + (" violated" if path["slack"] < 0 else "")
                    rows.append([*session, check, group, path["clocks"], f"``{short(path['start'])}``",
                                 f"``{short(path['end'])}``", slack, path["depth"], path["stage"]])
        heading = f"{session[0]} mode, {session[1]} corner"
        out += [heading, "~" * len(heading), ""]
        out += simple_table(["mode", "corner", "check", "group", "clocks", "start", "end", "slack", "depth",
                             "largest stage"], rows)
        untimed = [f"{group} ({check})" for (group, check), found in report["groups"].items() if not found]
        if untimed:
            out += paragraph(f"No path in this session (constant, or without that check): {', '.join(untimed)}.")

    out += ["Clocks", "------", ""]
    out += paragraph(
        "Insertion delay is the mean of the early and late arrival of the rising edge at each register clock pin "
        "(SRAMs and clock gates apart), and spread is the difference of its largest and smallest value. That "
        "spread is the skew of the tree. report_clock_skew pairs the extremes of any two clock pins that a path "
        "joins, SRAMs and clock gates included, with the derates and uncertainty, and is given beside it.")
    rows = []
    for session, report in reports.items():
        for clock in ("core_clk", "ring_clk"):
            figures = report["clocks"][clock]
            srams = "none" if figures["srams"] is None else f"{figures['sram_low']} to {figures['sram_high']}"
            skews = [f"{report['skew'][(clock, check)]:.1f}" for check in ("setup", "hold")]
            rows.append([*session, clock, figures["registers"], figures["low"], figures["high"], figures["spread"],
                         *skews, srams])
    out += simple_table(["mode", "corner", "clock", "registers", "min", "max", "spread", "tool setup skew",
                         "tool hold skew", "SRAM clock pins"], rows)
    out += paragraph("Reports: " + ", ".join(f"``{report['path']}``" for report in reports.values()) + ".")

    with open(args.output, "w") as stream:
        stream.write("\n".join(out))
    count = sum(len(found) for report in reports.values() for found in report["groups"].values())
    print(f"timing_record: {args.output}: {count} paths, {violations} with negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
