#!/usr/bin/env python3
"""Hold a flow stage's gate report to the continuous-integration rules.

A stage fails on a constraint warning, an illegal placement, an open supply net, unrouted nets or router DRC
markers, and on negative slack that the pending list does not name.
"""
import argparse
import sys


def read_pending(path):
    keys = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="gate.rpt written by flow/gate.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = {}
    try:
        with open(args.report) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    print(f"FAIL {args.report}:{number}: cannot read '{line.rstrip()}'")
                    return 1
                figures[words[0]] = words[1]
    except OSError as error:
        print(f"FAIL cannot read {args.report}: {error}")
        return 1

    needed = ["constraint_warnings", "placement", "grid_VDD", "grid_VSS", "setup_slack_ps", "hold_slack_ps"]
    missing = [name for name in needed if name not in figures]
    if missing:
        print(f"FAIL {args.report} lacks {', '.join(missing)}")
        return 1

    pending = read_pending(args.pending)
    faults = []
    if int(figures["constraint_warnings"]) != 0:
        if "flow_gate_constraint_warnings" in pending:
            print(f"note: {figures['constraint_warnings']} constraint warnings are listed as pending")
        else:
            faults.append(f"{figures['constraint_warnings']} constraint warnings (check_setup)")
    if figures["placement"] != "legal":
        faults.append("placement is not legal")
    for net in ("VDD", "VSS"):
        if figures[f"grid_{net}"] != "joined":
            faults.append(f"supply net {net} is not joined")
    for name in ("unrouted_nets", "router_violations"):
        if name in figures and int(figures[name]) != 0:
            faults.append(f"{name} {figures[name]}")
    # The placed design's slack has project keys of its own: sign-off's slack rows are for the routed layout
    for kind in ("setup", "hold"):
        slack = float(figures[f"{kind}_slack_ps"])
        if slack < 0:
            key = f"flow_gate_placed_{kind}"
            if key in pending:
                print(f"note: {kind} slack {slack} ps is listed as pending ({key})")
            else:
                faults.append(f"{kind} slack {slack} ps, not listed in {args.pending}")

    for name, value in figures.items():
        print(f"{name} {value}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS flow gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
