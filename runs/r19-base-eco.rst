Run r19: the base's functional ECO for R-3
==========================================

Run r19 applied the base's functional ECO (``make VARIANT=base_eco final``)
to release 1.1's routed base, the database of run r18, in the project's
checkout, and signed the result off as ``gerenuk_pps-base_eco``. The ECO adds
the hit mask that review finding R-3 needs (Gerenuk-PPS specification,
Victim select): 48 registers that hold the hit vector of the pair under
lookup, and a gate per slot that keeps those slots out of stage 1 of the
victim tree. The ECO script is ``flow/gerenuk_pps/base_eco.tcl``, with its
settings in ``base_eco.mk``. The result signed off below is commit
``22c8436``'s; the ECO was first run at ``c86b51a``. The two fixes in
between (GDS and patches, below) gave the same cells, the same violation
counts in every routing iteration and the same slacks in the ECO's log, and
the database now keeps the router's patches.

Cause
-----

The bench's new scenario ``victim_r3_waiting_pair`` (in ``+test=directory``)
loads all 48 slots, names slots 0, 8 and 16 in tile T, and names 0, 8 and one
new program in a later pair of tile T+1, with a renderer that credits each
tile at its end. On release 1.1's base the pair waited 1,916 cycles with
enough candidates, until the scenario's time-out, and the every-run wait
check failed it (bound 16). The final's pair waited none, and took slot 16
eight cycles after its credit.

Netlist change
--------------

The netlist keeps register names but not those of its logic, so
``flow/gerenuk_pps/eco_hit_nets.py`` finds each slot's hit in the base's
netlist by simulating the cones whose support is exactly the hit's registers
on 192 patterns that hit through each handle position or miss by one tag bit.
It found the hit on a net of its own for 18 slots, only inverted for 28, and,
for slots 9 and 15, only in two halves that synthesis had merged into the
list's skip logic. Every blocked register feeds exactly one logic load (a
NAND2, OA211 or AND4) and one scan load. The ECO therefore adds, per slot, a
hit register (``directory.u_victim.lookup_hit_q[N]$_DFF_P_``, an SDFHx1 named
as synthesis names it in the patched RTL), an AND2 (``eco_r3_mask_N``) that
joins the blocked register's QN with the hit register's QN ahead of the
logic load, and where needed a tap (``eco_r3_hit_N``: 28 inverters, 2 OR2).

.. list-table:: Cells of the ECO
   :header-rows: 1

   * - Cells
     - Count
     - Names
   * - Hit registers
     - 48
     - ``directory.u_victim.lookup_hit_q[0..47]$_DFF_P_``
   * - Mask gates (AND2x2)
     - 48
     - ``eco_r3_mask_*``
   * - Hit taps (INVx1, OR2x2)
     - 30
     - ``eco_r3_hit_*``
   * - Hold buffers on new scan hops (BUFx2, RVT)
     - 20
     - ``eco_r3_hold*``
   * - Added in all (sign-off ``cells_added``)
     - 146
     -
   * - Removed, resized (the SLVT swaps), moved (sign-off)
     - 0, 26, 0
     -

Place, clock and scan
---------------------

The fill within 4 um and three rows of each target was taken out (9,024
cells), the new cells were placed at their targets and legalized with every
start cell locked (at most 3.0 um from a target), and the fill went back
under its own names and places wherever no new cell stood (894 cells left
out; the final stage filled the gaps). Each hit register hangs on the nearest
leaf of the directory's gated clock (9 leaf nets). The registers were
stitched into the clk chains nearest first, three or four a chain, so that
chains 1 to 15 hold 611 or 612 flops (608 before, 607 in chain 1), within one
flop of each other as the floorplan check requires. A register follows the
closest flop of its chain, at most 72.3 um away.

Hold on the new scan hops
-------------------------

The first routed try showed the scan hop into a hit register from a
release-unit flop at -11.5 ps hold at FF: that flop's gated clock arrives 47
ps before the directory's leaf. The script now times every hop into and out
of a new register before routing, on placement estimates, and buffers each
one under 10 ps with RVT BUFx2 by the register (18 buffers), then again after
routing under 4 ps (2 buffers, at 2.4 and 3.1 ps), which costs a second
patch route.

Routing
-------

The router could not be held to the changed nets: each patch route sweeps
the whole block. The first try stopped at DRT-1231 on the SI pin of a
register 0.3 um from a new mask gate, on a net that the ECO had not touched,
and the retry's pattern did not match the tool's message. The script now
reroutes the nets of every start cell within 0.5 um of a new cell along with
the changed nets (991 nets in round 1, 4 in round 2), and its retry matches
``Pin ... does not have access point``. The final ECO's script in
``eco.tcl`` has the same wrong pattern and was left unchanged here, because
a change would rebuild the base that this run starts from.

