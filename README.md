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

Two revisions are delivered, and they differ only in the choice of a victim
slot. The base revision takes the oldest allocation. Since release 1.2 it is
the base after a functional ECO (`base_eco`) on the signed-off routed
database. The ECO adds a 48-bit hit mask to its victim select, because
release 1.1's base can hang a frame under legal port traffic (design review,
R-3), and, since run r25, a flag that keeps loaded slots out of the ready
list while a free slot remains, so that no new program evicts a loaded one
while free slots stand empty. The
final revision takes the least recently used slot (`pps_victim_lru`, selected
by the define `PPS_FINAL`). Release 1.3 adds a 950 MHz speed grade of the
final (`final_950`, 1.052 ns), built from the same RTL in the same floorplan.
All keep the base's outline, pins, macros and power grid.

![Floorplan of the 950 MHz grade (run r24): store banks and lookahead register files in dark blue; placement regions of the reports, south band in yellow, west strip in green, north band in blue, east region in lilac; fences of the four fetch ports' request cones in orange; pins of the L2 master on the north edge in red, fetch ports on the south edge in green, renderer on the east edge in purple, configuration, clocks, resets and scan on the west edge in black](doc/pictures/floorplan.png)

`make VARIANT=final_950 floorplan-picture` draws it from the placement; the
850 MHz revisions have the same outline, macros, regions and pins, without
the fences.

## Releases

Release 1.2 is commit `28450cc` (run r20, [runs/r20-release.rst](runs/r20-release.rst)):
one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty
build folder built the base, its functional ECO and the final in 3 h 37 min
and signed off the two delivered revisions, every own check passing:

```
SIGNOFF PASS gerenuk_pps-base_eco: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS gerenuk_pps-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Release 1.1 (commit `d14148d`, run r18) delivered the base without the ECO;
that base can hang a frame in R-3's case and is replaced by release 1.2's.

Release 1.2's ECO'd base can give a new program a loaded slot while free
slots remain, which evicts a resident program (no data is wrong and nothing
hangs). Run r25 ([runs/r25-base-eco-free-slots.rst](runs/r25-base-eco-free-slots.rst))
added the free-slot flag to the ECO, applied it to the base rebuilt on this
machine, and signed the result off at commit `9bea244`:

```
SIGNOFF PASS gerenuk_pps-base_eco: 31 passed; not applicable: antenna, rebuilt, levels
```

No ECO script or patch became unused: `flow/gerenuk_pps/base_eco.tcl` and
`eco/pps_victim.patch` now carry both the hit mask and the flag.

Release 1.3, which adds the 950 MHz grade, is not declared, and the grade is
deferred. It is built and routed at 1.052 ns (run r24, [runs/r24-grade-fences-port-clocks.rst](runs/r24-grade-fences-port-clocks.rst)),
but it is not signed off, and its three failing checks are listed in
`signoff/pending` with their figures. Its sign-off gave

```
SIGNOFF FAIL gerenuk_pps-final_950 (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record
```

with setup met at every corner (+2.4 ps at SS) and every class of the grade
closed, but one hold endpoint at FF 0.09 ps short, one pin 3.9 ps over the
slew limit, the port-register skew of the routed tree at 64.5 ps against
52.6 ps, and the clock-pin slew at TT at 60.7 ps against 60 ps; the ECO's
patch route also left 246 router violations. Two closure attempts have run
(runs r23 and r24). The three-revision `make signoff` has not run (see
Open).

## Targets and results

Figures of the ECO'd base are run r25's, within 2% of those that
`runs/signoff.csv` records (run r19, the sign-off's record check); the
final's are run r20's, equal to its record (run r16); the grade's are run r24's sign-off of its routed database, which
failed on hold at FF, one slew pin and the clock checks (port-register skew
64.5 ps against 52.6 on 8 of 991 registers, clock-pin slew 60.7 ps at TT on
4 pins). Timing is the sign-off
command's (`signoff run --release`), in both modes at SS (0.63 V, 100 C), TT
and FF. Figures of paths at the SRAM pins, and the power and drop,
rest on the SRAM models' typical views and assumed power, so they are
estimates.

| Target | Specification | Base after the ECO (run r25, `9bea244`) | Final revision (run r20, `28450cc`) | 950 MHz grade (run r24, `edc0235`; not signed off) |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | setup +13.0 ps SS, +217.6 ps TT, +320.8 ps FF (sign-off), after 28 SLVT swaps in the ECO | setup +20.2 ps SS, +192.2 ps TT, +273.1 ps FF (sign-off), after 161 SLVT swaps in the ECO | 1.052 ns, the grade's goal: setup +2.4 ps SS, +168.5 ps TT, +235.0 ps FF (sign-off, `period_ns` 1.052), after 981 SLVT swaps in the ECO |
| Hold at SS, TT and FF | no violation | +14.4 ps SS, +8.5 ps TT, +1.9 ps FF, both modes (sign-off) | +17.8 ps SS, +10.2 ps TT, +3.9 ps FF, both modes (sign-off) | +12.2 ps SS, +7.5 ps TT, -0.1 ps FF, both modes: one SRAM data input of the lookahead buffer misses by 0.09 ps (sign-off, failed) |
| Scan shift clock | 10 ns | setup +683.2 ps SS, +818.4 ps TT, +897.7 ps FF (sign-off) | setup +679.8 ps SS, +816.4 ps TT, +896.3 ps FF (sign-off) | setup +586.1 ps SS, +714.6 ps TT, +787.0 ps FF (sign-off) |
| Input slew at SS | 320 ps | met; worst 310.7 ps, a margin of 9.3 ps, as in the base (sign-off) | met; worst 297.7 ps, a margin of 22.3 ps (sign-off) | one pin over: 323.9 ps at `_138617_/A1` (sign-off, failed) |
| Cells | about 50,000 | 74,832 after synthesis at DIR_ENTRIES = 48, the nearest setting; 79,948 routed, the base's 79,759 and the ECO's 189 (sign-off) | 85,127 after synthesis, 13.8% over the base (the statement of work's estimate: about 8%); 89,833 routed (sign-off) | 85,127 after synthesis, the final's netlist; 91,624 routed (sign-off) |
| Sustained draws on hits | 2 a cycle | 2000 per kcycle (bench) | 2000 per kcycle (bench) | 2000 per kcycle at 1.052 ns (bench) |
| Fetch reads, different banks | 4 a cycle | 4000 per kcycle (bench) | 4000 per kcycle (bench) | 4000 per kcycle (bench) |
| Read latency without conflict | at most 6 cycles | 5 cycles (bench) | 5 cycles (bench) | 5 cycles (bench) |
| Outline | about 2:1, long edges north and south; every revision equal to the base | the base's database with 189 cells added and none moved or removed: frozen check of outline, pins, pin order, ports and placement (sign-off); abstract equal to the base's (`compare_lef`, r25) | equal to the base: frozen check of outline, pins, pin order, ports, macros and taps (sign-off); abstracts equal (`make handoff`, r20) | equal to the base: frozen check of outline, pins, pin order, ports, macros and taps (sign-off); abstract not written yet |
| Utilization | 51% base, about 55% final, at placement | 51.8% placed (the base's placement), 54.7% routed (`scripts/check_floorplan.tcl`) | 57.4% placed, 60.3% routed (`scripts/check_floorplan.tcl`) | 58.8% placed, 61.2% routed (`scripts/check_floorplan.tcl`); reported only |
| SLVT share | at most 35% of cells | 0.2% of 79,948 cells (`scripts/slvt_share.tcl`) | 0.3% of 89,833 cells (`scripts/slvt_share.tcl`) | 1.4% of 91,624 cells (`scripts/slvt_share.tcl`) |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations (sign-off) | M2 to M7, 0 router violations (sign-off) | M2 to M7; the ECO's patch route left 246 router violations, which the sign-off's routing and DRC checks (65 windows) did not flag |
| Static IR drop, estimate | 3% per rail | 1.60% at most (sign-off) | 1.60% at most (sign-off) | 2.16% at most (sign-off) |
| Idle power, estimate | at most 15% of full load | 12.3%: 2.661 of 21.599 mW, all 10 gates closed at idle (`scripts/idle_power`) | 11.6%: 2.620 of 22.624 mW, all 10 gates closed at idle (`scripts/idle_power`) | 11.5% at 950 MHz: 2.899 of 25.275 mW, all 10 gates closed at idle (`scripts/idle_power`) |
| Scan | full scan, func and shift | 16 chains, 9,450 flops, all shift through in order (`scripts/scan_flush`) | 16 chains, 10,043 flops, all shift through in order (`scripts/scan_flush`) | 16 chains, 10,043 flops, all shift through in order (`scripts/scan_flush`) |
| Coverage | 90% of lines and branches | 100% and 100%, nothing uncovered (sign-off) | 100% and 100% (sign-off) | as the final (same RTL; sign-off coverage passed) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (sign-off); survivors 7, 23, 91, 102 and 110, as in the base; the ten mutants of the ECO's patch all caught (`make eco-mutants`) | 28 of 30, 17 of 20 (sign-off); survivors 7, 24, 91, 99 and 104 | 28 of 30, 17 of 20 (sign-off) |
| Progress of a waiting pair | (interface: at most 16 cycles with enough candidates) | at most 1 cycle in every bench run; R-3's scenario 0 cycles (release 1.1's base: 1,916, hung) | at most 1 cycle in every bench run; R-3's scenario 0 cycles | wait check passed in every bench run at 1.052 ns (bench) |
| New programs while free slots remain | (interface: a free slot, no loaded program evicted) | never a loaded slot in any bench run; 0 of 51 phases of `victim_free_before_loaded` (before the flag: 40 of 51 took a loaded slot) | never a loaded slot in any bench run; 0 of 51 phases | free-slot check passed in every bench run at 1.052 ns (run r25, bench only) |

The bench figures come from the sign-off command's bench check of each
revision. Release 1.1's base had the ECO'd base's figures but for the ECO's:
setup +7.3 ps at SS, 79,759 cells, 9,401 scan flops (run r18).

## Open

Open, and listed here because no check fails on them:

- Release 1.3 is not declared and the grade is deferred: its sign-off
  misses stand in `signoff/pending`, and the three-revision `make signoff`
  (the ECO'd base, the final and the 950 MHz grade from one clean checkout)
  has not run. Its routes and patch routes turn through one lock, and the grade
  adds its own detailed route (41 min in run r24) and ECO with a patch route
  (about an hour there) to release 1.2's run of 3 h 37 min (run r20), so the
  run may come close to the six hours that the statement allows. The
  route-lock change of run r21 has not yet run in a whole `make signoff`
  either.
- The final has not been rebuilt since the grade's changes to the flow that
  all revisions use: the period variable in the constraints, the common
  reader of constraints in `cts_repair.tcl`, the switch in
  `route_global.tcl` and the instance lookup of `eco.tcl`'s slew branch.
  The base was rebuilt with them in run r25 and timed as release 1.1's did
  (the ECO's path table equals run r19's), so the final's database should
  equal run r20's, but no run has shown it. Its column below is run r20's.
- The free-slot flag's waiting-pair bound (specification, Victim select,
  Waiting pair: two cycles more than without the flag) is derived, not
  proved; the bench's wait check (16 cycles) passed in every run with a
  longest wait of 1 cycle (run r25). Of the flag's mutants,
  `free_flag_without_pick` is caught only by `+test=random +seed=3`.
- The model lags two statements of the interface: after a read error on
  the draw list it marks no program resident, although the block completes
  the loads that it issues (Gerenuk-PPS interface, L2 read master, Errors),
  and it allows 24 cycles for a change in the core to reach a register read
  or `irq`, where the interface gives 8 (Configuration port). The bench's
  error runs pass, so none of them offers a draw after such an error, and
  the bench would not notice a register read that is late by 9 to 24
  cycles.
- The grade skips the repairs at global route, because the stock hold
  repair there stalled at one scan input of a port queue register (run
  r24); the cause was not found. Its ECO then closes setup by SLVT swaps and
  hold by RVT swaps and hold buffers on the extracted routes.
- The grade's port clocks move registers by the slacks before the clock
  trees' repair, and only the input registers; the routed tree's port skew
  failed on output registers that they did not touch (run r24). The leaf
  of the port queues' registers hangs 111 um from its parent buffer.
- `make classes` reads the extraction only where the stage's `.spef` lies
  beside its database (the final stage's); for earlier stages it estimates
  from the placement.
- `make signoff` took 3 h 37 min in run r20 and 4 h 32 min on run r18's
  machine; a slower machine of the same kind would have needed about
  6 h 32 min for release 1.1 (run r17). The ECO'd base's second patch route
  routes 4 nets for two hold buffers, yet sweeps the whole block (15 to 22
  minutes at 28 to 29 GB, runs r19 and r20); the grade's patch route of
  423 nets does the same, and its first try stopped at DRT-1231 (run r24).
- The bench's wait check judges a pair only when every earlier draw of its
  frame has been taken, so a long wait behind earlier pairs that still wait
  for loads is caught only once those are taken. The bench's take check
  judges about 18% of the final's takes against a window of cycles.
- The global-route parasitic estimate misses via resistance; a fitted
  correction made hold repair at global route run away, so it is not applied
  (run r15).
- Margins are thin where the ECOs closed them: hold at FF keeps 1.9 ps (ECO'd
  base) and 3.9 ps (final), and the ECO'd base's worst slew 9.3 ps.
- Mutant survivors of the sign-off's draws: 7, 23 (final 24) and 110 (final
  104) are proved equivalent (`make proofs`; 23 under the AXI4 read rules).
  Mutants 91 and 102 (final 99) act on the scanner's clock gate and are
  proved equivalent at the scanner's outputs, 102 under an assumed read
  master and no program load from a frame start to 4 cycles after it, which
  is argued in `tests/proofs/README.rst` but not proved on the whole block.
  The sign-off's draw put no mutant on the ECO's patch; `make eco-mutants`
  runs six of its own there, and the bench catches all six (runs r19 and r20).
- DRC ran the kit's deck on 65 of the die's 325 windows and left the markers
  in 15 rules that stock blocks break too unjudged; LVS traced the GDS's
  metal and vias to the cells' pins, since the kit has no LVS deck, with the
  SRAMs as black boxes of their LEF pins.

## Test command

```
make ci
```

It runs five parts side by side: `signoff run signoff/gerenuk_pps.toml
--only lock,design,bench,coverage,mutants` for the two 850 MHz revisions
(`-D variant=base_eco`, on the patched copy that `make eco-rtl` writes, and
`-D variant=final`, 5 cores each), the equivalence proofs of the surviving
mutants (`make proofs`), the base revision's flow through global placement
with its constraint checks in both modes, then `signoff run --early` on the
placed database and the project's floorplan, scan and SLVT checks, and the
950 MHz grade's flow through global placement with `signoff run --early` on
it at 1.052 ns. `.ci/run` calls it; on a clean clone of `ad7672a` it passed
in 845 s with an empty HOME.

## Sign-off

```
make signoff
```

It builds the base through placement, clock trees, routing, the timing ECO,
fill and GDS as the ECO's start, applies the functional ECO
(`flow/gerenuk_pps/base_eco.tcl`), and builds the final and the 950 MHz
grade beside them. The detailed routes and the ECOs' patch routes take 28 to
30 GB each and turn through one lock, which an ECO session keeps until it
ends. Once the builds have ended, it judges the ECO'd base and the final side
by side, then the grade: `signoff run signoff/gerenuk_pps.toml -D
variant=REVISION`, then the project's own checks on the routed database: the
scan shift through every chain (`scripts/scan_flush`), the four-state reset
simulation (`scripts/reset_xcheck`), the idle-power ratio at the revision's
clock (`scripts/idle_power`), the SLVT share (`scripts/slvt_share.tcl`), and
the floorplan, pin, region-density and chain rules
(`scripts/check_floorplan.tcl`). Beside the checks, `make views` writes each
revision's hand-off views, and `make handoff` compares the abstracts of the
ECO'd base, the final and the grade with the base's. The three-revision `make
signoff` has not run yet; release 1.2's two-revision run took 3 h 37 min
(run r20). The base's own sign-off is left out since release 1.2, because the
base is no longer delivered; `make signoff-revision VARIANT=base` still runs
it, and its bench fails in `+test=directory` on R-3's scenario by design. It
fails on any miss that `signoff/pending` does not list. The memory in use is
sampled every 15 s into `build/signoff/memory.log`, and every stage, check and
sign-off command records its wall time and peak memory. `make VARIANT=final_950
classes PATHS_DB=STAGE` sorts a database's setup misses into the grade's
path classes. The integration notes are in `doc/integration.rst`, and the
history of every run in [runs/](runs/README.rst).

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
| `eco/` | the base's functional ECO as a patch of `pps_victim.sv`, applied to a copy |
| `model/` | reference model used by the bench as its scoreboard |
| `tb/` | top-level bench, its L2, renderer and cluster models, its victim and wait checks, the macro models and the clock-gate cell model |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the flow's settings by stage, the ECO scripts, its Tcl library, and the sign-off target |
| `scripts/` | the project's own checks: reset four-state, scan shift, floorplan rules, SLVT share, idle power, abstract comparison, clock-tree report |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, pictures |
| `runs/` | table and records of the runs, and the recorded sign-off figures |
| `tests/` | `cases/`: the deliberate faults that each check must catch; `proofs/`: the equivalence proofs of surviving mutants; `eco_mutants/`: mutants of the ECO's patch |
