#!/usr/bin/env python3
"""Carry the 1.1 ECO's anchors from one 1.0 netlist to another by function.

The ECO patch (eco/rank_limit.tcl) names pins of the routed 1.0 netlist: drivers of nets that the patch reads
('at INST/PIN', eco_load_moves), pins that it rewires (eco_rewires) and gates that it leaves dead (eco_dead). A new
1.0 layout gives those nets and cells new names. This script simulates both netlists with the same random values on
every port, register and macro output (registers by their RTL name), and finds for each anchor the pin of the new
netlist whose net carries the same value: a driver pin by its net, an input pin by its cell's output and its own
net, a dead gate by its output. An anchor with no match, or a cell function it cannot read, fails the run.

With --write, the patch file is written again with every anchor renamed; nothing else in it changes.
"""
import argparse
import glob
import gzip
import random
import re
import sys

from eco_netlist import Netlist, lefs_from, read_lef_directions

WIDTH = 256
MASK = (1 << WIDTH) - 1


class ScriptError(Exception):
    pass


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# Liberty functions --------------------------------------------------------------------------------------------------

def tokens(text):
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text):
        yield token


def parse_function(text):
    """A Liberty function as a Python expression over the dict v, with ~ & | ^ on WIDTH-bit integers."""
    items = list(tokens(text))
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        token = items[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ScriptError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        elif re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            raise ScriptError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result} & M)"
        return result

    def term():
        result = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor_term()})"
        return result

    result = expression()
    if position[0] != len(items):
        raise ScriptError(f"cannot read function {text!r}")
    return result


