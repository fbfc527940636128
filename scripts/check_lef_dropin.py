#!/usr/bin/env python3
"""A block abstract against the one it replaces: the same library header, outline and pins, obstructions free."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

from layout_files import FileError, read_text

TOKEN = re.compile(r'"[^"]*"|[^\s;"]+|;')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}


class Tokens:
    def __init__(self, path):
        text = "\n".join(re.sub(r"(^|\s)#.*", "", line) for line in read_text(path).splitlines())
        self.path = path
        self.items = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise FileError(f"{self.path}: ends inside a statement or block")
        self.position += 1
        return token

    def statement(self):
        words = []
        while (token := self.take()) != ";":
            words.append(token)
        return words

    def end(self, name):
        found = self.take()
        if found != name:
            raise FileError(f"{self.path}: END {found} closes {name}")


def number(token, path):
    if not NUMBER.fullmatch(token):
        raise FileError(f"{path}: {token!r} is not a number")
    try:
        return Decimal(token)
    except InvalidOperation:
        raise FileError(f"{path}: {token!r} is not a number")


def canonical(words):
    """A statement with its numbers written one way, so that 0.0840 and 0.084 compare equal."""
    return tuple(str(Decimal(word).normalize() + 0) if NUMBER.fullmatch(word) else word for word in words)


def shape_of(words, layer, path):
    """(layer, kind, mask, coordinates) of a port shape; a rectangle's corners are put lower left first."""
    kind, rest = words[0], words[1:]
    mask = ""
    if rest[:1] == ["MASK"]:
        mask, rest = rest[1], rest[2:]
    if kind == "VIA":
        if len(rest) != 3:
            raise FileError(f"{path}: can't read {' '.join(words)}")
        return ((), f"VIA {rest[2]}", mask, tuple(number(word, path) for word in rest[:2]))
    if layer is None:
        raise FileError(f"{path}: {kind} before any LAYER in a PORT")
    values = tuple(number(word, path) for word in rest)
    if kind == "RECT":
        if len(values) != 4:
            raise FileError(f"{path}: can't read {' '.join(words)}")
        x0, y0, x1, y1 = values
        values = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    elif not values or len(values) % 2:
        raise FileError(f"{path}: can't read {' '.join(words)}")
    return (layer, kind, mask, values)


def read_port(tokens):
    port_class, layer, shapes = "", None, []
    while (token := tokens.peek()) != "END":
        words = tokens.statement()
        if not words:
            raise FileError(f"{tokens.path}: empty statement in a PORT")
        if words[0] == "CLASS":
            port_class = " ".join(words[1:])
        elif words[0] == "LAYER":
            layer = canonical(words[1:])
        elif words[0] == "WIDTH":
            if layer is None:
                raise FileError(f"{tokens.path}: WIDTH before any LAYER in a PORT")
            layer = layer + canonical(words)
        elif words[0] in SHAPES:
            shapes.append(shape_of(words, layer, tokens.path))
        else:
            raise FileError(f"{tokens.path}: can't read {' '.join(words)} in a PORT")
    tokens.take()
    return (port_class, tuple(sorted(shapes)))


def read_pin(tokens, name):
    pin = {"DIRECTION": "", "USE": "", "ports": [], "other": []}
    while True:
        token = tokens.peek()
        if token == "END":
            tokens.take()
            tokens.end(name)
            break
        if token == "PORT":
            tokens.take()
            pin["ports"].append(read_port(tokens))
            continue
        words = tokens.statement()
        if not words:
            raise FileError(f"{tokens.path}: empty statement in PIN {name}")
        if words[0] in ("DIRECTION", "USE"):
            pin[words[0]] = " ".join(words[1:])
        else:
            pin["other"].append(canonical(words))
    if not pin["ports"]:
        raise FileError(f"{tokens.path}: PIN {name} has no PORT")
    pin["ports"].sort()
    pin["other"].sort()
    return pin


def skip_obstructions(tokens):
    layers = set()
    while tokens.peek() != "END":
        words = tokens.statement()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layers.add(words[1])
    tokens.take()
    return layers


