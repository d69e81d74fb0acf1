# Gerenuk-PPS

Gerenuk-PPS is the program prefetch scheduler of the GPU command processor. It
reads the binned draw list of a frame over a 128-bit AXI4 read master, keeps a
directory of the vertex and fragment programs that the upcoming draws need,
loads each missing program into a program store of SRAM banks, and releases
the draws to the renderer in order once their programs are resident. Four
shader-cluster fetch ports read instructions out of the store through a
128-bit crossbar, and an AXI4-Lite port on a half-rate clock controls it. The
block is implemented flat in ASAP7 at 850 MHz as the level `gerenuk_pps`, with
DIR_ENTRIES = 48, six 256x128 store banks and two 128x64 lookahead register
files.

![Placement of the base revision (run r05)](doc/pictures/base_placed.png)

The picture shows the placed base revision: the store banks in one row above
the south band, the lookahead register files in the north-east corner, and the
directory, victim select and release unit in the east region by the renderer
pins.

## Status

The base revision is placed and meets setup at SS with ideal clocks (run
r05). Its clock trees and global route meet setup and hold at SS and FF with
no overflow (run r06, on the RTL one commit before the victim-tree change).
It has no detailed routing, GDS or full sign-off run yet, so it is **not
signed off**, and the final revision (least-recently-used victim choice) is
not started.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | WNS +15.5 ps at placement, ideal clocks | r05 |
| Hold at SS and FF | no violation | +9.0 ps at SS and +5.0 ps at FF after global route | r06 |
| Cells | about 50,000 | 74,206 after synthesis at DIR_ENTRIES = 48, the nearest setting | r05 |
| Sustained draws on hits | 2 a cycle | 2000 per kcycle | bench, workload |
| Fetch reads, different banks | 4 a cycle | 4000 per kcycle | bench, workload |
| Read latency without conflict | at most 6 cycles | 5 cycles | bench, workload |
| Outline | about 2:1, long edges north and south | die 241.92 x 123.12 um, core 237.6 x 118.8 um | r03 |
| Utilization, base | 51% | 51.8% after placement | r05 |
| SLVT share | at most 35% of cells | 0% at placement | r05 |
| Signal layers | M1 to M7 | M2 to M7 in the flow; not routed yet | none |
| Static IR drop | 3% per rail | not measured | none |
| Idle power | at most 15% of full load | not measured | none |
| Scan | full scan, func and shift | 16 chains stitched by placement | r03 |

Figures from the bench come from `signoff run signoff/gerenuk_pps.toml --only
design,bench` on commit `12fd5aa`. The run records are in [runs/](runs/README.rst).

## Test command

```
make ci
```

It runs `signoff run signoff/gerenuk_pps.toml --only lock,design,bench,coverage,mutants`, the
base revision's flow through global placement with its constraint checks in
both modes, `signoff run --early` on the placed database, and the project's
floorplan, scan and SLVT checks. `.ci/run` calls it.

## Tools

The project needs the `signoff` command installed on the machine. It is the
project's sign-off, and only its SIGNOFF PASS counts as signed off. The flow
uses OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with its
built-in slang front end, and OpenSTA. The bench runs in Verilator, and the
four-state reset check and the scan shift simulation in Icarus Verilog.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gerenuk_pps.sv` is the top |
| `model/` | reference model used by the bench as its scoreboard |
| `tb/` | top-level bench, its L2, renderer and cluster models, the macro models and the clock-gate cell model |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the flow's settings by stage and its Tcl library |
| `scripts/` | the project's own checks: reset four-state, scan shift, floorplan rules, SLVT share, idle power |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | table and records of the runs |
| `tests/` | inputs of the project's own tests and the deliberate faults that each check must catch |

## Open items

- Clock trees, routing, GDS, the hand-off views and a full sign-off run of the
  base revision.
- Coverage in CI, and better tests for the five surviving mutants of run r07.
- The idle-power ratio, IR drop and hold at FF.
- The final revision.
