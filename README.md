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
files, in two revisions that differ only in the choice of a victim slot: the
base revision takes the oldest allocation, and the final revision the least
recently used slot (`pps_victim_lru`, selected by the define `PPS_FINAL`). The
final keeps the base's outline, pins, macros and power grid.

## Release 1.1

Release 1.1 is commit `d14148d`; the commits after it change only
documents. One `make signoff SIGNOFF_FLAGS=--release` of the project's clean
checkout, with an empty build folder, built both revisions and judged them
with nothing run again or changed by hand (run r18,
[runs/r18-release.rst](runs/r18-release.rst)). It took 4 h 32 min of wall
time (16,362 s), and the memory in use peaked at 40.8 GB of the machine's
47.2 GB:

```
SIGNOFF PASS gerenuk_pps-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS gerenuk_pps-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Every own check passed on both revisions, and the pending list
(`signoff/pending`) is empty. The sign-off figures of both revisions equal
run r16's, which `runs/signoff.csv` records, and the detailed routes found
the same violations at every iteration. The final's abstract equals the
base's in size, site and every pin (`make handoff`, run r18).

Release 1.0 is commit `02eabd0` (run r14, [runs/r14-release.rst](runs/r14-release.rst)),
and stays buildable from it. Its `make signoff` ran out of memory while the
final routed beside the base's checks, so the base's half ran again by hand;
its final revision made slots released in the same cycle takeable one a
cycle (review R-1).

![Routed base revision (run r14), signal layers M2 to M7](doc/pictures/base_routed.png)

The base revision, drawn from its GDS by `make picture`: the six store banks
in one row above the south band (the areas free of lower-layer wiring), the
lookahead register files in the north-east corner, and the M6 and M7 supply
straps, M7 every 10.8 um. The placement of run r05 is in
[doc/pictures/base_placed.png](doc/pictures/base_placed.png).

![Routed final revision (run r16), signal layers M2 to M7](doc/pictures/final_routed.png)

The final revision of release 1.1 (drawn from run r16's GDS; run r18's GDS
draws the same picture, byte for byte), with the one-cycle select of the
victim choice, has the same outline, macros, pins and straps, with denser
logic in the east region.

## Targets and results

Both columns are release 1.1's: run r18 at commit `d14148d` gave every
sign-off figure below, equal to run r16's at commit `dc21719` (the
recorded figures in `runs/signoff.csv`). The own checks' figures are run
r18's too. The base's figures equal release 1.0's (run r14, commit
`02eabd0`); release 1.0's final figures are in run r14's record.
Timing is the sign-off command's (`signoff run --release`), in both modes at
SS (0.63 V, 100 C), TT and FF. Figures of paths at the SRAM pins, and the
power and drop, rest on the SRAM models' typical views and assumed power, so
they are estimates.

| Target | Specification | Base revision (r18, `d14148d`) | Final revision (r18, `d14148d`) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | setup +7.3 ps SS, +219.2 ps TT, +320.3 ps FF (sign-off) | setup +20.2 ps SS, +192.2 ps TT, +273.1 ps FF (sign-off), after 161 SLVT swaps in the ECO |
| Hold at SS, TT and FF | no violation | +14.4 ps SS, +8.8 ps TT, +1.9 ps FF, both modes (sign-off) | +17.8 ps SS, +10.2 ps TT, +3.9 ps FF, both modes (sign-off), after 140 RVT swaps and 5 hold buffers |
| Scan shift clock | 10 ns | setup +683.9 ps SS, +819.5 ps TT, +898.5 ps FF (sign-off) | setup +679.8 ps SS, +816.4 ps TT, +896.3 ps FF (sign-off) |
| Input slew at SS | 320 ps | met; worst 310.7 ps, a margin of 9.3 ps (sign-off) | met; worst 297.7 ps, a margin of 22.3 ps (sign-off), after the ECO split the one net over the limit |
| Cells | about 50,000 | 74,832 after synthesis at DIR_ENTRIES = 48, the nearest setting; 79,759 routed (sign-off) | 85,127 after synthesis, 13.8% over the base (the statement of work's estimate: about 8%); 89,833 routed (sign-off) |
| Sustained draws on hits | 2 a cycle | 2000 per kcycle (bench) | 2000 per kcycle (bench) |
| Fetch reads, different banks | 4 a cycle | 4000 per kcycle (bench) | 4000 per kcycle (bench) |
| Read latency without conflict | at most 6 cycles | 5 cycles (bench) | 5 cycles (bench) |
| Outline | about 2:1, long edges north and south; final equal to base | die 241.92 x 123.12 um (29,785 um2), core 237.6 x 118.8 um (sign-off) | equal to the base: frozen check of outline, pins, pin order, ports, macros and taps (sign-off); abstracts equal (`make handoff`, r18) |
| Utilization | 51% base, about 55% final, at placement | 51.8% placed, 54.6% routed (`scripts/check_floorplan.tcl`) | 57.4% placed, 60.3% routed (`scripts/check_floorplan.tcl`); east region 60.5% placed (r15, the same placement), 62.0% routed |
| SLVT share | at most 35% of cells | 0.2% of 79,759 cells (`scripts/slvt_share.tcl`) | 0.3% of 89,833 cells (`scripts/slvt_share.tcl`) |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations (sign-off) | M2 to M7, 0 router violations (sign-off) |
| Static IR drop, estimate | 3% per rail | 1.36% VDD, 1.60% VSS (sign-off, r14; 1.60% at most in r16) | 1.60% at most (sign-off) |
| Idle power, estimate | at most 15% of full load | 12.4%: 2.658 of 21.501 mW, all 10 gates closed at idle (`scripts/idle_power`) | 11.6%: 2.620 of 22.624 mW, all 10 gates closed at idle (`scripts/idle_power`) |
| Scan | full scan, func and shift | 16 chains, 9,401 flops, all shift through in order (`scripts/scan_flush`) | 16 chains, 10,043 flops, all shift through in order (`scripts/scan_flush`) |
| Coverage | 90% of lines and branches | 100% and 100% (sign-off) | 100% and 100% (sign-off) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (sign-off); survivors 7, 23 and 110 proved equivalent, 91 and 102 proved at the scanner's outputs (`make proofs`) | 28 of 30, 17 of 20 (sign-off); survivors 7, 24, 91, 99 and 104, the base's five, none in `pps_victim_lru` |

The bench figures come from the sign-off command's bench check of each
revision, and the run records are in [runs/](runs/README.rst).

## Changes in release 1.1

The final revision's victim select now rebuilds its ready list in every
cycle from the four least recently used eligible slots, so that every slot
can be taken one cycle after it becomes eligible, as the statement of work's
Final RTL drop requires (review R-1, closed; Gerenuk-PPS specification,
Victim select). The bench checks every take of the final against the least
recently used qualifying slots in every run (`tb/pps_victim_check.sv`), and
fails on release 1.0's select. A second reading of the new rule added R-9 to
R-15 to the design review, all fixed in the text. Synthesis gives the final
85,127 cells, 13.8% over the base, against the statement of work's estimate
of about 8% (run r15). Mutants 91 and 102 (final 99) are proved equivalent
at the scanner's outputs, and the scanner's gating rule is proved on its RTL
(`make proofs`). `make signoff` builds both revisions before it starts any
check, and every detailed route, the ECOs' patch routes included, takes the
route lock. `make ci` runs its parts side by side: `.ci/run` on a clean
clone of commit `765013b` passed in 1,089 s, of `dc21719` in 1,137 s
beside the sign-off checks, and of `c5ef0c1` (release 1.1's documents) in
824 s with an empty HOME (2,138 s before).

Run r15 ([runs/r15-final-one-cycle-select.rst](runs/r15-final-one-cycle-select.rst))
built the new final in the base floorplan: 57.4% placed (window 53% to 58%),
east region 60.5%, no global-route overflow, the select's worst path +120.6
ps at placement. Run r16
([runs/r16-slew-split-both-signed-off.rst](runs/r16-slew-split-both-signed-off.rst))
mended its one slew miss, the scan enable of the scanner's clock gate (one
load 174 um from its driver, 332.5 ps against 320 ps), with a buffer halfway
along (commit `6c2f5b9`), and signed off both revisions in the project's
checkout with the release bars; the base is release 1.0's layout, unchanged:

```
SIGNOFF PASS gerenuk_pps-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS gerenuk_pps-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Every own check passed on both. The final's ECO made 161 SLVT, 2 slew and
140 RVT swaps and added one slew buffer, one split buffer and five hold
buffers; the select's worst path is +34.4 ps after it. Run r18 then built
and signed off both revisions from a clean checkout by one `make signoff`
(above).