def read_macro(tokens, name):
    macro = {"name": name, "pins": {}, "statements": {}, "other": [], "obstructions": set()}
    while True:
        token = tokens.peek()
        if token == "END":
            tokens.take()
            tokens.end(name)
            break
        if token == "PIN":
            tokens.take()
            pin = tokens.take()
            if pin in macro["pins"]:
                raise FileError(f"{tokens.path}: PIN {pin} twice")
            macro["pins"][pin] = read_pin(tokens, pin)
            continue
        if token == "OBS":
            tokens.take()
            macro["obstructions"] |= skip_obstructions(tokens)
            continue
        words = tokens.statement()
        if not words:
            raise FileError(f"{tokens.path}: empty statement in MACRO {name}")
        if words[0] in ("SIZE", "FOREIGN", "ORIGIN", "CLASS"):
            macro["statements"][words[0]] = canonical(words[1:])
        else:
            macro["other"].append(canonical(words))
    if "SIZE" not in macro["statements"]:
        raise FileError(f"{tokens.path}: MACRO {name} has no SIZE")
    if not macro["pins"]:
        raise FileError(f"{tokens.path}: MACRO {name} has no PIN")
    macro["other"].sort()
    return macro


def read_lef(path):
    """The one MACRO of an abstract and the library statements around it."""
    tokens = Tokens(path)
    header, macros = [], []
    while (token := tokens.peek()) is not None:
        if token == "MACRO":
            tokens.take()
            name = tokens.take()
            macros.append(read_macro(tokens, name))
        elif token == "END":
            tokens.take()
            if tokens.take() != "LIBRARY":
                raise FileError(f"{path}: END outside a block")
            if tokens.peek() is not None:
                raise FileError(f"{path}: {tokens.peek()} after END LIBRARY")
            break
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.take()
            while tokens.peek() != "END":
                header.append((token,) + canonical(tokens.statement()))
            tokens.take()
            tokens.end(token)
        else:
            header.append(canonical(tokens.statement()))
    if len(macros) != 1:
        raise FileError(f"{path}: {len(macros)} MACROs, want exactly one")
    return sorted(header), macros[0]


def bus_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def describe(shape):
    layer, kind, mask, values = shape
    words = [" ".join(layer)] if layer else []
    words.append(kind)
    if mask:
        words.append(f"MASK {mask}")
    words.append(" ".join(str(value) for value in values))
    return " ".join(words)


def shift_between(base, new):
    """The one offset (dx, dy) that takes every shape of base onto new, or None."""
    old_shapes = [shape for _, shapes in base for shape in shapes]
    new_shapes = [shape for _, shapes in new for shape in shapes]
    if not old_shapes or len(old_shapes) != len(new_shapes) or [port for port, _ in base] != [port for port, _ in new]:
        return None
    first = old_shapes[0]
    for candidate in new_shapes:
        if candidate[:3] != first[:3] or len(candidate[3]) != len(first[3]):
            continue
        dx, dy = candidate[3][0] - first[3][0], candidate[3][1] - first[3][1]

        def moved(shape):
            values = tuple(value + (dx if i % 2 == 0 else dy) for i, value in enumerate(shape[3]))
            return shape[:3] + (values,)

        ports = sorted((port, tuple(sorted(moved(shape) for shape in shapes))) for port, shapes in base)
        if ports == new:
            return dx, dy
    return None


