#!/usr/bin/env python3
# ============================================================================
# compare_pins.py
# Pins of two LEF abstracts compared
# ============================================================================

import re
import sys
from collections import Counter


class LefError(Exception):
    pass


def tokens_of(path):
    with open(path) as file:
        text = re.sub(r"#[^\n]*", "", file.read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def coordinate(token, path):
    try:
        return round(float(token) * 10000)
    except ValueError:
        raise LefError(f"{path}: a coordinate expected, found {token}")


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.at = 0

    def next(self):
        if self.at >= len(self.tokens):
            raise LefError(f"{self.path}: file ends inside a statement")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def done(self):
        return self.at >= len(self.tokens)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_port(reader, pin, shapes):
    layer = None
    while True:
        keyword = reader.next()
        if keyword == "END":
            return
        words = reader.statement()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword == "CLASS":
            shapes.append(("CLASS", words[0]))
        elif keyword in ("RECT", "POLYGON", "VIA"):
            if layer is None and keyword != "VIA":
                raise LefError(f"{reader.path}: pin {pin} has a {keyword} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if keyword == "VIA":
                place = tuple(coordinate(value, reader.path) for value in words[:2])
                shapes.append(("VIA", words[2], place))
                continue
            values = [coordinate(value, reader.path) for value in words]
            if keyword == "RECT":
                if len(values) != 4:
                    raise LefError(f"{reader.path}: pin {pin} has a RECT of {len(values)} values")
                x0, y0, x1, y1 = values
                values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            shapes.append((layer, keyword, tuple(values)))
        else:
            raise LefError(f"{reader.path}: pin {pin} has an unknown port statement {keyword}")


def read_pin(reader, name):
    attributes = {}
    shapes = []
    while True:
        keyword = reader.next()
        if keyword == "END":
            closing = reader.next()
            if closing != name:
                raise LefError(f"{reader.path}: pin {name} closed as {closing}")
            return attributes, Counter(shapes)
        if keyword == "PORT":
            read_port(reader, name, shapes)
        elif keyword in ("DIRECTION", "USE", "SHAPE") or keyword.startswith("ANTENNA"):
            attributes.setdefault(keyword, []).append(" ".join(reader.statement()))
        else:
            raise LefError(f"{reader.path}: pin {name} has an unknown statement {keyword}")


def read_macro(reader, name):
    macro = {"name": name, "outline": {}, "pins": {}}
    while True:
        keyword = reader.next()
        if keyword == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise LefError(f"{reader.path}: pin {pin} appears twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif keyword == "OBS":
            while reader.next() != "END":
                reader.statement()
        elif keyword == "END":
            closing = reader.next()
            if closing != name:
                raise LefError(f"{reader.path}: macro {name} closed as {closing}")
            return macro
        elif keyword in ("SIZE", "ORIGIN"):
            macro["outline"][keyword] = tuple(
                coordinate(value, reader.path) for value in reader.statement() if value != "BY")
        else:
            reader.statement()


def read_lef(path):
    reader = Reader(path)
    macros = []
    while not reader.done():
        keyword = reader.next()
        if keyword == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SITE"):
            while reader.next() != "END":
                pass
            reader.next()
        elif keyword == "END":
            reader.next()
        else:
            reader.statement()
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, one expected")
    if not macros[0]["pins"]:
        raise LefError(f"{path}: macro {macros[0]['name']} has no pins")
    return macros[0]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def microns(values):
    if values is None:
        return "none"
    return " ".join(f"{value / 10000:g}" for value in values)


def shape_text(shape):
    if shape[0] == "CLASS":
        return f"CLASS {shape[1]}"
    if shape[0] == "VIA":
        return f"VIA {shape[1]} at {microns(shape[2])}"
    layer, kind, values = shape
    return f"{layer} {kind} {microns(values)}"


def compare(first, second):
    differences = []
    for keyword in ("SIZE", "ORIGIN"):
        a = first["outline"].get(keyword)
        b = second["outline"].get(keyword)
        if a != b:
            differences.append(f"outline {keyword}: {microns(a)} against {microns(b)}")

    names = sorted(set(first["pins"]) | set(second["pins"]))
    differing = set()
    for name in names:
        if name not in second["pins"]:
            differences.append(f"pin {name}: only in the first LEF")
            differing.add(name)
            continue
        if name not in first["pins"]:
            differences.append(f"pin {name}: only in the second LEF")
            differing.add(name)
            continue
        attributes_a, shapes_a = first["pins"][name]
        attributes_b, shapes_b = second["pins"][name]
        for keyword in sorted(set(attributes_a) | set(attributes_b)):
            if attributes_a.get(keyword) != attributes_b.get(keyword):
                differences.append(f"pin {name}: {keyword} {attributes_a.get(keyword)} against {attributes_b.get(keyword)}")
                differing.add(name)
        for shape in sorted((shapes_a - shapes_b).elements(), key=str):
            differences.append(f"pin {name}: only in the first LEF, {shape_text(shape)}")
            differing.add(name)
        for shape in sorted((shapes_b - shapes_a).elements(), key=str):
            differences.append(f"pin {name}: only in the second LEF, {shape_text(shape)}")
            differing.add(name)
    return differences, differing, names


def main():
    if len(sys.argv) != 3:
        print("usage: compare_pins.py FIRST.lef SECOND.lef")
        print("pin-compare: not run")
        return 2
    try:
        first = read_lef(sys.argv[1])
        second = read_lef(sys.argv[2])
    except (OSError, LefError) as error:
        print(error)
        print("pin-compare: not run, a LEF could not be read")
        return 2

    differences, differing, names = compare(first, second)
    shapes = sum(sum(pin[1].values()) for pin in first["pins"].values())
    for line in differences:
        print(line)
    if differences:
        print(f"pin-compare: different, {len(differing)} of {len(names)} pins differ, {len(differences)} differences")
        return 1
    print(f"pin-compare: identical, {len(names)} pins with {shapes} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
