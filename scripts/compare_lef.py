#!/usr/bin/env python3
# LEF abstract comparison

import re
import sys

NAME = "compare_lef"


class LefError(Exception):
    pass


def tokens(path):
    """Split a LEF file into (word, line) pairs, with each ';' a word of its own."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                words.append((word, number))
    return words


class Parser:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.index = 0
        self.units = None

    def fail(self, message):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        raise LefError(f"{self.path} line {line}: {message}")

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def take(self):
        if self.index >= len(self.words):
            self.fail("unexpected end of file")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            self.index -= 1
            self.fail(f"expected '{word}', found '{found}'")

    def statement(self):
        """Read the words up to the next ';'."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            value = float(word)
        except ValueError:
            self.fail(f"'{word}' is not a number")
        # Compare on the database grid, so that equal shapes written apart still match
        scale = self.units or 1000
        return round(value * scale)

    def library(self):
        macros = {}
        while self.peek() is not None:
            word = self.take()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word == "UNITS":
                self.unit_block()
            elif word == "MACRO":
                name = self.take()
                if name in macros:
                    self.fail(f"macro {name} appears twice")
                macros[name] = self.macro(name)
            elif word == "END":
                self.expect("LIBRARY")
                if self.peek() is not None:
                    self.fail("text after END LIBRARY")
            else:
                self.index -= 1
                self.fail(f"unparsed statement '{word}'")
        if not macros:
            raise LefError(f"{self.path}: no MACRO")
        return macros

    def unit_block(self):
        while True:
            word = self.take()
            if word == "END":
                self.expect("UNITS")
                return
            words = self.statement()
            if word == "DATABASE" and words and words[0] == "MICRONS":
                self.units = int(float(words[1]))

    def macro(self, name):
        macro = {"pins": {}, "obstructions": {}, "site": None, "size": None}
        while True:
            word = self.take()
            if word == "END":
                self.expect(name)
                return macro
            if word in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                macro[word.lower()] = " ".join(self.statement())
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE is not 'width BY height'")
                macro["size"] = (self.number(words[0]), self.number(words[2]))
            elif word == "PIN":
                pin = self.take()
                if pin in macro["pins"]:
                    self.fail(f"pin {pin} appears twice")
                macro["pins"][pin] = self.pin(pin)
            elif word == "OBS":
                for layer, shapes in self.geometry().items():
                    macro["obstructions"].setdefault(layer, set()).update(shapes)
            else:
                self.index -= 1
                self.fail(f"unparsed statement '{word}' in macro {name}")

    def pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shape": None, "ports": []}
        while True:
            word = self.take()
            if word == "END":
                self.expect(name)
                return pin
            if word in ("DIRECTION", "USE", "SHAPE"):
                pin[word.lower()] = " ".join(self.statement())
            elif word.startswith("ANTENNA"):
                self.statement()
            elif word == "PORT":
                pin["ports"].append(self.geometry())
            else:
                self.index -= 1
                self.fail(f"unparsed statement '{word}' in pin {name}")

    def geometry(self):
        """Read LAYER, RECT and POLYGON statements up to END, as {layer: set of shapes}."""
        shapes = {}
        layer = None
        while True:
            start = self.index
            word = self.take()
            if word == "END":
                return shapes
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
                shapes.setdefault(layer, set())
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    self.fail(f"{word} before any LAYER")
                if words and words[0] == "MASK":
                    words = words[2:]
                points = [self.number(value) for value in words]
                if word == "RECT":
                    if len(points) != 4:
                        self.fail("RECT without four coordinates")
                    x0, y0, x1, y1 = points
                    points = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                shapes[layer].add((word, tuple(points)))
            elif word in ("WIDTH", "CLASS"):
                continue
            else:
                self.index = start
                self.fail(f"unparsed geometry statement '{word}'")


def microns(value, units):
    return f"{value / units:g}"


def shape_text(shape, units):
    kind, points = shape
    return f"{kind} " + " ".join(microns(value, units) for value in points)


def port_shapes(pin):
    """All shapes of a pin as a set of (layer, shape), whatever its PORT grouping."""
    shapes = set()
    for port in pin["ports"]:
        for layer, layer_shapes in port.items():
            for shape in layer_shapes:
                shapes.add((layer, shape))
    return shapes


