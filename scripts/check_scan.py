#!/usr/bin/env python3
"""Scan chain check: count and balance from the chain report, and each chain traced in a DEF or netlist."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


def plain(name):
    """Instance names without the escapes that DEF and Verilog put in."""
    return name.replace("\\", "")


def read_report(path):
    report = {"chains": {}, "lockups": [], "excluded": set(), "unscanned": set(), "first_stages": {},
              "count": None, "scan_flops": None, "tree": None}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the chain report: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        try:
            if key == "chains":
                report["count"] = int(fields[1])
            elif key == "scan_flops":
                report["scan_flops"] = int(fields[1])
            elif key == "clocks":
                report["clocks"] = fields[1:]
            elif key == "excluded":
                report["excluded"].add(plain(fields[1]))
            elif key == "unscanned":
                report["unscanned"].add(plain(fields[1]))
            elif key == "synchronizer":
                report["first_stages"][plain(fields[1])] = plain(fields[2])
            elif key == "chain":
                values = dict(zip(fields[2::2], fields[3::2]))
                index = int(fields[1])
                if index in report["chains"]:
                    raise CheckError(f"{path}:{number}: chain {index} is listed twice")
                report["chains"][index] = {
                    "length": int(values["length"]),
                    "inverting": {"yes": True, "no": False}[values["inverting"]],
                    "first": plain(values["first"]),
                    "last": plain(values["last"]),
                    "clocks": values["clocks"].split(","),
                }
            elif key == "lockup":
                report["lockups"].append({"chain": int(fields[1]), "name": plain(fields[2]),
                                          "from": fields[3], "to": fields[4]})
            elif key == "enable_tree":
                values = dict(zip(fields[1::2], fields[2::2]))
                report["tree"] = {name: int(value) for name, value in values.items()}
            else:
                raise CheckError(f"{path}:{number}: unknown line '{line}'")
        except (IndexError, KeyError, ValueError):
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
    for key in ("count", "scan_flops", "tree"):
        if report[key] is None:
            raise CheckError(f"{path}: no '{key}' line")
    return report


def check_report(report, expected_count):
    errors = []
    chains = report["chains"]
    if report["count"] != expected_count or len(chains) != expected_count:
        errors.append(f"{len(chains)} chains listed and {report['count']} declared, the specification asks for {expected_count}")
    if sorted(chains) != list(range(len(chains))):
        errors.append(f"chain numbers are not 0 to {len(chains) - 1}")
    lengths = [chain["length"] for chain in chains.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than one")
    if sum(lengths) != report["scan_flops"]:
        errors.append(f"chains hold {sum(lengths)} flops, the report counts {report['scan_flops']}")
    for index, chain in chains.items():
        if chain["inverting"] != (chain["length"] % 2 == 1):
            errors.append(f"chain {index}: inversion does not follow its length of {chain['length']}")
        if chain["last"] in report["first_stages"] or chain["last"] in report["excluded"]:
            errors.append(f"chain {index} ends on the synchronizer first stage {chain['last']}")
        lockups = [lockup for lockup in report["lockups"] if lockup["chain"] == index]
        if len(lockups) != len(chain["clocks"]) - 1:
            errors.append(f"chain {index} runs on {len(chain['clocks'])} clocks with {len(lockups)} lockup latches")
    return errors, lengths


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    masters[plain(statement[1])] = statement[2]
                else:
                    pins = []
                    position = 2
                    while position + 3 < len(statement) and statement[position] == "(":
                        pins.append((plain(statement[position + 1]), statement[position + 2]))
                        position += 4
                    nets[statement[1]] = pins
            statement = []
    if not masters or not nets:
        raise CheckError(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


def verilog_tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[[^\]]*\]|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[().,;=]", text)


def read_verilog(path):
    try:
        with open(path) as stream:
            tokens = verilog_tokens(stream.read())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    masters = {}
    nets = {}
    ports = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout"):
            end = tokens.index(";", position)
            names = [word for word in tokens[position + 1:end] if word != "," and not word.startswith("[")]
            width = tokens[position + 1] if tokens[position + 1].startswith("[") else None
            for name in names:
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    ports.append(name)
            position = end + 1
        elif token == "assign":
            end = tokens.index(";", position)
            left, right = tokens[position + 1], tokens[position + 3]
            nets.setdefault(right.rstrip(), []).append(("PIN", plain(left)))
            position = end + 1
        elif token in ("module", "wire", "endmodule", "reg", "supply0", "supply1"):
            position = tokens.index(";", position) + 1 if token != "endmodule" else position + 1
        elif position + 2 < len(tokens) and tokens[position + 2] == "(":
            master, instance = token, plain(tokens[position + 1])
            masters[instance] = master
            end = tokens.index(";", position)
            body = tokens[position + 3:end - 1]
            pin_index = 0
            while pin_index < len(body):
                if body[pin_index] == "." and pin_index + 3 < len(body) and body[pin_index + 2] == "(":
                    pin, net = body[pin_index + 1], body[pin_index + 3]
                    if net != ")":
                        nets.setdefault(net.rstrip(), []).append((instance, pin))
                    pin_index += 4
                else:
                    pin_index += 1
            position = end + 1
        else:
            position += 1
    for port in ports:
        nets.setdefault(port, []).append(("PIN", port))
    if not masters:
        raise CheckError(f"{path}: no cell instances")
    return masters, nets


class Design:
    def __init__(self, masters, nets):
        self.masters = masters
        self.nets = nets
        self.net_of = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.net_of[("PIN", pin)] = net
                else:
                    self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.masters.get(instance, "")

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, []) if instance == "PIN" or pin not in OUTPUT_PINS]

    def chain_sinks(self, net, inverted=False, seen=None):
        """Scan inputs, lockup latches and scan_out gates that a net reaches through repeaters."""
        seen = seen if seen is not None else set()
        found = []
        for instance, pin in self.loads(net):
            master = self.master(instance)
            if instance == "PIN":
                continue
            if REPEATER.match(master) and pin == "A":
                output = self.net_of.get((instance, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    found += self.chain_sinks(output, inverted ^ bool(INVERTER.match(master)), seen)
            elif (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D") \
                    or (instance.startswith("scan_output_gate_") and pin == "A"):
                found.append((instance, pin, inverted))
        return found

    def reaches_port(self, net, port, inverted=False, seen=None):
        """The inversion on the way from a net to an output port through repeaters, or None."""
        seen = seen if seen is not None else set()
        for instance, pin in self.loads(net):
            if instance == "PIN" and pin == port:
                return inverted
            master = self.master(instance)
            if instance != "PIN" and REPEATER.match(master) and pin == "A":
                output = self.net_of.get((instance, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    result = self.reaches_port(output, port, inverted ^ bool(INVERTER.match(master)), seen)
                    if result is not None:
                        return result
        return None

    def enable_nets(self):
        """Nets of the scan_en tree, with the inversion of each from the port."""
        start = self.net_of.get(("PIN", "scan_en"))
        if start is None:
            raise CheckError("the layout has no scan_en port")
        tree = {start: False}
        pending = [start]
        while pending:
            net = pending.pop()
            for instance, pin in self.loads(net):
                master = self.master(instance)
                if instance != "PIN" and REPEATER.match(master) and pin == "A":
                    output = self.net_of.get((instance, "Y"))
                    if output and output not in tree:
                        tree[output] = tree[net] ^ bool(INVERTER.match(master))
                        pending.append(output)
        return tree


def trace_chains(design, report, fanout_limit):
    errors = []
    tree = design.enable_nets()
    for net in tree:
        if len(design.loads(net)) > fanout_limit:
            errors.append(f"scan_en net {net} drives {len(design.loads(net))} pins, over {fanout_limit}")
    scan_flops = {instance for instance, master in design.masters.items() if master.startswith("SDFH")}
    chained = set()
    for index, listed in sorted(report["chains"].items()):
        net = design.net_of.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            errors.append(f"chain {index}: scan_in[{index}] has no net")
            continue
        order = []
        lockups = 0
        inverted = False
        while True:
            sinks = design.chain_sinks(net)
            if len(sinks) != 1:
                errors.append(f"chain {index}: after {len(order)} flops the chain reaches {len(sinks)} scan inputs: "
                              + ", ".join(f"{instance}/{pin}" for instance, pin, _ in sinks[:4]))
                break
            instance, pin, flip = sinks[0]
            inverted ^= flip
            master = design.master(instance)
            if master.startswith("SDFH"):
                if instance in chained:
                    errors.append(f"chain {index}: {instance} is in a chain already")
                    break
                if tree.get(design.net_of.get((instance, "SE"))) is not False:
                    errors.append(f"chain {index}: SE of {instance} is not on the scan_en tree")
                chained.add(instance)
                order.append(instance)
                inverted = not inverted
                net = design.net_of.get((instance, "QN"))
            elif master.startswith("DLL"):
                lockups += 1
                net = design.net_of.get((instance, "Q"))
            else:
                if tree.get(design.net_of.get((instance, "B"))) is not False:
                    errors.append(f"chain {index}: the scan_out gate {instance} is not enabled by scan_en")
                output = design.net_of.get((instance, "Y"))
                port_inversion = design.reaches_port(output, f"scan_out[{index}]") if output else None
                if port_inversion is None:
                    errors.append(f"chain {index}: the gate {instance} does not reach scan_out[{index}]")
                    break
                inverted ^= port_inversion
                break
            if net is None:
                errors.append(f"chain {index}: {instance} has no output net")
                break
        else:
            continue
        if not order:
            continue
        if len(order) != listed["length"] or inverted != listed["inverting"]:
            errors.append(f"chain {index}: {len(order)} flops, {'inverting' if inverted else 'not inverting'} in the layout,"
                          f" against {listed['length']}, {'inverting' if listed['inverting'] else 'not inverting'} in the report")
        if order[0] != listed["first"] or order[-1] != listed["last"]:
            errors.append(f"chain {index}: runs from {order[0]} to {order[-1]}, the report says {listed['first']} to {listed['last']}")
        for position, instance in enumerate(order):
            second = report["first_stages"].get(instance)
            if second is not None and (position + 1 == len(order) or order[position + 1] != second):
                errors.append(f"chain {index}: the synchronizer first stage {instance} is not followed by {second}")
        expected_lockups = len([lockup for lockup in report["lockups"] if lockup["chain"] == index])
        if lockups != expected_lockups:
            errors.append(f"chain {index}: {lockups} lockup latches in the layout, {expected_lockups} in the report")
    missing = scan_flops - chained - report["excluded"]
    if missing:
        errors.append(f"{len(missing)} scan flops are in no chain, such as {', '.join(sorted(missing)[:3])}")
    for instance in report["excluded"]:
        for pin in ("SI", "SE"):
            net = design.net_of.get((instance, pin))
            drivers = [load for load in design.nets.get(net, []) if load[1] in OUTPUT_PINS]
            if not drivers or not design.master(drivers[0][0]).startswith("TIELO"):
                errors.append(f"{instance}/{pin} is not tied low")
    return errors, len(chained)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="scan_chains.txt written by the stitch")
    parser.add_argument("layout", nargs="?", help="DEF or Verilog netlist to trace the chains in")
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--max-fanout", type=int, default=32, help="largest fanout of a scan_en tree net")
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.report)
        errors, lengths = check_report(report, arguments.chains)
        traced = None
        if arguments.layout:
            if arguments.layout.endswith(".def"):
                design = Design(*read_def(arguments.layout))
            else:
                design = Design(*read_verilog(arguments.layout))
            trace_errors, traced = trace_chains(design, report, arguments.max_fanout)
            errors += trace_errors
    except CheckError as error:
        print(f"check_scan: FAIL: {error}")
        return 1

    for error in errors:
        print(f"check_scan: {error}")
    summary = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, " \
              f"{len(report['lockups'])} lockup latches"
    if traced is not None:
        summary += f", {traced} flops traced in {arguments.layout}"
    print(f"check_scan: {'FAIL' if errors else 'PASS'}: {summary}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