def read_liberty(directory):
    """cell -> {'outputs': {pin: expression}, 'ff': (a, b, next_state) or None, 'latch': bool}"""
    cells = {}
    paths = sorted(glob.glob(f"{directory}/*TT*.lib*")) + sorted(glob.glob(f"{directory}/fakeram*.lib"))
    if not paths:
        raise ScriptError(f"no Liberty files in {directory}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                character = text[index]
                depth += character == "{"
                depth -= character == "}"
                index += 1
            body = text[start:index]
            cell = {"outputs": {}, "ff": None, "latch": False}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                block = block[:block.find("timing") if "timing" in block else len(block)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?next_state\s*:\s*\"([^\"]*)\"", body)
            if ff:
                cell["ff"] = ff.groups()
            if re.search(r"\blatch\s*\(", body):
                cell["latch"] = True
            cells.setdefault(name, cell)
    return cells


# Simulation ---------------------------------------------------------------------------------------------------------

class Simulation:
    def __init__(self, netlist, liberty, seed):
        self.netlist = netlist
        self.liberty = liberty
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def random_word(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def function_of(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.liberty[cell]["outputs"][pin]
            if text is None:
                raise ScriptError(f"{cell}/{pin} has no function")
            self.compiled[key] = eval(f"lambda v, M: {parse_function(text)}")
        return self.compiled[key]

    def source(self, name, pin):
        """The value of a sequential or macro output, or None for combinational cells."""
        cell = self.netlist.cells[name]
        info = self.liberty.get(cell)
        if info is None:
            raise ScriptError(f"no Liberty cell {cell} (instance {name})")
        if cell.startswith("fakeram") or cell.startswith("ICG"):
            return self.random_word(f"macro:{name}/{pin}")
        if info["ff"]:
            first, second, next_state = info["ff"]
            state = self.random_word(f"register:{register_name(name)}")
            environment = {variable: 0 for variable in re.findall(r"[A-Za-z_]\w*", next_state)}
            environment["D"] = state
            first_value = eval(f"lambda v, M: {parse_function(next_state)}")(environment, MASK)
            values = {first: first_value, second: ~first_value & MASK}
            return self.function_of(cell, pin)(values, MASK) if info["outputs"].get(pin) else first_value
        if info["latch"]:
            return self.random_word(f"latch:{name}/{pin}")
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                if current in ("1'b1", "1'h1"):
                    self.values[current] = MASK
                elif current in ("1'b0", "1'h0"):
                    self.values[current] = 0
                else:
                    raise ScriptError(f"net {current} has no driver")
                stack.pop()
                continue
            name, pin = driver
            if name == "PORT":
                self.values[current] = self.random_word(f"port:{pin}")
                stack.pop()
                continue
            fixed = self.source(name, pin)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            cell = self.netlist.cells[name]
            inputs = {p: n for p, n in self.netlist.pins[name].items() if p not in self.liberty[cell]["outputs"]}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise ScriptError(f"combinational loop near {name}")
                stack.extend(missing)
                continue
            self.values[current] = self.function_of(cell, pin)({p: self.values[n] for p, n in inputs.items()}, MASK)
            stack.pop()
        return self.values[net]


# Anchors ------------------------------------------------------------------------------------------------------------

def split(spec):
    index = spec.rindex("/")
    return spec[:index], spec[index + 1:]


def read_anchors(patch):
    text = open(patch).read()
    drivers = set(re.findall(r"\{at (\S+?)\}", text))
    sections = {}
    for name in ("eco_load_moves", "eco_rewires", "eco_dead"):
        match = re.search(r"set %s \{(.*?)\n\}" % name, text, re.S)
        if not match:
            raise ScriptError(f"{patch}: no {name}")
        sections[name] = match.group(1).split()
    drivers |= set(sections["eco_load_moves"][0::2])
    loads = set(sections["eco_rewires"][0::2])
    dead = set(sections["eco_dead"])
    return text, sorted(drivers), sorted(loads), sorted(dead)


def driver_signatures(netlist, simulation):
    table = {}
    for net, (name, pin) in netlist.drivers.items():
        if name == "PORT":
            continue
        try:
            table.setdefault(simulation.value(net), []).append((name, pin))
        except ScriptError:
            continue
    return table


def choose(old_name, old_cell, candidates, new):
    if not candidates:
        return None
    for name, pin in candidates:
        if name == old_name:
            return name, pin
    same = [c for c in candidates if new.cells[c[0]] == old_cell]
    return sorted(same or candidates)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the platform copy, with lef/ and lib/NLDM/")
    parser.add_argument("--patch", required=True, help="the ECO patch, eco/rank_limit.tcl")
    parser.add_argument("--write", help="write the patch with its anchors renamed to this file")
    parser.add_argument("--seed", default="eco_anchors")
    parser.add_argument("old", help="the 1.0 netlist that the patch names")
    parser.add_argument("new", help="the 1.0 netlist to carry it to")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(lefs_from(args.platform))
        liberty = read_liberty(f"{args.platform}/lib/NLDM")
        old = Netlist(args.old, directions)
        new = Netlist(args.new, directions)
        old_sim = Simulation(old, liberty, args.seed)
        new_sim = Simulation(new, liberty, args.seed)
        text, drivers, loads, dead = read_anchors(args.patch)
        table = driver_signatures(new, new_sim)
        renames = {}
        failures = []

        for spec in drivers:
            name, pin = split(spec)
            if name not in old.cells or pin not in old.pins[name]:
                raise ScriptError(f"{spec} is not in the old netlist")
            value = old_sim.value(old.pins[name][pin])
            found = choose(name, old.cells[name], table.get(value, []), new)
            if found is None:
                complement = table.get(~value & MASK, [])
                failures.append(f"driver {spec}: no net of the same value"
                                + (f" (complement at {complement[0][0]}/{complement[0][1]})" if complement else ""))
                continue
            renames[spec] = f"{found[0]}/{found[1]}"

        def output_value(netlist, simulation, name):
            outputs = [p for p in netlist.pins[name] if p in liberty[netlist.cells[name]]["outputs"]]
            if len(outputs) != 1:
                raise ScriptError(f"{name} has {len(outputs)} outputs")
            return simulation.value(netlist.pins[name][outputs[0]])

        for spec in loads:
            name, pin = split(spec)
            if name not in old.cells:
                raise ScriptError(f"{spec} is not in the old netlist")
            pin_value = old_sim.value(old.pins[name][pin])
            if old.cells[name].startswith(("SDF", "DFF")):
                if name in new.cells and new_sim.value(new.pins[name][pin]) == pin_value:
                    renames[spec] = spec
                else:
                    failures.append(f"load {spec}: register missing or its {pin} differs")
                continue
            out_value = output_value(old, old_sim, name)
            matches = []
            for candidate, candidate_pin in table.get(out_value, []):
                for input_pin, net in new.pins[candidate].items():
                    if input_pin in liberty[new.cells[candidate]]["outputs"]:
                        continue
                    if new_sim.value(net) == pin_value:
                        matches.append((candidate, input_pin))
            found = choose(name, old.cells[name], matches, new)
            if found is None:
                failures.append(f"load {spec}: no cell with the same output and input value")
                continue
            renames[spec] = f"{found[0]}/{found[1]}"

        for name in dead:
            if name not in old.cells:
                raise ScriptError(f"{name} is not in the old netlist")
            out_value = output_value(old, old_sim, name)
            found = choose(name, old.cells[name], table.get(out_value, []), new)
            if found is None:
                failures.append(f"dead {name}: no cell with the same output")
                continue
            renames[name] = found[0]
    except (ScriptError, OSError, KeyError, ValueError) as error:
        print(f"FAIL eco_anchors: {error}")
        return 1

    for old_spec in sorted(renames):
        marker = "same" if renames[old_spec] == old_spec else "renamed"
        print(f"{marker:8s} {old_spec:45s} -> {renames[old_spec]}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL eco_anchors: {len(failures)} of {len(renames) + len(failures)} anchors have no match")
        return 1
    print(f"PASS eco_anchors: {len(renames)} anchors matched by value")

    if args.write:
        def rename(match):
            word = match.group(0)
            return renames.get(word, word)
        written = re.sub(r"(?<![\w\[\].$/])[\w\[\].$]+/\w+|(?<![\w/])_\d+_(?![\w/])",
                         lambda m: renames.get(m.group(0), m.group(0)), text)
        with open(args.write, "w") as stream:
            stream.write(written)
        print(f"wrote {args.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
