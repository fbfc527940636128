#!/usr/bin/env python3
"""Flat gate-level netlist reader for the ECO: cells, pins, nets, drivers and loads, with pin directions from LEF."""
import gzip
import re
import sys


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self.directions = directions
        self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        body = text[text.index(";") + 1:]
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = unescape(name.strip())
                if width:
                    high, low = (int(x) for x in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
        for cell, name, pins in instance.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = unescape(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in connection.findall(pins):
                if not net:
                    continue
                net = unescape(net.strip())
                self.pins[name][pin] = net
                direction = self.directions.get(cell, {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = ("PORT", port)
            else:
                self.loads.setdefault(port, []).append(("PORT", port))
        for line in re.findall(r"^\s*assign\s+(.+?);", body, re.M):
            left, right = (unescape(x.strip()) for x in line.split("="))
            self.loads.setdefault(right, []).append(("ASSIGN", left))

    def output_pins(self, name):
        cell = self.cells[name]
        return [p for p, n in self.pins[name].items() if self.directions.get(cell, {}).get(p) == "OUTPUT"]

    def input_pins(self, name):
        cell = self.cells[name]
        return [p for p, n in self.pins[name].items() if self.directions.get(cell, {}).get(p) != "OUTPUT"]

    def is_register(self, name):
        cell = self.cells.get(name, "")
        return cell.startswith(("DFF", "SDF", "DHL", "DLL", "fakeram", "ICG"))

    def fanin_cone(self, net, stop_at_registers=True, limit=100000):
        """Cells of the combinational cone that drives net, and the register/port nets that bound it."""
        cone = []
        support = set()
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                support.add(("CONST", current))
                continue
            name, pin = driver
            if name == "PORT" or (stop_at_registers and self.is_register(name)):
                support.add((name, pin))
                continue
            cone.append(name)
            for input_pin in self.input_pins(name):
                stack.append(self.pins[name][input_pin])
        return cone, support

    def fanout_cells(self, net):
        return self.loads.get(net, [])


def lefs_from(platform):
    import glob
    return sorted(glob.glob(f"{platform}/lef/*.lef"))


if __name__ == "__main__":
    sys.exit("eco_netlist.py is a module")