.. list-table:: Steps of the ECO (run r19), wall time from the start of the stage, peak memory of the session
   :header-rows: 1

   * - Step
     - Database
     - Time (s)
     - Peak (GB)
   * - Edits, hit search beforehand (31 s)
     - ``eco_1_netlist.odb``
     - 18
     - 2.4
   * - Placement, clock, chains, hold buffers
     - ``eco_2_place.odb``
     - 107
     - 3.2
   * - Patch route, round 1 (991 nets, 0 violations)
     - ``eco_3_route.odb``
     - 1,744
     - 27.8
   * - Patch route, round 2 (4 nets, 0 violations)
     - ``eco_4_route.odb``
     - 3,237
     - 28.7
   * - SLVT swaps, fill put back
     - ``5_2_eco.odb``
     - 3,419
     - 28.7
   * - Whole ECO stage (``eco.time``)
     -
     - 3,528
     - 30.1 (the stage's process tree)
   * - Final stage: fill, extraction, report, GDS (``final.time``)
     - ``6_final.*``
     - 432
     - 3.7
   * - Synthesis of the patched copy, for equivalence (``synth.time``)
     - ``1_2_yosys.v``
     - 201
     - 0.8

Beside run r18's table (``runs/r18-release.rst``), the ECO adds about one
hour to the base's build: the two patch routes hold the route lock for about
27 and 22 minutes.

GDS and patches
---------------

The first sign-off of the ECO'd base (ECO of commit ``c86b51a``) failed two
checks that read the GDS. ``lvs`` found 9 wires of the database missing from
the GDS (``gds/wires``, on M2 at 190.374 15.543 um and 8 more). The patch
routes had left every net as whole paths in the database, such as
``( 191061 16317 ) VIA23 ( 190380 * ) ( 190377 * 0 )``, and the GDS streamer
extends a path only at its two ends, so the metal stopped 3 nm short where a
path ended on a short leg after a straight run. ``flow/lib/def_legs.py`` now
writes the ECO'd base's DEF one leg, via and patch an entry before it is
streamed, as the flow's first detailed route writes it, and ``lvs`` passed 7
of 7 (commit ``7b0720a``). ``drc`` then failed with 20,158 V1.M2.EN.2 and
1,710 corner-spacing markers (M2.S.6, M3.S.6, V1.S.3, M2.S.2) around the
ECO's cells, and noted that no wire had a patch: the ECO had extracted its
routed database in its own session and written it afterwards, and
extraction drops the router's patches. The ECO now saves each routed step,
extracts it in a child session and reads that SPEF, so the database that it
writes keeps its patches (commit ``22c8436``).

Timing repair
-------------

On the ECO's extraction, setup at SS was -1.8 ps after routing: the hit
registers load the directory's hit nets, which lie on its one-cycle loop
(9.3 ps of setup on the base before the ECO). The script swapped 26 LVT cells
on the missing paths through the changed nets to SLVT, and setup rose to
+13.2 ps. Hold stayed at the base's +1.9 ps at FF.

.. list-table:: Three worst paths of each class through the ECO's points, ps, sign-off extraction of each database (``flow/gerenuk_pps/eco_paths.tcl``)
   :header-rows: 1

   * - Class
     - Base (before)
     - ECO'd base (after)
   * - Setup through the blocked registers' logic (after: the mask gates)
     - +113.0, +114.5, +117.5
     - +33.6, +36.6, +37.0
   * - Hold through the blocked registers (before: their scan hops too)
     - +8.3, +8.9, +9.2
     - +66.6, +72.4, +76.7
   * - Setup through the hit nets (after: into the hit registers)
     - +9.3, +13.0, +13.0
     - +489.2, +500.4, +500.4
   * - Hold through the hit nets (after: into the hit registers)
     - +151.2, +161.3, +164.7
     - +79.8, +81.4, +81.4
   * - Hold out of the hit registers (scan hops)
     - none
     - +10.8, +12.6, +14.5

The worst path through a mask gate starts at a hit register: its clock leaf
is one of the directory's later ones, so the launch is later than the
blocked register's.

Sign-off
--------

The ECO'd base's database of commit ``22c8436`` was judged by ``signoff run
signoff/gerenuk_pps.toml -D variant=base_eco -j 5 --record``, without the
release bars, because the sign-off compares a release's figures with the
committed record and keeps a new revision's figures only from a run of its
own. Every check that it ran passed: lock, size, placement, structure,
design, grid, frozen (5 of 5: outline, pins, pin order, ports, placement),
lvs (7 of 7), crossings, equiv (6 of 6: the routed netlist against the
patched RTL's synthesis), electrical, parasitics, slack (36 of 36), corners,
bench (16 of 16), macros, exceptions, constrained, clocks, sdc, coverage,
power, routing, ir, drc (3 of 3, on 65 of the die's 325 windows, 38,593
markers in the 15 rules that stock blocks break too left unjudged), gatesim
(24 of 24), mutants, rtl and goals (7 of 7, with ``cells_moved`` 0,
``cells_added`` 146 and ``cells_removed`` 0 against the counted estimate).
The faults check passed 5 of 5, and the run ended with::

    SIGNOFF PASS gerenuk_pps-base_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

in 3,246 s at 11.4 GB, and wrote the ECO'd base's figures to
``runs/signoff.csv`` (``nets_rerouted`` 1,034, ``cell_area_um2`` 10,383.6,
``ir_drop_pct`` 1.60, lines and branches 100%, mutants 93.3% and 85.0%).

.. list-table:: Worst slack of the ECO'd base, ps (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), base of run r18 in brackets
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +13.2 (+7.3)
     - +14.4 (+14.4)
   * - func TT
     - +217.5 (+219.2)
     - +8.5 (+8.8)
   * - func FF
     - +321.1 (+320.3)
     - +1.9 (+1.9)
   * - shift SS
     - +683.2 (+683.9)
     - +14.4 (+14.4)
   * - shift TT
     - +818.4 (+819.5)
     - +8.5 (+8.8)
   * - shift FF
     - +897.7 (+898.5)
     - +1.9 (+1.9)

The worst slew at SS is the base's, 310.7 ps at ``_075215_/A``, a margin
of 9.3 ps. Every own check passed on the ECO'd base::

    PASS scan_flush: 16 chains, 9449 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.660 mW is 12.3% of full load 21.595 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 0.2% of 79905 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 54.7%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 51.8%, macros, pins, layers, regions and 16 scan chains

The bench's wait check saw at most 1 cycle of waiting with enough
candidates in every run of the ECO'd base, and ``victim_r3_waiting_pair``
0 cycles, with the new program taking slot 16 ten cycles after its credit;
release 1.1's base waited 1,916 cycles there and timed out.

Mutants of the patch
--------------------

The sign-off's mutants check drew its 30 and 20 mutants as for the base
and left the base's survivors, 7, 23, 91, 102 and 110, which ``make proofs``
answers as before. Its draw put no mutant on the patched lines, so
``tests/eco_mutants`` holds six of its own there (``make eco-mutants``),
and the bench caught all six::

    MUTANT mask_two_cycles caught by +test=refs
    MUTANT mask_unregistered caught by +test=refs
    MUTANT mask_removed caught by +test=directory
    MUTANT mask_from_references caught by +test=directory
    MUTANT mask_bit8_stuck0 caught by +test=directory
    MUTANT mask_bit16_stuck1 caught by +test=directory
    SUMMARY 6 caught, 0 survived, 0 unexpected, 0 errors: PASS

A first trial of the bench alone let the delayed and the unregistered mask
survive. ``victim_e1_mask_alignment`` (in ``+test=refs``) frees a waiting
pair's two hit slots and one candidate at eight offsets from the pair's
first lookup and checks the cycle of the take, 3, 4, 5, 4, 5, 4, 5 and 6 on
the ECO'd base: the delayed mask takes 2 cycles late at two offsets, the
unregistered one 2 cycles early at two others. The runner failed, as it
must, on a list that calls a caught mutant a survivor. A draw of the
sign-off's mutants held to the directory and the victim select (every other
unit kept as written) was also tried: its 50 mutants fell in the directory,
the victim select and the top's connections but not on the patched lines,
and that configuration was not kept.

Views
-----

``make views VARIANT=base_eco`` wrote the ECO'd base's hand-off views from
its final database, and ``scripts/compare_lef.py`` found its abstract equal
to the base's and to the final's (``CHECK PASS compare_lef: gerenuk_pps
241.92 x 123.12 um on site asap7sc7p5t, 994 signal pins and 2 supply pins
(44 strap shapes) equal in name, direction, use, layer and shape``). The
clock tree report gives ``clk`` at SS in ``func`` 9,179 register sinks, 352.7
to 399.4 ps, skew 46.7 ps.

What was not run
----------------

- One clean ``make signoff SIGNOFF_FLAGS=--release`` of all three builds,
  which release 1.2 needs, was not run. The ECO'd base was signed off in the
  project's checkout from run r18's routed base, with ``--record`` and
  without the release bars, because the sign-off keeps a new revision's
  figures only from a run of its own.
- The final ECO's script (``eco.tcl``) still retries on a message pattern
  that the router does not print. It was left, because a change reruns the
  base's ECO that this run starts from.
- The second patch route, for two hold buffers on 4 nets, took 22 to 25
  minutes, since each patch route sweeps the whole block.
