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

![Routed base revision (run r11), signal layers M2 to M7](doc/pictures/base_routed.png)

The picture shows the routed base revision of run r11, drawn from its GDS by
`make picture`: the six store banks in one row above the south band (the
areas free of lower-layer wiring), the lookahead register files in the
north-east corner, and the M6/M7 supply straps. The placement of run r05 is
in [doc/pictures/base_placed.png](doc/pictures/base_placed.png).

## Status

The RTL of the base revision is frozen at commit `12fd5aa` (see the
specification, RTL freeze). Run r11 took it from synthesis to GDS with a
clean detailed route; its sign-off result is given below with its pending
list. The base revision is **not signed off**: the verdict is not SIGNOFF
PASS. The final revision (least-recently-used victim choice) is not started.

Run r11 ran the steps of `make signoff` with the flow of commit `2fd5174`:
`make place`, `make final` (clock trees, routing, ECO, fill and GDS) and
`make views`, then `make signoff-command` and `make signoff-own` side by side,
and `make signoff-summary`. The target runs the same steps one after another;
it has not yet run in a single invocation. The sign-off command had not
finished its `faults` and `record` checks when this pass was recorded, so it
gave no verdict line yet, and `runs/signoff.csv` is not committed; the other
checks' results are below.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, drc, lvs,
corners, parasitics, clocks, sdc, constrained, exceptions, goals;
still running: faults, record;
not applicable: antenna (the kit has no antenna rules), levels (flat),
frozen and rebuilt (nothing listed). Every own check passed: scan shift
through all 16 chains (9,401 flops), no control output unknown after reset,
idle power 12.4% of full load, 0.3% SLVT, utilization 51.8% placed, and no
region over 59.1% routed. The pending list, `signoff/pending`:

| Check | Miss | Cause and remedy |
|---|---|---|
| slack | hold -0.12 ps func FF (1 endpoint); -2.6 ps shift FF, -1.1 ps shift TT (`scan_en` to SE, 13 and 6 endpoints) | 15 ps of hold margin at global route fell short after extraction; the ECO's routed hold repair is off in this pass |
| electrical | input slew 346.6 ps against 320 ps at SS on 3 pins of two placement buffers | no buffer can be added without the routed repair |
| ir | static drop 5.38% (VDD) and 5.47% (VSS) against 3%, at the lookahead register files in the north-east corner | the last M7 to M9 straps stand about 14 um from the east core edge; the grid needs an upper strap over the register files, a floorplan change |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | +7.9 ps func SS (sign-off), after 85 threshold swaps in the ECO | r11 |
| Hold at SS and FF | no violation | func: +14.7 ps SS, +4.6 ps TT, -0.1 ps FF; shift: +11.3 ps SS, -1.1 ps TT, -2.6 ps FF (sign-off); pending | r11 |
| Cells | about 50,000 | 74,832 after synthesis at DIR_ENTRIES = 48, the nearest setting; 81,790 routed | r11 |
| Sustained draws on hits | 2 a cycle | 2000 per kcycle | bench, workload |
| Fetch reads, different banks | 4 a cycle | 4000 per kcycle | bench, workload |
| Read latency without conflict | at most 6 cycles | 5 cycles | bench, workload |
| Outline | about 2:1, long edges north and south | die 241.92 x 123.12 um, core 237.6 x 118.8 um | r11 |
| Utilization, base | 51% starting | 51.8% after placement, 55.4% routed | r11 |
| SLVT share | at most 35% of cells | 0.3% of 81,935 cells (`scripts/slvt_share.tcl`) | r11 |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations | r11 |
| Static IR drop | 3% per rail | 5.38% VDD, 5.47% VSS at the north-east register files (sign-off); pending | r11 |
| Idle power | at most 15% of full load | 12.4%: 2.670 mW idle against 21.592 mW (`scripts/idle_power`) | r11 |
| Scan | full scan, func and shift | 16 chains stitched by placement; all 16 shift through in order (`scripts/scan_flush`) | r11 |
| Coverage | 90% of lines and branches | 100% and 100% | r10 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | r10 |