def compare(base, final, units):
    differences = []

    def differ(message):
        differences.append(message)
        print(f"{NAME}: DIFFERENCE {message}")

    for name in sorted(set(base) | set(final)):
        if name not in final:
            differ(f"macro {name} is missing from the final abstract")
            continue
        if name not in base:
            differ(f"macro {name} is missing from the base abstract")
            continue
        old = base[name]
        new = final[name]
        if old["size"] is None or new["size"] is None:
            differ(f"macro {name} has no SIZE")
        elif old["size"] != new["size"]:
            differ(f"size {microns(old['size'][0], units)} x {microns(old['size'][1], units)} um in base, "
                   f"{microns(new['size'][0], units)} x {microns(new['size'][1], units)} um in final")
        for label, macro in (("base", old), ("final", new)):
            if macro["site"] is None:
                differ(f"macro {name} has no SITE in the {label} abstract")
        for key in ("site", "class", "origin", "symmetry", "foreign"):
            if old.get(key) != new.get(key):
                differ(f"{key.upper()} '{old.get(key)}' in base, '{new.get(key)}' in final")

        old_pins = old["pins"]
        new_pins = new["pins"]
        for pin in sorted(set(old_pins) - set(new_pins)):
            differ(f"pin {pin} is missing from the final abstract")
        for pin in sorted(set(new_pins) - set(old_pins)):
            differ(f"pin {pin} is not in the base abstract")
        for pin in sorted(set(old_pins) & set(new_pins)):
            for key in ("direction", "use", "shape"):
                if old_pins[pin][key] != new_pins[pin][key]:
                    differ(f"pin {pin}: {key} {old_pins[pin][key]} in base, {new_pins[pin][key]} in final")
            old_shapes = port_shapes(old_pins[pin])
            new_shapes = port_shapes(new_pins[pin])
            if not old_shapes:
                differ(f"pin {pin} has no shape in the base abstract")
            for layer, shape in sorted(old_shapes - new_shapes):
                differ(f"pin {pin}: {layer} {shape_text(shape, units)} in base only")
            for layer, shape in sorted(new_shapes - old_shapes):
                differ(f"pin {pin}: {layer} {shape_text(shape, units)} in final only")

        old_layers = set(old["obstructions"])
        new_layers = set(new["obstructions"])
        if old_layers != new_layers:
            differ(f"obstruction layers {' '.join(sorted(old_layers))} in base, "
                   f"{' '.join(sorted(new_layers))} in final")
        for layer in sorted(old_layers & new_layers):
            if old["obstructions"][layer] != new["obstructions"][layer]:
                differ(f"obstructions on {layer} differ")
    return differences


def main():
    if len(sys.argv) != 3:
        print(f"CHECK FAIL {NAME}: usage: compare_lef.py BASE_LEF FINAL_LEF")
        return 1
    base_path, final_path = sys.argv[1:]
    try:
        print(f"{NAME}: reading {base_path}")
        base_parser = Parser(base_path)
        base = base_parser.library()
        print(f"{NAME}: reading {final_path}")
        final_parser = Parser(final_path)
        final = final_parser.library()
    except (OSError, LefError) as error:
        print(f"CHECK FAIL {NAME}: {error}")
        return 1
    if base_parser.units != final_parser.units:
        print(f"CHECK FAIL {NAME}: database units {base_parser.units} in base, {final_parser.units} in final")
        return 1
    units = base_parser.units or 1000

    for name, macro in base.items():
        signals = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
        supplies = len(macro["pins"]) - signals
        shapes = sum(len(port_shapes(pin)) for pin in macro["pins"].values())
        print(f"{NAME}: base {name}: {signals} signal pins, {supplies} supply pins, {shapes} pin shapes, "
              f"site {macro['site']}")

    differences = compare(base, final, units)
    if differences:
        print(f"CHECK FAIL {NAME}: {len(differences)} differences, first: {differences[0]}")
        return 1

    name, macro = next(iter(base.items()))
    width, height = macro["size"]
    signals = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    supplies = len(macro["pins"]) - signals
    supply_shapes = sum(len(port_shapes(pin)) for pin in macro["pins"].values()
                        if pin["use"] in ("POWER", "GROUND"))
    print(f"CHECK PASS {NAME}: {name} {microns(width, units)} x {microns(height, units)} um on site {macro['site']}, "
          f"{signals} signal pins and {supplies} supply pins ({supply_shapes} strap shapes) equal in name, "
          f"direction, use, layer and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
