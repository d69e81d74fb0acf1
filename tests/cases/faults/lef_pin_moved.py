#!/usr/bin/env python3
# Deliberate test bug: one pin moved in the abstract
# Copies a LEF abstract and moves every shape of one pin by one M5 track (0.048 um) along the north
# edge, so that compare_lef must fail on that pin.

import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: lef_pin_moved.py LEF COPY [PIN]")
source, copy = sys.argv[1:3]
pin = sys.argv[3] if len(sys.argv) == 4 else "m_axi_arvalid"
step = 0.048

# Move the pin's rectangles in x
inside = False
moved = 0
lines = []
with open(source) as handle:
    for line in handle:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?[0-9.]+", line))
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}RECT  {x0 + step:.3f} {y0:.3f} {x1 + step:.3f} {y1:.3f} ;\n"
            moved += 1
        lines.append(line)
if not moved:
    sys.exit(f"lef_pin_moved: pin {pin} has no RECT in {source}")

with open(copy, "w") as handle:
    handle.writelines(lines)
print(f"deliberate test bug: {moved} shapes of {pin} moved {step} um east in {copy}")
