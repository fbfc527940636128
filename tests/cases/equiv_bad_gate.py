#!/usr/bin/env python3
"""Writes a bad input for the equivalence check: the netlist with one AND2 before a scheduler response flop made an OR2."""

import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z0-9_]+)(\s+)(\\\S+|[A-Za-z0-9_$.\[\]]+)(\s*\((.*?)\);)", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

instances = []
driver_of = {}
for match in INSTANCE.finditer(text):
    pins = dict(PIN.findall(match.group(6)))
    instances.append((match, pins))
    if "Y" in pins:
        driver_of[pins["Y"]] = match

# Response flops of the scheduler port sit one flop from the outputs, so the change is seen there.
flops = sorted((match.group(4), pins["D"]) for match, pins in instances
               if match.group(2).startswith(("DFFHQN", "SDFH")) and "D" in pins)
chosen = None
for preferred in (lambda name: "u_sched.sch_rsp_" in name, lambda name: True):
    for flop, data in flops:
        gate = driver_of.get(data)
        if preferred(flop) and gate is not None and gate.group(2).startswith("AND2x2_"):
            chosen = (flop, gate)
            break
    if chosen:
        break
if chosen is None:
    sys.exit("equiv_bad_gate: no AND2x2 drives a flop's data pin")

flop, gate = chosen
replacement = gate.group(2).replace("AND2x2_", "OR2x2_")
text = text[:gate.start(2)] + replacement + text[gate.end(2):]
with open(target, "w") as netlist:
    netlist.write(text)
print(f"equiv_bad_gate: {gate.group(4).strip()} is now {replacement}, before {flop.strip()}; wrote {target}")