Figures from the bench come from `signoff run signoff/gerenuk_pps.toml --only
design,bench` on the RTL of commit `12fd5aa`. The run records are in
[runs/](runs/README.rst).

## Test command

```
make ci
```

It runs `signoff run signoff/gerenuk_pps.toml --only lock,design,bench,coverage,mutants`, the
equivalence proofs of the surviving mutants (`make proofs`, about 12 minutes,
see `tests/proofs/README.rst`), the base revision's flow through global
placement with its constraint checks in both modes, `signoff run --early` on
the placed database, and the project's floorplan, scan and SLVT checks.
`.ci/run` calls it.

## Sign-off

```
make signoff
```

It builds the base revision through placement, clock trees, routing, the
timing ECO, fill, GDS and the hand-off views (`make place`, `make final`,
`make views`), runs `signoff run signoff/gerenuk_pps.toml` on it in both modes
at the slow and fast corners, then the project's own checks on the routed
database: the scan shift through every chain (`scripts/scan_flush`), the
four-state reset simulation (`scripts/reset_xcheck`), the idle-power ratio
(`scripts/idle_power`), the SLVT share (`scripts/slvt_share.tcl`), and the
floorplan, pin, region-density and chain rules (`scripts/check_floorplan.tcl`,
on the routed database and, for the starting utilization, on the placed one).
The sign-off command and the own checks run side by side. It fails on any miss
that `signoff/pending` does not list. The constraints set no transition limit
on clock paths, so no own check reads the slew at the clock-tree pins; the
`clocks` check of sign-off reads it at the register clock pins. The idle-power
check also fails on any clock gate that passes a clock edge in the idle
window. The routing stage runs on 12 threads and needs about 26 GB of memory.

## Tools

The project needs the `signoff` command installed on the machine. It is the
project's sign-off, and only its SIGNOFF PASS counts as signed off. The flow
uses OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with its
built-in slang front end, OpenSTA and KLayout. The bench runs in Verilator, and
the four-state reset check and the scan shift simulation in Icarus Verilog.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gerenuk_pps.sv` is the top |
| `model/` | reference model used by the bench as its scoreboard |
| `tb/` | top-level bench, its L2, renderer and cluster models, the macro models and the clock-gate cell model |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the flow's settings by stage, its Tcl library, and the sign-off target |
| `scripts/` | the project's own checks: reset four-state, scan shift, floorplan rules, SLVT share, idle power |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, pictures |
| `runs/` | table and records of the runs, and the recorded sign-off figures |
| `tests/` | the deliberate faults that each check must catch, and the equivalence proofs of surviving mutants |

## Open items

- The three pending misses above. The hold and slew misses need the routed
  repair of the ECO (`ECO_ROUTED_REPAIR = 1`), whose detailed route has run
  end to end only on a small design; on the block it reached iteration 0 with
  58 violations before it was stopped for memory. The drop needs an upper
  strap near the east edge, which rebuilds the block from the floorplan.
- The clock library names each SRAM leaf buffer and its net alike; the ECO
  renames the nets, and the library keeps the names until the trees are built
  again.
- Of the mutant survivors, 7 and 110 are proved equivalent (`make proofs`).
  Mutant 23 (the release unit's guard on the remaining draw count) is not
  proved and no port sequence is known to reach it. Mutant 91 holds the
  scanner's clock gate open, which the idle-power check catches on the same
  change made in the routed netlist (ratio 16.9% and 1000 edges passed at
  idle, on run r11's database); the RTL mutant itself was not built. Mutant
  102 changes the scanner's gate for single cycles around a stop and a burst
  start, which neither the ports nor the idle window show.
- The final revision (least-recently-used victim choice) is not started.
