#!/usr/bin/env python3
"""Hold a gate report of the placed, routed or final layout to the continuous-integration rules.

A layout fails on a constraint warning, an illegal placement, an open supply net, and on negative slack that
the pending list does not name. A routed or final layout also fails on any marker in its database, any
violation in the router's rule check, and any signal net whose wires do not join all its terminals.
"""
import argparse
import math
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")


def integer(text):
    value = int(text)
    if value < 0:
        raise ValueError(text)
    return value


def slack(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def state(*words):
    def read(text):
        if text not in words:
            raise ValueError(text)
        return text
    return read


def name(text):
    return text


# Sections of each kind of report, each a list of keys and how to read their values
PLACED_SECTIONS = {
    "constraints": {"constraint_warnings": integer},
    "placement": {"placement": state("legal", "illegal")},
    "supplies": {"grid_VDD": state("joined", "open"), "grid_VSS": state("joined", "open")},
    "slack": {"setup_slack_ps": slack, "hold_slack_ps": slack},
}

LAYOUT_SECTIONS = {
    "stage": {"stage": state("routed", "final")},
    "markers": {"markers": integer, "router_violations": integer},
    "placement": {"placement": state("legal", "illegal")},
    "supplies": {"grid_VDD": state("joined", "open"), "grid_VSS": state("joined", "open")},
    "nets": {"signal_nets": integer, "unrouted_nets": integer, "open_nets": integer},
}
for corner in CORNERS:
    keys = {}
    for mode in MODES:
        keys[f"constraint_warnings_{mode}_{corner}"] = integer
        for check in CHECKS:
            keys[f"{check}_slack_ps_{mode}_{corner}"] = slack
            keys[f"{check}_failing_endpoints_{mode}_{corner}"] = integer
            keys[f"{check}_worst_endpoint_{mode}_{corner}"] = name
    LAYOUT_SECTIONS[f"timing at {corner}"] = keys


class ReportError(Exception):
    pass


def read_pending(path):
    keys = set()
    try:
        with open(path) as stream:
            for line in stream:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except OSError as error:
        raise ReportError(f"cannot read the pending list {path}: {error}")
    return keys


def read_report(path, sections):
    readers = {key: read for keys in sections.values() for key, read in keys.items()}
    figures = {}
    try:
        stream = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if len(words) != 2 or words[0] not in readers:
                raise ReportError(f"{where}: cannot read '{line.rstrip()}'")
            key, text = words
            if key in figures:
                raise ReportError(f"{where}: {key} given twice")
            try:
                figures[key] = readers[key](text)
            except ValueError:
                raise ReportError(f"{where}: cannot read the value of {key}, '{text}'")
    for section, keys in sections.items():
        missing = [key for key in keys if key not in figures]
        if len(missing) == len(keys):
            raise ReportError(f"{path} lacks section {section}")
        if missing:
            raise ReportError(f"{path} lacks {', '.join(missing)} in section {section}")
    return figures


def common_faults(figures, pending, constraint_keys):
    faults = []
    notes = []
    warnings = sum(figures[key] for key in constraint_keys)
    if warnings:
        if "flow_gate_constraint_warnings" in pending:
            notes.append(f"{warnings} constraint warnings are listed as pending")
        else:
            faults.append(f"{warnings} constraint warnings (check_setup)")
    if figures["placement"] != "legal":
        faults.append("placement is not legal")
    for net in ("VDD", "VSS"):
        if figures[f"grid_{net}"] != "joined":
            faults.append(f"supply net {net} is not joined")
    return faults, notes


def placed_faults(figures, pending):
    faults, notes = common_faults(figures, pending, ["constraint_warnings"])
    # The placed design's slack has project keys of its own: sign-off's slack rows are for the routed layout
    for check in CHECKS:
        value = figures[f"{check}_slack_ps"]
        if value < 0:
            key = f"flow_gate_placed_{check}"
            if key in pending:
                notes.append(f"{check} slack {value} ps is listed as pending ({key})")
            else:
                faults.append(f"{check} slack {value} ps, not listed as pending")
    return faults, notes


def layout_faults(figures, pending, stage):
    if figures["stage"] != stage:
        raise ReportError(f"the report is of the {figures['stage']} layout, not the {stage} one")
    constraint_keys = [f"constraint_warnings_{mode}_{corner}" for mode in MODES for corner in CORNERS]
    faults, notes = common_faults(figures, pending, constraint_keys)
    for key in ("markers", "router_violations", "unrouted_nets", "open_nets"):
        if figures[key]:
            faults.append(f"{key} {figures[key]}")
    if figures["signal_nets"] == 0:
        faults.append("no signal net was checked")
    # A row may excuse one check at every mode and corner, or at one of them
    for check in CHECKS:
        for mode in MODES:
            for corner in CORNERS:
                value = figures[f"{check}_slack_ps_{mode}_{corner}"]
                if value >= 0:
                    continue
                where = (f"{check} slack {value} ps in {mode} mode at {corner}, "
                         f"{figures[f'{check}_failing_endpoints_{mode}_{corner}']} endpoints, worst "
                         f"{figures[f'{check}_worst_endpoint_{mode}_{corner}']}")
                keys = [f"flow_gate_{stage}_{check}", f"flow_gate_{stage}_{check}_{mode}_{corner}"]
                listed = [key for key in keys if key in pending]
                if listed:
                    notes.append(f"{where} is listed as pending ({listed[0]})")
                else:
                    faults.append(f"{where}, not listed as pending")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="gate report of the stage")
    parser.add_argument("--stage", required=True, choices=("placed", "routed", "final"))
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        if args.stage == "placed":
            figures = read_report(args.report, PLACED_SECTIONS)
            faults, notes = placed_faults(figures, pending)
        else:
            figures = read_report(args.report, LAYOUT_SECTIONS)
            faults, notes = layout_faults(figures, pending, args.stage)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    for key, value in figures.items():
        print(f"{key} {value}")
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS flow gate of the {args.stage} layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
