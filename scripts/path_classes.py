#!/usr/bin/env python3
# Sort setup endpoints into the path classes of the 950 MHz grade
#
# Reads the list that flow/gerenuk_pps/path_classes.tcl writes (slack in ps, launch point, endpoint,
# capture clock) and prints, for each class, its endpoint count, worst slack and total negative slack,
# then each register group within it. The classes follow the specification's section on the grade.

import collections
import re
import sys

# Classes, first match wins: (name, launch pattern, endpoint pattern)
CLASSES = [
    ("fetch-port inputs", r"^fp\d_", r""),
    ("renderer inputs", r"^ren_", r""),
    ("L2 inputs", r"^m_axi_", r""),
    ("configuration inputs", r"^s_axil_", r""),
    ("rank select", r"", r"^directory\.u_victim\.(cand_slot|list_valid_q)"),
    ("LRU order", r"", r"^directory\.u_victim\."),
    ("directory loop", r"^directory\.", r"^directory\."),
    ("bank address", r"", r"^store\.banks\["),
    ("port queues", r"", r"^store\.ports\["),
    ("fetch", r"", r"^fetch\."),
    ("release", r"", r"^release_unit\."),
]


def fail(message):
    print(f"path_classes: {message}")
    sys.exit(1)


# Name a register group: the register's name with bit indices and the cell suffix taken off
def group(name):
    name = re.sub(r"\$_[A-Z0-9_]+_/[A-Z]+$", "", name)
    name = re.sub(r"/[A-Z]+$", "", name)
    return re.sub(r"\d+", "#", name)


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                slack = float(fields[0])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[0]} is not a number")
            rows.append((slack, fields[1], fields[2]))
    classes = collections.defaultdict(list)
    groups = collections.defaultdict(list)
    for slack, start, end in rows:
        name = classify(start, end)
        classes[name].append(slack)
        groups[(name, group(start), group(end))].append(slack)
    print(f"path_classes: {len(rows)} endpoints in {path}")
    print(f"{'class':<22} {'endpoints':>9} {'worst ps':>9} {'total ps':>10}")
    order = [name for name, _, _ in CLASSES] + ["other"]
    for name in order:
        if name in classes:
            slacks = classes[name]
            print(f"{name:<22} {len(slacks):>9} {min(slacks):>9.1f} {sum(s for s in slacks if s < 0):>10.1f}")
    print()
    print(f"{'class':<22} {'endpoints':>9} {'worst ps':>9}  launch -> endpoint")
    for key in sorted(groups, key=lambda key: (order.index(key[0]), min(groups[key]))):
        slacks = groups[key]
        print(f"{key[0]:<22} {len(slacks):>9} {min(slacks):>9.1f}  {key[1]} -> {key[2]}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("usage: path_classes.py ENDPOINTS.tsv")
    main(sys.argv[1])
