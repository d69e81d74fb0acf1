#!/usr/bin/env python3
# Reset X-check bench and log

import fnmatch
import re
import sys

# Wide data buses may stay unknown after reset
DATA_PORTS = [
    "m_axi_araddr",
    "m_axi_arlen",
    "fp[0-9]_rsp_data",
    "ren_draw",
    "ren_vslot",
    "ren_fslot",
    "s_axil_rdata",
]

# Resets and samples of the bench, which runs clk at the design description's period
RESET_CYCLES = 16
CHECK_CYCLES = 8


def fail(message):
    print(f"reset_xcheck: {message}")
    sys.exit(1)


# Read the top's ports from the output of yosys portlist
def read_ports(path):
    ports = []
    module = None
    port_line = re.compile(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("module "):
                module = line.split()[1]
                continue
            match = port_line.match(line)
            if not match:
                fail(f"unparsed port line: {line}")
            direction, high, low, name = match.groups()
            ports.append((direction, int(high), int(low), name))
    if module is None or not ports:
        fail(f"no ports in {path}")
    return module, ports


# Write a bench that holds both resets and then samples every control output
def write_bench(ports_path, bench_path, period_ps):
    module, ports = read_ports(ports_path)
    names = {name for _, _, _, name in ports}
    for required in ("clk", "cfg_clk", "rst_n", "cfg_rst_n"):
        if required not in names:
            fail(f"top {module} has no port {required}")
    for pattern in DATA_PORTS:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in names):
            fail(f"data bus {pattern} named in the exclusions is not a port of {module}")
    half = period_ps // 2
    lines = [
        "`timescale 1ps/1ps",
        "module reset_xcheck_bench;",
        "  reg clk = 1'b0;",
        "  reg cfg_clk = 1'b0;",
        "  reg rst_n = 1'b0;",
        "  reg cfg_rst_n = 1'b0;",
        "  integer unknown = 0;",
        "  integer cycle;",
        "",
    ]
    connections = []
    control = []
    for direction, high, low, name in ports:
        if direction == "inout":
            fail(f"inout port {name} is not handled")
        if name in ("clk", "cfg_clk", "rst_n", "cfg_rst_n"):
            connections.append(f"    .{name}({name})")
            continue
        width = f"[{high}:{low}] "
        if direction == "input":
            lines.append(f"  wire {width}{name} = '0;")
        else:
            lines.append(f"  wire {width}{name};")
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in DATA_PORTS):
                control.append(name)
        connections.append(f"    .{name}({name})")
    if not control:
        fail("no control output to check")
    lines += [
        "",
        f"  {module} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Run clk, and cfg_clk rising with every other clk edge",
        f"  initial begin",
        f"    #{half};",
        f"    forever begin",
        f"      clk = ~clk;",
        f"      #{half};",
        f"    end",
        f"  end",
        f"  initial begin",
        f"    #{half};",
        f"    forever begin",
        f"      cfg_clk = ~cfg_clk;",
        f"      #{period_ps};",
        f"    end",
        f"  end",
        "",
        "  // Hold both resets, release them, then sample mid-cycle",
        "  initial begin",
        f"    repeat ({RESET_CYCLES}) @(posedge clk);",
        "    @(negedge clk);",
        "    rst_n = 1'b1;",
        "    cfg_rst_n = 1'b1;",
        f"    $display(\"XCHECK released resets after {RESET_CYCLES} clk cycles at %0t ps\", $time);",
        f"    for (cycle = 1; cycle <= {CHECK_CYCLES}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
    ]
    for name in control:
        lines += [
            f"      if (^{name} === 1'bx) begin",
            f"        $display(\"XCHECK unknown {name} cycle %0d value %b\", cycle, {name});",
            "        unknown = unknown + 1;",
            "      end",
        ]
    lines += [
        f"      $display(\"XCHECK cycle %0d checked\", cycle);",
        "    end",
        f"    $display(\"XCHECK done ports {len(control)} cycles {CHECK_CYCLES} unknown %0d\", unknown);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(bench_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"reset_xcheck: bench checks {len(control)} control outputs of {module}: {' '.join(control)}")


# Read the simulation log and give the verdict
def read_log(log_path):
    patterns = {
        "released": re.compile(r"^XCHECK released resets after \d+ clk cycles at \d+ ps$"),
        "unknown": re.compile(r"^XCHECK unknown (\S+) cycle (\d+) value (\S+)$"),
        "cycle": re.compile(r"^XCHECK cycle (\d+) checked$"),
        "done": re.compile(r"^XCHECK done ports (\d+) cycles (\d+) unknown (\d+)$"),
        "finish": re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
    }
    released = False
    cycles = 0
    done = None
    unknown = {}
    samples = 0
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            kind = next((key for key, pattern in patterns.items() if pattern.match(line)), None)
            if kind is None:
                print(f"CHECK FAIL reset_xcheck: unparsed simulation line: {line}")
                return 1
            match = patterns[kind].match(line)
            if kind == "released":
                released = True
                print(line)
            elif kind == "unknown":
                print(line)
                name, cycle, value = match.groups()
                samples += 1
                unknown.setdefault(name, (int(cycle), value))
            elif kind == "cycle":
                cycles = int(match.group(1))
            elif kind == "done":
                done = [int(value) for value in match.groups()]
    if not released or done is None or cycles != done[1]:
        print("CHECK FAIL reset_xcheck: simulation ended before the last check")
        return 1
    ports, total_cycles, count = done
    print(f"reset_xcheck: {ports} control outputs over {total_cycles} cycles after reset, {count} unknown samples")
    if count != samples:
        print(f"CHECK FAIL reset_xcheck: bench counted {count} unknown samples and printed {samples}")
        return 1
    if unknown:
        first = ", ".join(f"{name} (cycle {cycle}, {value})" for name, (cycle, value) in sorted(unknown.items()))
        print(f"CHECK FAIL reset_xcheck: {len(unknown)} control outputs X or Z after reset: {first}")
        return 1
    print(f"CHECK PASS reset_xcheck: {ports} control outputs known for {total_cycles} cycles after a {RESET_CYCLES}-cycle reset")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "bench" and sys.argv[4].isdigit() and int(sys.argv[4]) > 1:
        write_bench(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    elif len(sys.argv) == 3 and sys.argv[1] == "log":
        sys.exit(read_log(sys.argv[2]))
    else:
        fail("usage: reset_xcheck.py bench PORTS BENCH PERIOD_PS | log LOG")
