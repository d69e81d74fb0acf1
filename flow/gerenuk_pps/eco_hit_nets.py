#!/usr/bin/env python3
# Find the lookup hit nets of the routed base

# Usage: eco_hit_nets.py NETLIST LIBERTY_DIR OUT.json
# The base's netlist keeps register names but not the names of its logic, so the directory's hit vector
# is found by its function. For each slot, the nets whose support is exactly the hit's registers are
# simulated on patterns that hit through each handle position and that miss by one tag bit. A net that
# equals the hit, or its complement, is taken. A slot whose hit was merged into the list's skip logic
# gets two nets that cover the four positions and the gate that joins them. The ECO's equivalence check
# proves the result, so this search only has to find it.

import glob
import gzip
import json
import random
import re
import sys

PATTERNS = 192
SLOTS = 48
HANDLE_W = 24
POSITIONS = 4
MASK = (1 << PATTERNS) - 1


def fail(message):
    print(f"eco_hit_nets: {message}")
    sys.exit(1)


# Read the cells' output functions
def read_liberty(folder):
    functions = {}
    outputs = {}
    files = glob.glob(f"{folder}/*_SS_*") + glob.glob(f"{folder}/fake*.lib")
    if not files:
        fail(f"no slow-corner Liberty in {folder}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell:
                    functions[(cell, pin)] = match.group(1)
    return functions, outputs


# Read the netlist's instances
def read_netlist(path):
    text = open(path).read()
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body) if net.strip()}
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def python_function(text):
    return "(" + text.replace("!", " ~").replace("*", " & ").replace("+", " | ") + ")"


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_hit_nets.py NETLIST LIBERTY_DIR OUT.json")
    netlist, liberty, out = sys.argv[1:]
    functions, outputs = read_liberty(liberty)
    instances = read_netlist(netlist)
    print(f"eco_hit_nets: {len(instances)} instances, {len(functions)} cell functions")

    # Split the nets into register outputs and logic
    sources = {}
    logic = {}
    loads = {}
    for cell, name, pins in instances:
        if cell not in outputs:
            fail(f"cell {cell} of {name} is not in the Liberty files")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                if (cell, pin) in functions and not re.match(r"(SDF|DFF|ICG|DHL|DLL)", cell):
                    logic[net] = (cell, pin, pins)
                else:
                    sources[net] = f"{name}/{pin}"
            else:
                loads.setdefault(net, []).append(name)
    by_register = {label.rsplit("/", 1)[0].split("$")[0]: net for net, label in sources.items()}

    def register(name):
        if name not in by_register:
            fail(f"no register {name}")
        return by_register[name]

    # Order the logic so that each net follows its inputs
    support = {net: {net} for net in sources}
    order = []
    state = {}
    for root in logic:
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if done:
                cell, pin, pins = logic[net]
                items = set()
                for other_pin, other in pins.items():
                    if other_pin not in outputs[cell]:
                        items |= support.get(other, set())
                support[net] = frozenset(items)
                order.append(net)
                state[net] = 2
                continue
            if state.get(net):
                continue
            state[net] = 1
            stack.append((net, True))
            cell, pin, pins = logic[net]
            for other_pin, other in pins.items():
                if other_pin not in outputs[cell] and other in logic and not state.get(other):
                    stack.append((other, False))

    # Name the registers of the hit
    handles = [register(f"directory.handle[{bit}]") for bit in range(POSITIONS * HANDLE_W)]
    common = set(handles)
    common |= {net for name, net in by_register.items() if name.startswith("directory.alloc_slot[")}
    alloc_valid = [register(f"directory.alloc_valid[{k}]") for k in range(POSITIONS)]
    masks = [register(f"directory.stage_mask_q[{e}]") for e in range(2)]
    stage_valid = register("directory.stage_valid_q")
    common |= set(alloc_valid) | set(masks) | {stage_valid}

    # Simulate every net on patterns that hit through one position or miss by one bit
    # Registers give QN, so a register at 1 reads 0 here, and equal tags read equal either way.
    compiled = {}

    def simulate(slot, rng):
        valid = register(f"directory.valid_q[{slot}]")
        tags = [register(f"directory.tag_q[{slot * HANDLE_W + bit}]") for bit in range(HANDLE_W)]
        values = {net: rng.getrandbits(PATTERNS) for net in sources}
        values[valid] = 0
        values[stage_valid] = 0
        for net in masks:
            values[net] = 0
        for net in alloc_valid:
            values[net] = MASK
        target = 0
        for bit in range(HANDLE_W):
            values[tags[bit]] = 0
        for index in range(PATTERNS):
            position = index % POSITIONS
            hit = (index // POSITIONS) % 2 == 0
            flip = rng.randrange(HANDLE_W)
            for bit in range(HANDLE_W):
                value = (values[handles[position * HANDLE_W + bit]] >> index) & 1
                if not hit and bit == flip:
                    value ^= 1
                values[tags[bit]] |= value << index
        for index in range(PATTERNS):
            tag = [(values[tags[bit]] >> index) & 1 for bit in range(HANDLE_W)]
            for position in range(POSITIONS):
                handle = [(values[handles[position * HANDLE_W + bit]] >> index) & 1 for bit in range(HANDLE_W)]
                if tag == handle:
                    target |= 1 << index
        for net in order:
            cell, pin, pins = logic[net]
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile(python_function(functions[key]), key[0], "eval")
            scope = {name: values.get(other, 0) for name, other in pins.items()}
            values[net] = eval(compiled[key], {}, scope) & MASK
        return tags, valid, values, target

    # Pick each slot's hit net, or a pair of nets and their gate
    plan = {}
    rng = random.Random(1)
    gates = {
        "AND2x2_ASAP7_75t_L": lambda a, b: a & b,
        "OR2x2_ASAP7_75t_L": lambda a, b: a | b,
        "NAND2x1_ASAP7_75t_L": lambda a, b: ~(a & b) & MASK,
        "NOR2x1_ASAP7_75t_L": lambda a, b: ~(a | b) & MASK,
    }
    for slot in range(SLOTS):
        tags, valid, values, target = simulate(slot, rng)
        if target in (0, MASK):
            fail(f"slot {slot}: the patterns do not exercise the hit")
        want = frozenset(common | set(tags) | {valid})
        inside = [net for net in order if support[net] <= want and set(tags) <= support[net]]
        found = None
        for net in sorted(inside, key=lambda n: (-len(loads.get(n, [])), n)):
            if support[net] != want:
                continue
            if values[net] == target:
                found = {"net": net, "polarity": "true"}
                break
            if values[net] == ~target & MASK and found is None:
                found = {"net": net, "polarity": "inverted"}
        if found is None:
            halves = [net for net in inside if support[net] != want]
            for first in halves:
                for second in halves:
                    if first >= second or support[first] | support[second] != want:
                        continue
                    for gate, function in gates.items():
                        if function(values[first], values[second]) == target:
                            found = {"nets": [first, second], "gate": gate}
                            break
                    if found:
                        break
                if found:
                    break
        if found is None:
            fail(f"slot {slot}: no net or pair of nets gives the hit")
        plan[slot] = found
        print(f"eco_hit_nets: slot {slot}: {found}")

    with open(out, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    single = sum(1 for item in plan.values() if item.get("polarity") == "true")
    inverted = sum(1 for item in plan.values() if item.get("polarity") == "inverted")
    print(f"eco_hit_nets: {single} slots tap a hit net, {inverted} need an inverter, "
          f"{SLOTS - single - inverted} need a gate")


if __name__ == "__main__":
    main()
