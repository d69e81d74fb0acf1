#!/usr/bin/env python3
# Idle power bench and verdict

import json
import os
import re
import sys

LIMIT_PERCENT = 15.0
WINDOWS = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
DUT_SCOPE = ["idle_power_top", "bench", "dut"]


def fail(message):
    print(f"CHECK FAIL idle_power: {message}")
    sys.exit(1)


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", handle.read(), re.M))
    return names


# Write the top that runs the bench and dumps one window, and the models that Liberty leaves out
def prepare(design_path, work, netlist, models):
    root = os.path.dirname(os.path.abspath(design_path))
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    top = design["top"]

    # Model clock gates and reject any other cell without a model
    with open(netlist) as handle:
        text = handle.read()
    cells = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M))
    cells -= {"module", "input", "output", "inout", "wire", "assign", top}
    defined = module_names(models)
    extra = []
    for cell in sorted(cells - defined):
        if cell.startswith("ICG"):
            extra += [
                f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                "  reg enable;",
                "  always @(CLK or ENA or SE)",
                "    if (!CLK) enable = ENA | SE;",
                "  assign GCLK = CLK & enable;",
                "endmodule",
            ]
        else:
            fail(f"no model of cell {cell}")
    with open(f"{work}/extra_cells.v", "w") as handle:
        handle.write("\n".join(extra) + "\n")

    # Take the packages of the RTL and the bench's own files
    packages = []
    for name in design["files"]:
        path = os.path.join(root, name)
        with open(path) as handle:
            if re.search(r"^\s*package\s", handle.read(), re.M):
                packages.append(path)
    bench_files = [os.path.join(root, name) for name in bench["files"]]
    directories = sorted({os.path.dirname(path) for path in bench_files})
    includes = [os.path.join(root, name) for name in bench.get("inc", [])]
    timescale = bench.get("timescale", "1ns/1ps")
    lines = [
        f"`timescale {timescale}",
        "module idle_power_top;",
        f"  {bench['top']} bench ();",
        "  real start_ns;",
        "  real end_ns;",
        "  string file_name;",
        "",
        "  // Dump one window of the run, then stop",
        "  initial begin",
        "    if ($value$plusargs(\"dump_start_ns=%f\", start_ns) && $value$plusargs(\"dump_end_ns=%f\", end_ns)",
        "        && $value$plusargs(\"dump_file=%s\", file_name)) begin",
        "      #(start_ns);",
        "      $dumpfile(file_name);",
        "      $dumpvars(0, bench.dut);",
        "      $display(\"IDLE_POWER dump from %0.3f ns\", $realtime);",
        "      #(end_ns - start_ns);",
        "      $display(\"IDLE_POWER dump to %0.3f ns\", $realtime);",
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    with open(f"{work}/idle_power_top.sv", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(f"{work}/bench.args", "w") as handle:
        handle.write("\n".join([f"-y {directory}" for directory in directories]
                               + [f"+incdir+{path}" for path in includes]
                               + [f"+define+{name}" for name in bench.get("defines", [])]
                               + packages + bench_files) + "\n")
    # The bench takes its clock from +period_ns, which comes last, as in the sign-off's runs
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if not clocks:
        fail(f"no clock clk in {design_path}")
    with open(f"{work}/plusargs", "w") as handle:
        handle.write(" ".join(bench.get("plusargs", []) + [f"+period_ns={clocks[0]['period_ns']}"]) + "\n")
    print(f"idle_power: bench {bench['top']} from {len(bench_files)} files, {len(cells)} cell kinds")


# Read the windows from the workload run and check that it passed
def figures(log):
    found = {}
    passed = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\S+) (-?[0-9.]+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if line.startswith("BENCH PASS"):
                passed = True
    if not passed:
        fail(f"the workload run did not pass on this netlist (see {log})")
    missing = [name for name in WINDOWS if name not in found]
    if missing:
        fail(f"the workload run printed no {' '.join(missing)}")
    full_start, full_end, idle_start, idle_end = (found[name] for name in WINDOWS)
    if not (0 <= full_start < full_end and 0 <= idle_start < idle_end):
        fail(f"empty window: full {full_start} to {full_end} ns, idle {idle_start} to {idle_end} ns")
    print(" ".join(f"{value:g}" for value in (full_start, full_end, idle_start, idle_end)))


# Check that a dump covered its window
def dumped(log, start, end):
    seen = []
    with open(log) as handle:
        for line in handle:
            match = re.match(r"IDLE_POWER dump (from|to) ([0-9.]+) ns", line)
            if match:
                seen.append(float(match.group(2)))
    if len(seen) != 2 or abs(seen[0] - float(start)) > 1 or abs(seen[1] - float(end)) > 1:
        fail(f"the dump run did not cover {start} to {end} ns (see {log})")


# Give the standard-cell power of a window: every group but macros and pads
def cell_power(report):
    with open(report) as handle:
        try:
            groups = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"unparsed power report {report}: {error}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups or "total" not in groups[group]:
            fail(f"power report {report} has no {group} total")
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    parts = ", ".join(f"{group.lower()} {groups[group]['total'] * 1e3:.3f}"
                      for group in ("Sequential", "Combinational", "Clock", "Macro"))
    return cells, parts


# Count the rising edges at the input and output of every clock gate in a dump
# Verilator gives one code to signals it proves equal, so several gates can share a code.
def gate_edges(netlist, vcd):
    with open(netlist) as handle:
        found = re.findall(r"^\s*ICG[A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", handle.read(), re.M)
    gates = [name.lstrip("\\") for name in found]
    if not gates:
        fail(f"no clock gate (ICG cell) in {netlist}")
    if not os.path.isfile(vcd):
        fail(f"no {vcd}")
    codes = {}
    scope = []
    with open(vcd) as handle:

        # Find the gates' pins in the header
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                break
            if words[0] == "$scope" and len(words) == 4:
                scope.append(words[2])
            elif words[0] == "$upscope" and scope:
                scope.pop()
            elif words[0] == "$var" and len(words) in (6, 7) and words[-1] == "$end":
                if scope[:-1] == DUT_SCOPE and scope[-1] in gates and words[4] in ("CLK", "GCLK"):
                    codes[(scope[-1], words[4])] = words[3]
            elif words[0] not in ("$version", "$timescale", "$date", "$comment") or words[-1] != "$end":
                fail(f"unparsed line in the header of {vcd}: {line.strip()}")
        else:
            fail(f"{vcd} ends in its header")
        for gate in gates:
            for pin in ("CLK", "GCLK"):
                if (gate, pin) not in codes:
                    fail(f"no {pin} of clock gate {gate} in {vcd}")

        # Count the changes to 1 after the first value, and any unknown value
        values = {code: None for code in codes.values()}
        rises = {code: 0 for code in codes.values()}
        unknown = set()
        times = 0
        for line in handle:
            if line[0] in "01xzXZ":
                code = line[1:].strip()
                if code in values:
                    if line[0] == "1" and values[code] not in (None, "1"):
                        rises[code] += 1
                    if line[0] not in "01":
                        unknown.add(code)
                    values[code] = line[0]
            elif re.match(r"#[0-9]+\s*$", line):
                times += 1
            elif not re.match(r"([bBrR]\S+ \S+|\$(dumpvars|dumpall|dumpon|dumpoff|end))?\s*$", line):
                fail(f"unparsed line in {vcd}: {line.strip()}")
    if not times:
        fail(f"{vcd} holds no time steps")
    return [(gate, rises[codes[(gate, "CLK")]], rises[codes[(gate, "GCLK")]], codes[(gate, "GCLK")] in unknown)
            for gate in gates]


def verdict(full_report, idle_report, netlist, idle_vcd):
    full, full_parts = cell_power(full_report)
    idle, idle_parts = cell_power(idle_report)
    print(f"idle_power: full load {full * 1e3:.3f} mW of standard cells ({full_parts} mW)")
    print(f"idle_power: idle {idle * 1e3:.3f} mW of standard cells ({idle_parts} mW)")
    if full <= 0:
        fail("full-load power is not positive")
    ratio = 100.0 * idle / full
    failures = []
    if ratio > LIMIT_PERCENT:
        failures.append(f"idle {idle * 1e3:.3f} mW is {ratio:.1f}% of full load {full * 1e3:.3f} mW, "
                        f"over {LIMIT_PERCENT:.0f}%")

    # Hold every clock gate closed at idle
    # A gate whose clock does not run in the window shows no edges whatever its enable, so it fails too.
    gates = gate_edges(netlist, idle_vcd)
    for gate, clock, passed, unknown in gates:
        print(f"idle_power: clock gate {gate} passes {passed} of {clock} clock edges in the idle window")
        if unknown:
            failures.append(f"clock gate {gate} has an unknown output in the idle window")
        elif not clock:
            failures.append(f"clock gate {gate} sees no clock edges in the idle window")
        elif passed:
            failures.append(f"clock gate {gate} passes {passed} edges in the idle window")
    for message in failures:
        print(f"CHECK FAIL idle_power: {message}")
    if failures:
        return 1
    print(f"CHECK PASS idle_power: idle {idle * 1e3:.3f} mW is {ratio:.1f}% of full load {full * 1e3:.3f} mW "
          f"(limit {LIMIT_PERCENT:.0f}%, standard cells only), all {len(gates)} clock gates closed in the idle window")
    return 0


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif len(sys.argv) == 3 and sys.argv[1] == "figures":
        figures(sys.argv[2])
    elif len(sys.argv) == 5 and sys.argv[1] == "dumped":
        dumped(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 6 and sys.argv[1] == "verdict":
        sys.exit(verdict(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5]))
    else:
        fail("usage: idle_power.py prepare DESIGN WORK NETLIST MODEL... | figures LOG | dumped LOG START END"
             " | verdict FULL IDLE NETLIST IDLE_VCD")
