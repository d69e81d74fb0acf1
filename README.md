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

![Routed base revision (run r12), signal layers M2 to M7](doc/pictures/base_routed.png)

The picture shows the routed base revision of run r12, drawn from its GDS by
`make picture`: the six store banks in one row above the south band (the
areas free of lower-layer wiring), the lookahead register files in the
north-east corner, and the M6 and M7 supply straps, M7 every 10.8 um. The
placement of run r05 is in [doc/pictures/base_placed.png](doc/pictures/base_placed.png).

## Status

The RTL of the base revision is frozen at commit `12fd5aa` (see the
specification, RTL freeze). Run r12 took it from synthesis to GDS with the
flow of commit `15f12ae`, and `make signoff` ran once end to end on it:

```
SIGNOFF PASS gerenuk_pps-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
```

The base revision is signed off. These 29 checks of the sign-off command
passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, goals and faults. These were not applicable: antenna (the kit has no
antenna rules), levels (flat), frozen and rebuilt (nothing listed), and
record (the first record, written to `runs/signoff.csv`). Every own check
passed. The pending list, `signoff/pending`, is empty. DRC ran the kit's deck
on 65 of the die's 325 windows and left 38,389 markers in 15 rules that stock
blocks break too unjudged; LVS traced the GDS's metal and vias to the cells'
pins, since the kit has no LVS deck, with the SRAMs as black boxes of their
LEF pins. The final revision (least-recently-used victim choice) is not
started.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | +7.3 ps func SS; +219.2 ps TT, +320.3 ps FF (sign-off) | r12 |
| Hold at SS and FF | no violation | +14.4 ps SS, +8.8 ps TT, +1.9 ps FF in both modes (sign-off), after 64 RVT swaps in the ECO | r12 |
| Scan shift clock | 10 ns | setup +683.9 ps SS, +819.5 ps TT, +898.5 ps FF; hold as above (sign-off) | r12 |
| Cells | about 50,000 | 74,832 after synthesis at DIR_ENTRIES = 48, the nearest setting; 79,614 routed | r12 |
| Sustained draws on hits | 2 a cycle | 2000 per kcycle | bench, workload |
| Fetch reads, different banks | 4 a cycle | 4000 per kcycle | bench, workload |
| Read latency without conflict | at most 6 cycles | 5 cycles | bench, workload |
| Outline | about 2:1, long edges north and south | die 241.92 x 123.12 um, core 237.6 x 118.8 um | r12 |
| Utilization, base | 51% starting | 51.8% after placement, 54.6% routed; regions at most 57.9% | r12 |
| SLVT share | at most 35% of cells | 0.2% of 79,759 cells (`scripts/slvt_share.tcl`) | r12 |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations | r12 |
| Static IR drop | 3% per rail | 1.36% VDD, 1.60% VSS (sign-off, fed at the 22 M9 straps of each rail) | r12 |
| Idle power | at most 15% of full load | 12.4%: 2.658 mW idle against 21.501 mW, all 10 clock gates closed at idle (`scripts/idle_power`) | r12 |
| Scan | full scan, func and shift | 16 chains stitched by placement, 9,401 flops; all 16 shift through in order (`scripts/scan_flush`) | r12 |
| Coverage | 90% of lines and branches | 100% and 100% | r10 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20; survivors 7 and 110 proved equivalent | r10, r12 |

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

- Hold at FF has 1.9 ps left in both modes, on a scan-in path where the
  ECO's second round found no buffer or inverter left to swap. A larger
  margin needs the routed repair of the ECO (`ECO_ROUTED_REPAIR = 1`), whose
  detailed route has run end to end only on a small design. The worst input
  slew is 310.7 ps against 320 ps.
- The ECO's hold swaps put 64 RVT buffers and inverters in the netlist, and
  fill adds RVT filler beside them; every other cell is LVT or SLVT, and no
  repair step may pick an RVT cell.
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