## Open

Open, and listed here because no check fails on them:

- `make signoff` fits six hours only on a machine as fast as run r18's. There
  it took 4 h 32 min; the same flow took 18,769 s to both GDS in run r17
  ([runs/r17-release.rst](runs/r17-release.rst)) on a slower machine of the
  same kind, about 6 h 32 min with the checks. Two parts of the order cost
  time and were not changed: the base's checks wait for the final's build
  (84 minutes in run r18), since a detailed route holds 26.4 to 29.4 GB and
  the checks beside it would need a memory bound; and the final ECO's patch
  route sweeps the whole block for its 14 nets (about 24 minutes at 29.4 GB).
  The checks of both revisions with their views reached 40.8 GB of 47.2 GB
  in run r18 (36.0 GB in run r16), so no route can run beside them.
- The global-route parasitic estimate misses via resistance; a fitted
  correction made hold repair at global route run away, so it is not applied
  (run r15).
- The bench's take check bounds each pair's lookup cycle from the ports
  (the sign-off rules keep the bench outside the design), so about 18% of
  the final's takes are judged against a window of cycles rather than one.
- The base revision can stall a waiting pair while an eligible slot exists
  (review R-3, found by reading, specified as the base's behaviour, not
  reproduced in the bench); its RTL is frozen.
