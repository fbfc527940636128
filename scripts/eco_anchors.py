#!/usr/bin/env python3
"""Carry the 1.1 ECO's anchors from one 1.0 netlist to another by function.

The ECO patch (eco/rank_limit.tcl) names pins of the routed 1.0 netlist: drivers of nets that the patch reads
('at INST/PIN', eco_load_moves), pins that it rewires (eco_rewires) and gates that it leaves dead (eco_dead). A new
1.0 layout gives those nets and cells new names. This script simulates both netlists with the same random words on
every port, register (by its RTL name) and macro output, in rounds of different bias, and finds for each anchor the
pin of the new netlist whose net carries the same value: a driver pin by its net, an input pin by its cell's output
and its own net, a dead gate by its output. An anchor whose value is too rare to tell nets apart (a register
decode, say) is matched among the nets of the same value by its sources and an SMT solver's proof that the two
cones are equal for every value of them. An anchor with no match, a cell function it cannot read or a solver
without an answer fails the run. The equivalence check of the ECO's result stays the proof of the whole.

With --write, the patch file is written again with every anchor renamed; nothing else in it changes.
"""
import argparse
import glob
import gzip
import random
import re
import sys
import zlib

from eco_netlist import Netlist, lefs_from, read_lef_directions

# Values are words of WIDTH bits, in rounds of ROUND bits whose sources are 1 with the round's bias, so that
# rare terms (wide decodes of a register address, say) take both values too
ROUND = 512
BIASES = [(1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]
WIDTH = ROUND * len(BIASES)
MASK = (1 << WIDTH) - 1
# An anchor whose value has fewer ones or zeros than this is too rare to tell apart by value
LEAST_TOGGLES = 64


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


def parse_smt(text, env):
    """A Liberty function as an SMT-LIB Bool term, with each pin's term from env."""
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
            return f"(not {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ScriptError(f"unbalanced function {text!r}")
            result = inner
        elif token in ("0", "1"):
            result = "true" if token == "1" else "false"
        elif re.match(r"[A-Za-z_]", token):
            result = env.get(token, "false")
        else:
            raise ScriptError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def term():
        result = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            result = f"(and {result} {primary()})"
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = f"(xor {result} {term()})"
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"(or {result} {xor_term()})"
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
        self.mask = MASK

    def variable(self, key):
        return self.random_word(key)

    def random_word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        word = 0
        for index, (count, join) in enumerate(BIASES):
            part = generator.getrandbits(ROUND)
            for _ in range(count - 1):
                other = generator.getrandbits(ROUND)
                part = part & other if join == "and" else part | other
            word |= part << (index * ROUND)
        return word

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
            return self.variable(f"macro:{name}/{pin}")
        if info["ff"]:
            first, second, next_state = info["ff"]
            state = self.variable(f"register:{register_name(name)}")
            environment = {variable: 0 for variable in re.findall(r"[A-Za-z_]\w*", next_state)}
            environment["D"] = state
            first_value = eval(f"lambda v, M: {parse_function(next_state)}")(environment, self.mask)
            values = {first: first_value, second: ~first_value & self.mask}
            return self.function_of(cell, pin)(values, self.mask) if info["outputs"].get(pin) else first_value
        if info["latch"]:
            return self.variable(f"latch:{name}/{pin}")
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
                    self.values[current] = self.mask
                elif current in ("1'b0", "1'h0"):
                    self.values[current] = 0
                else:
                    raise ScriptError(f"net {current} has no driver")
                stack.pop()
                continue
            name, pin = driver
            if name == "PORT":
                self.values[current] = self.variable(f"port:{pin}")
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
            self.values[current] = self.function_of(cell, pin)({p: self.values[n] for p, n in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]


class Support(Simulation):
    """The sources that a net's value rests on: ports, registers and macro outputs, by key."""

    def __init__(self, netlist, liberty, limit):
        super().__init__(netlist, liberty, "support")
        self.keys = set()
        self.limit = limit

    def variable(self, key):
        self.keys.add(key)
        if len(self.values) > self.limit:
            raise ScriptError("cone too large")
        return 0

    def of(self, net):
        self.values = {}
        self.keys = set()
        self.value(net)
        return frozenset(self.keys)


def smt_cone(netlist, liberty, net, prefix, lines):
    """Define-funs for the cone of net, sources as declared constants named by their key; the net's term."""
    defined = {}

    def source_term(key):
        name = "s_" + re.sub(r"[^A-Za-z0-9_]", "_", key) + "_" + format(zlib.crc32(key.encode()), "08x")
        if name not in declared:
            declared[name] = key
        return name

    stack = [net]
    while stack:
        current = stack[-1]
        if current in defined:
            stack.pop()
            continue
        driver = netlist.drivers.get(current)
        label = f"{prefix}{len(defined)}"
        if driver is None:
            if current in ("1'b1", "1'h1", "1'b0", "1'h0"):
                defined[current] = "true" if current.endswith("1") else "false"
                stack.pop()
                continue
            raise ScriptError(f"net {current} has no driver")
        name, pin = driver
        if name == "PORT":
            defined[current] = source_term(f"port:{pin}")
            stack.pop()
            continue
        cell = netlist.cells[name]
        info = liberty.get(cell)
        if info is None:
            raise ScriptError(f"no Liberty cell {cell}")
        if cell.startswith(("fakeram", "ICG")) or info["latch"]:
            defined[current] = source_term(f"macro:{name}/{pin}")
            stack.pop()
            continue
        if info["ff"]:
            first, second, next_state = info["ff"]
            state = source_term(f"register:{register_name(name)}")
            env = {"D": state}
            first_term = parse_smt(next_state, env)
            term = parse_smt(info["outputs"][pin], {first: first_term, second: f"(not {first_term})"}) \
                if info["outputs"].get(pin) else first_term
            lines.append(f"(define-fun {label} () Bool {term})")
            defined[current] = label
            stack.pop()
            continue
        inputs = {p: n for p, n in netlist.pins[name].items() if p not in info["outputs"]}
        missing = [n for n in inputs.values() if n not in defined]
        if missing:
            stack.extend(missing)
            continue
        text = info["outputs"].get(pin)
        if text is None:
            raise ScriptError(f"{cell}/{pin} has no function")
        lines.append(f"(define-fun {label} () Bool {parse_smt(text, {p: defined[n] for p, n in inputs.items()})})")
        defined[current] = label
        stack.pop()
    return defined[net]


declared = {}


def smt_equal(old, new, liberty, old_net, new_net, solver="z3"):
    """True if the two nets are equal for every value of their sources, by an SMT solver; an unknown fails."""
    import subprocess
    declared.clear()
    lines = []
    left = smt_cone(old, liberty, old_net, "a", lines)
    right = smt_cone(new, liberty, new_net, "b", lines)
    text = "".join(f"(declare-const {name} Bool)\n" for name in sorted(declared)) + "\n".join(lines) + \
        f"\n(assert (not (= {left} {right})))\n(check-sat)\n"
    result = subprocess.run([solver, "-in", "-smt2"], input=text, capture_output=True, text=True, timeout=120)
    answer = result.stdout.strip()
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    raise ScriptError(f"the solver gave no answer for {old_net} against {new_net}: {answer or result.stderr.strip()}")


def exact_match(old, new, liberty, old_net, candidates, limit=5000):
    """The candidates (driver pins of the new netlist) whose net rests on the same sources as old_net and equals
    it for every value of them, by an SMT solver."""
    support = Support(old, liberty, limit).of(old_net)
    finder = Support(new, liberty, limit)
    matches = []
    # Cells of the same function first (size and threshold aside); the rest only if none of those is equal
    kind = cell_kind(old.cells[old.drivers[old_net][0]]) if old.drivers[old_net][0] in old.cells else None
    first = [c for c in candidates if cell_kind(new.cells[c[0]]) == kind]
    rest = [c for c in candidates if cell_kind(new.cells[c[0]]) != kind]
    for group in (first, rest):
        for name, pin in group:
            net = new.pins[name][pin]
            try:
                if finder.of(net) != support:
                    continue
            except ScriptError:
                continue
            if smt_equal(old, new, liberty, old_net, net):
                matches.append((name, pin))
        if matches:
            break
    return matches, len(support)


def cell_kind(master):
    """A cell's function without its drive and threshold: OR2x2_ASAP7_75t_R gives OR2."""
    return re.sub(r"x(p\d+|\d+)\w*$", "", master.split("_ASAP7")[0])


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
            ones = bin(value).count("1")
            if min(ones, WIDTH - ones) < LEAST_TOGGLES:
                exact, width = exact_match(old, new, liberty, old.pins[name][pin], table.get(value, []))
                found = choose(name, old.cells[name], exact, new)
                if found is None:
                    failures.append(f"driver {spec}: its value is {ones} ones in {WIDTH}, and no net of the same "
                                    f"{width} sources is proved equal to it")
                    continue
                print(f"proved   {spec}: {len(exact)} nets of its {width} sources proved equal by the solver")
                renames[spec] = f"{found[0]}/{found[1]}"
                continue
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
            ones = bin(pin_value).count("1")
            if min(ones, WIDTH - ones) < LEAST_TOGGLES:
                failures.append(f"load {spec}: its value is {ones} ones in {WIDTH}, too rare to match by value")
                continue
            if old.cells[name].startswith(("SDF", "DFF")):
                if name in new.cells and new_sim.value(new.pins[name][pin]) == pin_value:
                    renames[spec] = spec
                else:
                    failures.append(f"load {spec}: register missing or its {pin} differs")
                continue
            out_value = output_value(old, old_sim, name)
            ones = bin(out_value).count("1")
            if min(ones, WIDTH - ones) < LEAST_TOGGLES:
                failures.append(f"load {spec}: its cell's output is {ones} ones in {WIDTH}, too rare to match by value")
                continue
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
            ones = bin(out_value).count("1")
            if min(ones, WIDTH - ones) < LEAST_TOGGLES:
                failures.append(f"dead {name}: its output is {ones} ones in {WIDTH}, too rare to match by value")
                continue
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
