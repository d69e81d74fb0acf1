#!/usr/bin/env python3
# Scan flush bench and log

import json
import random
import re
import sys

# Shift clock period in ps, 100 MHz as in the shift mode
SHIFT_PERIOD_PS = 10000


def fail(message):
    print(f"CHECK FAIL scan_flush: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    plain = unescape(name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


# Read the chain file: chain position instance clock x y
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"(\d+) (\d+) (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)", text)
            if not match:
                fail(f"unparsed line {number} of {path}: {text}")
            chain, position, instance, clock = match.group(1, 2, 3, 4)
            chains.setdefault(int(chain), []).append((int(position), unescape(instance), clock))
    if not chains:
        fail(f"no chain in {path}")
    for chain, entries in chains.items():
        positions = [entry[0] for entry in entries]
        if positions != list(range(1, len(entries) + 1)):
            fail(f"chain {chain} in {path} does not list positions 1 to {len(entries)} in order")
    return chains


# Read the top module's ports and every instance of the netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat top")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[unescape(name.strip())] = (direction, int(high or 0), int(low or 0))
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[unescape(name.lstrip("\\"))] = cell
    return modules[0], ports, instances


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", handle.read(), re.M))
    return names


# Write the bench, its pattern file and the plan that the log is judged against
def write_bench(netlist, chain_file, work, models):
    top, ports, instances = read_netlist(netlist)
    chains = read_chains(chain_file)
    print(f"scan_flush: {top} has {len(instances)} instances, {len(chains)} chains in {chain_file}")
    for name in ("clk", "cfg_clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{top} has no port {name}")
    width = ports["scan_in"][1] + 1
    if ports["scan_out"][1] + 1 != width or sorted(chains) != list(range(width)):
        fail(f"chains {sorted(chains)} do not match scan_in and scan_out of width {width}")

    # Model the cells that Liberty leaves out
    defined = module_names(models)
    extra = []
    for cell in sorted(set(instances.values()) - defined):
        if cell.startswith("ICG"):
            extra += [
                f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                "  reg enable;",
                "  always @(CLK or ENA or SE)",
                "    if (!CLK) enable = ENA | SE;",
                "  assign GCLK = CLK & enable;",
                "endmodule",
            ]
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            extra.append(f"module {cell} ();\nendmodule")
        else:
            fail(f"no model of cell {cell}")
    with open(f"{work}/extra_cells.v", "w") as handle:
        handle.write("\n".join(extra) + "\n")

    # Check the listed flops
    for chain, entries in sorted(chains.items()):
        for position, instance, clock in entries:
            cell = instances.get(instance)
            if cell is None:
                fail(f"chain {chain} position {position}: no instance {instance} in {netlist}")
            if not cell.startswith("SDF"):
                fail(f"chain {chain} position {position}: {instance} is a {cell}, not a scan flop")

    # Draw a random pattern per chain
    # The longest chain fills, and 64 more cycles let at least 64 bits of every pattern emerge.
    longest = max(len(entries) for entries in chains.values())
    cycles = longest + 64
    patterns = []
    for chain in range(width):
        generator = random.Random(chain * 7919 + 1)
        patterns.append([generator.randint(0, 1) for _ in range(cycles)])
    with open(f"{work}/pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")

    # Hold every other input low
    lines = [
        "`timescale 1ps/1ps",
        "module scan_flush_bench;",
        "  reg shift_clock = 1'b0;",
        f"  reg [{width - 1}:0] pattern [1:{cycles}];",
        f"  reg [{width - 1}:0] chain_in = '0;",
        "  integer cycle;",
        "",
    ]
    connections = []
    for name, (direction, high, low) in ports.items():
        if direction == "inout":
            fail(f"inout port {name} is not handled")
        vector = f"[{high}:{low}] " if (high, low) != (0, 0) else ""
        if name in ("clk", "cfg_clk"):
            signal = "shift_clock"
        elif name == "scan_in":
            signal = "chain_in"
        elif name == "scan_en" or name.endswith("rst_n"):
            lines.append(f"  wire {name} = 1'b1;")
            signal = name
        elif direction == "input":
            lines.append(f"  wire {vector}{verilog_name(name)} = '0;")
            signal = verilog_name(name)
        else:
            lines.append(f"  wire {vector}{verilog_name(name)};")
            signal = verilog_name(name)
        connections.append(f"    .{verilog_name(name)}({signal})")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Shift both clocks together at 100 MHz with scan_en high",
        "  initial begin",
        f"    $readmemb(\"{work}/pattern.mem\", pattern);",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      chain_in = pattern[cycle];",
        f"      #{SHIFT_PERIOD_PS // 2};",
        "      shift_clock = 1'b1;",
        f"      #{SHIFT_PERIOD_PS // 2};",
        "      shift_clock = 1'b0;",
        "      $display(\"FLUSH out %0d %b\", cycle, scan_out);",
        f"      if (cycle == {longest}) begin",
    ]
    for chain, entries in sorted(chains.items()):
        for position, instance, _ in entries:
            lines.append(f"        $display(\"FLUSH flop {chain} {position} %b\", dut.{verilog_name(instance)}.QN);")
    lines += [
        "      end",
        "    end",
        f"    $display(\"FLUSH done {cycles}\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(f"{work}/bench.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    plan = {
        "cycles": cycles,
        "load": longest,
        "chains": {str(chain): [entry[1] for entry in entries] for chain, entries in chains.items()},
        "patterns": patterns,
    }
    with open(f"{work}/plan.json", "w") as handle:
        json.dump(plan, handle)
    lengths = ", ".join(f"{chain}:{len(entries)}" for chain, entries in sorted(chains.items()))
    print(f"scan_flush: bench shifts {cycles} cycles, chain lengths {lengths}")


# Judge the log against the plan
# After edge k, position p holds scan_in of cycle k - p + 1 inverted p times, and scan_out shows position L.
def read_log(work, log):
    with open(f"{work}/plan.json") as handle:
        plan = json.load(handle)
    cycles = plan["cycles"]
    load = plan["load"]
    chains = {int(chain): names for chain, names in plan["chains"].items()}
    patterns = plan["patterns"]
    width = len(patterns)
    outputs = {}
    flops = {}
    done = False
    with open(log) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if not text.strip():
                continue
            match = re.fullmatch(r"FLUSH out (\d+) ([01xz]+)", text)
            if match and len(match.group(2)) == width:
                outputs[int(match.group(1))] = match.group(2)[::-1]
                continue
            match = re.fullmatch(r"FLUSH flop (\d+) (\d+) ([01xz])", text)
            if match:
                flops[(int(match.group(1)), int(match.group(2)))] = match.group(3)
                continue
            if re.fullmatch(r"FLUSH done \d+", text):
                done = True
                continue
            if re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(1ps\)", text):
                continue
            fail(f"unparsed simulation line: {text}")
    if not done or len(outputs) != cycles:
        fail(f"simulation ended after {len(outputs)} of {cycles} cycles")

    failures = []
    for chain, names in sorted(chains.items()):
        length = len(names)
        pattern = patterns[chain]

        # Check the order through the state of every flop after the load
        wrong = []
        for position, name in enumerate(names, 1):
            expected = str(pattern[load - position] ^ (position % 2))
            seen = flops.get((chain, position))
            if seen != expected:
                wrong.append((position, name, seen, expected))
        if wrong:
            position, name, seen, expected = wrong[0]
            failures.append(f"chain {chain} position {position} ({name}) holds {seen} after {load} shifts, "
                            f"expected {expected} ({len(wrong)} of {length} flops wrong)")

        # Check that scan_out repeats scan_in exactly the chain's length later
        def mismatches(delay, inversion):
            return [cycle for cycle in range(delay, cycles + 1)
                    if outputs[cycle][chain] != str(pattern[cycle - delay] ^ inversion)]
        bad = mismatches(length, length % 2)
        if bad:
            found = next((f"{delay} cycles{' inverted' if inversion else ''}"
                          for delay in range(1, cycles - 16)
                          for inversion in (length % 2, 1 - length % 2)
                          if not mismatches(delay, inversion)), None)
            failures.append(f"chain {chain} scan_out differs from scan_in {length} cycles earlier at cycle {bad[0]} "
                            f"({len(bad)} cycles); it matches {found or 'no delay'}")
        print(f"scan_flush: chain {chain}: {length} flops, "
              f"{'order and delay correct' if not wrong and not bad else 'FAILED'}")

    if failures:
        for failure in failures:
            print(f"scan_flush: {failure}")
        print(f"CHECK FAIL scan_flush: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    total = sum(len(names) for names in chains.values())
    print(f"CHECK PASS scan_flush: {len(chains)} chains, {total} flops, each in order and emerging after its length")
    return 0


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "bench":
        write_bench(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif len(sys.argv) == 4 and sys.argv[1] == "log":
        sys.exit(read_log(sys.argv[2], sys.argv[3]))
    else:
        fail("usage: scan_flush.py bench NETLIST CHAIN_FILE WORK MODEL... | log WORK LOG")
