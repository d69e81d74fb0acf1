#!/usr/bin/env python3
# Deliberate test bug: open scan input
# Ties the scan input of the tenth flop of chain 3 low in a built netlist, so that scan_flush must fail.

import re
import sys

netlist, chain_file = sys.argv[1], sys.argv[2]

# Find the tenth flop of chain 3
with open(chain_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 6 and fields[0] == "3" and fields[1] == "10":
            instance = re.sub(r"\\(.)", r"\1", fields[2])
            break
    else:
        sys.exit(f"no position 10 in chain 3 of {chain_file}")

# Tie its scan input low
with open(netlist) as handle:
    text = handle.read()
name = re.escape("\\" + instance + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else re.escape(instance)
pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;]*?))\.SI\([^)]*\)", re.S)
text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"no scan input of {instance} in {netlist}")
with open(netlist, "w") as handle:
    handle.write(text)
print(f"deliberate test bug: scan input of {instance} tied low in {netlist}")