- Margins are thin where the ECO closed them: hold at FF keeps 1.9 ps (base)
  and 3.9 ps (final), and the base's worst slew 9.3 ps. The ECO's patch route
  runs over the whole block and takes as much memory (30 GB) as the first
  detailed route.
- The ECO's hold swaps put RVT buffers and inverters in the netlist, and
  fill adds RVT filler beside them; no repair step may pick an RVT cell.
- The clock library names each SRAM leaf buffer and its net alike; the ECO
  renames the nets.
- Mutant survivors (the same five in both revisions): 7, 23 (final 24) and
  110 (final 104) are proved equivalent (`make proofs`; 23 under the AXI4
  read rules). Mutants 91 and 102 (final 99) act on the scanner's clock gate
  and are proved equivalent at the scanner's outputs, 102 under an assumed
  read master and no program load from a frame start to 4 cycles after it,
  which is argued in `tests/proofs/README.rst` but not proved on the whole
  block. The bench cannot kill them: the sign-off rules forbid a bench that
  reaches inside the design, and no port shows the gate.
- DRC ran the kit's deck on 65 of the die's 325 windows and left the markers
  in 15 rules that stock blocks break too unjudged; LVS traced the GDS's
  metal and vias to the cells' pins, since the kit has no LVS deck, with the
  SRAMs as black boxes of their LEF pins.
## Test command

```
make ci
```

It runs four parts side by side: `signoff run signoff/gerenuk_pps.toml
--only lock,design,bench,coverage,mutants` for each revision (`-D
variant=base` and `-D variant=final`, 5 cores each), the equivalence proofs
of the surviving mutants (`make proofs`, up to four at once, about 10
minutes, see `tests/proofs/README.rst`), and the base revision's flow through
global placement with its constraint checks in both modes, then `signoff run
--early` on the placed database and the project's floorplan, scan and SLVT
checks. `.ci/run` calls it.

## Sign-off

```
make signoff
```

It builds both revisions side by side through placement, clock trees,
routing (the two routes take turns), the timing ECO, fill and GDS (`make
place`, `make final`, with `VARIANT=base` and `VARIANT=final`). Once both
builds have ended, it judges each revision: `signoff run
signoff/gerenuk_pps.toml -D variant=REVISION` in both modes at the slow,
typical and fast corners, then the project's own checks on the routed
database: the scan shift through every chain (`scripts/scan_flush`), the
four-state reset simulation (`scripts/reset_xcheck`), the idle-power ratio
(`scripts/idle_power`), the SLVT share (`scripts/slvt_share.tcl`), and the
floorplan, pin, region-density and chain rules (`scripts/check_floorplan.tcl`,
on the routed database and, for the starting utilization, on the placed
one). The final's sign-off adds a frozen check of its outline, pins, pin
order, ports, macros and taps against the base's routed database (`make
frozen-start` reduces that database to its macros and taps). Beside the
checks, `make views` writes each revision's hand-off views (GDS, abstract,
Liberty and SPEF at SS, TT and FF, netlists, SDC by mode, and the clock-tree
report of `scripts/clock_tree_report.tcl`), and `make handoff` compares the
final abstract with the base's (`scripts/compare_lef.py`). It fails on any
miss that `signoff/pending` does not list, and a revision whose build failed
is not judged. `make signoff-revision VARIANT=REVISION` builds and judges one
revision. The constraints set no transition limit on clock paths, so no own
check reads the slew at the clock-tree pins; the `clocks` check of sign-off
reads it at the register clock pins. The idle-power check also fails on any
clock gate that passes a clock edge in the idle window.

Detailed routing, and the ECO's patch route, run on 12 threads and need up
to 30 GB of memory, so they take turns through one lock. In run
r14 the base's checks and views ran beside the final's detailed route, needed
more than the machine's 47 GB, and the base's half had to run again
afterwards. `make signoff` now starts the checks and views only when both
builds have ended, samples the memory in use every 15 s
(`scripts/memory_log`, into `build/signoff/memory.log`, with the peak at the
end), and records the wall time and peak memory of every stage
(`build/flow/logs/asap7/gerenuk_pps/REVISION/STAGE.time`), of each own check
(`build/signoff/own/REVISION/CHECK.time`) and of the sign-off command
(`build/signoff/REVISION.time`). In run r18 this order ran as one command
from a clean checkout in 4 h 32 min, with the memory in use at 40.8 GB at
most; run r17, on a slower machine of the same kind, took 18,769 s to both
GDS and was cut early in the checks. The integration
notes for the person who places the block are in `doc/integration.rst`.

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
| `scripts/` | the project's own checks: reset four-state, scan shift, floorplan rules, SLVT share, idle power, abstract comparison, clock-tree report |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, pictures |
| `runs/` | table and records of the runs, and the recorded sign-off figures |
| `tests/` | `cases/`: the deliberate faults that each check must catch; `proofs/`: the equivalence proofs of surviving mutants |
