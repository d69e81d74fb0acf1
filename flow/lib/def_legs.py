#!/usr/bin/env python3
# Write each routed path of a DEF as single legs

# Usage: def_legs.py IN.def OUT.def
# OpenROAD's database gives each leg of a routed path its own ends, with the default extension at a
# point that has none. A path of several legs in the DEF is one path to the GDS streamer, which
# extends only its two ends, so where a path ends on a short leg after a straight run, the streamed
# metal stops a few nm short of the database's. Run r19's ECO'd base, whose detailed routes wrote
# whole paths, lost 9 such ends on M2. Written one leg at a time, as the flow's first detailed route
# writes them, each leg keeps the database's ends. Vias and patches become entries of their own.

import re
import sys

TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def fail(message):
    print(f"def_legs: {message}")
    sys.exit(1)


# Give the layer on the other side of a via
def across(via, layer, vias):
    if via not in vias:
        fail(f"via {via} has no layers in the DEF or the pattern VIAnm")
    low, high = vias[via]
    if layer == low:
        return high
    if layer == high:
        return low
    fail(f"via {via} does not touch layer {layer}")


# Split one routed entry into legs
def legs(layer, body, vias):
    out = []
    point = None
    extension = None
    for match in TOKEN.finditer(body):
        x, y, ext, r1, r2, r3, r4, word = match.groups()
        if x is not None:
            new_x = point[0] if x == "*" else int(x)
            new_y = point[1] if y == "*" else int(y)
            if point is not None:
                start = f"( {point[0]} {point[1]}{'' if extension is None else ' ' + extension} )"
                end = f"( {new_x} {new_y}{'' if ext is None else ' ' + ext} )"
                if (new_x, new_y) != tuple(point) or ext is not None or extension is not None:
                    out.append(f"{layer} {start} {end}")
            point = [new_x, new_y]
            extension = ext
        elif r1 is not None:
            if point is None:
                fail("a patch before any point")
            out.append(f"{layer} ( {point[0]} {point[1]} ) RECT ( {r1} {r2} {r3} {r4} )")
        elif word is not None:
            if point is None:
                return None
            if word in vias:
                out.append(f"{layer} ( {point[0]} {point[1]} ) {word}")
                layer = across(word, layer, vias)
                extension = None
            else:
                return None
    return out


def main():
    if len(sys.argv) != 3:
        fail("usage: def_legs.py IN.def OUT.def")
    text = open(sys.argv[1]).read()

    # Learn each via's layers
    # Vias that the DEF defines name their metals; the technology's vias follow the pattern VIAnm.
    vias = {}
    defined = text[text.find("\nVIAS"):text.find("END VIAS")] if "\nVIAS" in text else ""
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", defined, re.M | re.S):
        metals = sorted(set(re.findall(r"\b(M\d+)\b", body)), key=lambda layer: int(layer[1:]))
        if len(metals) == 2:
            vias[name] = tuple(metals)
    for via, low, high in set(re.findall(r"\b(VIA(\d)(\d))\b", text[text.find("\nNETS"):])):
        vias.setdefault(via, (f"M{low}", f"M{high}"))

    # Rewrite the routing of every net
    start = text.find("\nNETS")
    finish = text.find("END NETS", start)
    if start < 0 or finish < 0:
        fail("no NETS section")
    section = text[start:finish]
    kept = 0
    split = 0

    def rewrite(match):
        nonlocal kept, split
        keyword, layer, body = match.group(1), match.group(2), match.group(3)
        pieces = legs(layer, body, vias)
        if pieces is None:
            kept += 1
            return match.group(0)
        split += 1
        first = "+ ROUTED" if keyword.startswith("+") else "NEW"
        lines = [f"{first} {pieces[0]}"] + [f"NEW {piece}" for piece in pieces[1:]]
        return "\n      " + "\n      ".join(lines) + " "

    section = re.sub(r"\n\s*(\+ ROUTED|NEW)\s+(M\d+)\s+((?:(?!\n\s*(?:NEW|\+|-|;)\s)[^;])*)", rewrite, section)
    with open(sys.argv[2], "w") as handle:
        handle.write(text[:start] + section + text[finish:])
    print(f"def_legs: {split} routed entries written as legs, {kept} kept as they were")


if __name__ == "__main__":
    main()