def compare_pin(name, base, new):
    """Faults of one pin, as text."""
    faults = []
    for key in ("DIRECTION", "USE"):
        if base[key] != new[key]:
            faults.append(f"{key.lower()} {base[key] or 'none'} -> {new[key] or 'none'}")
    if base["other"] != new["other"]:
        gone = Counter(base["other"]) - Counter(new["other"])
        added = Counter(new["other"]) - Counter(base["other"])
        faults.append("statements " + "; ".join([f"-{' '.join(words)}" for words in gone.elements()]
                                                 + [f"+{' '.join(words)}" for words in added.elements()]))
    if base["ports"] != new["ports"]:
        shift = shift_between(base["ports"], new["ports"])
        old_shapes = Counter(shape for _, shapes in base["ports"] for shape in shapes)
        new_shapes = Counter(shape for _, shapes in new["ports"] for shape in shapes)
        gone = [describe(shape) for shape in (old_shapes - new_shapes).elements()]
        added = [describe(shape) for shape in (new_shapes - old_shapes).elements()]
        if shift:
            dx, dy = (format(value.normalize() + 0, "+f") for value in shift)
            text = f"moved by ({dx}, {dy}) um"
        elif not gone and not added:
            text = "shapes regrouped into other PORTs"
        else:
            text = "reshaped"
        if gone or added:
            text += ": " + " -> ".join("; ".join(shapes[:3]) + (" ..." if len(shapes) > 3 else "") if shapes else "none"
                                       for shapes in (gone, added))
        faults.append(text)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="LEF of the release that is replaced")
    parser.add_argument("new", help="LEF of the new release")
    arguments = parser.parse_args()

    try:
        base_header, base = read_lef(arguments.base)
        new_header, new = read_lef(arguments.new)
    except (FileError, OSError) as error:
        print(f"FAIL read: {error}")
        return 1
    for path, macro in ((arguments.base, base), (arguments.new, new)):
        print(f"read {path}: MACRO {macro['name']}, {len(macro['pins'])} pins, "
              f"obstructions on {len(macro['obstructions'])} layers (not compared)")

    failed = []

    def record(item, good, text):
        print(f"{'PASS' if good else 'FAIL'} {item}: {text}")
        if not good:
            failed.append(item)

    # Library and macro statements
    record("library", base_header == new_header,
           f"{len(base_header)} library statements the same" if base_header == new_header else
           "differ: " + "; ".join([f"-{' '.join(words)}" for words in sorted(set(base_header) - set(new_header))]
                                  + [f"+{' '.join(words)}" for words in sorted(set(new_header) - set(base_header))]))
    record("macro", base["name"] == new["name"], f"{base['name']} -> {new['name']}")
    for key in ("SIZE", "FOREIGN", "ORIGIN", "CLASS"):
        old, current = base["statements"].get(key), new["statements"].get(key)
        old_text = " ".join(old) if old is not None else "none"
        record(key.lower(), old == current, old_text if old == current else
               f"{old_text} -> {' '.join(current) if current is not None else 'none'}")
    if base["other"] or new["other"]:
        record("macro_statements", base["other"] == new["other"],
               f"{len(base['other'])} -> {len(new['other'])} other statements"
               + ("" if base["other"] == new["other"] else ": " + "; ".join(
                   [f"-{' '.join(words)}" for words in sorted(set(base["other"]) - set(new["other"]))]
                   + [f"+{' '.join(words)}" for words in sorted(set(new["other"]) - set(base["other"]))])))

    # Pins by name
    missing = sorted(set(base["pins"]) - set(new["pins"]), key=bus_order)
    extra = sorted(set(new["pins"]) - set(base["pins"]), key=bus_order)
    changed = []
    for name in missing:
        print(f"FAIL pin {name}: missing from {arguments.new}")
    for name in extra:
        print(f"FAIL pin {name}: not in {arguments.base}")
    for name in sorted(set(base["pins"]) & set(new["pins"]), key=bus_order):
        faults = compare_pin(name, base["pins"][name], new["pins"][name])
        if faults:
            changed.append(name)
            print(f"FAIL pin {name}: {', '.join(faults)}")
    same = len(base["pins"]) - len(missing) - len(changed)
    record("pins", not (missing or extra or changed),
           f"{same} of {len(base['pins'])} pins with the same name, direction, use, layers and shapes"
           + "".join(f"; {label}: {', '.join(names[:5])}" + (" ..." if len(names) > 5 else "")
                     for label, names in (("missing", missing), ("extra", extra), ("changed", changed)) if names))

    print(f"{'FAIL' if failed else 'PASS'} lef_dropin: {len(failed)} of the checks failed"
          + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
