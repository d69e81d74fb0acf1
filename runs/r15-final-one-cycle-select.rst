Run r15: the final revision with a list rebuilt every cycle
===========================================================

Run r15 builds the final revision with the victim select of commit
``c2b4534``, which rebuilds the ready list of the four least recently used
eligible slots in every cycle (design review, R-1), in the base floorplan as
run r13 did. It ran stage by stage in the project's checkout
(``make VARIANT=final place``, ``cts``, ``grt``, ``route``, ``final``), on 4
threads a stage and 12 for detailed routing, beside bench and proof work of
2 to 8 threads, so its wall times are those of a shared machine. The base
revision was not rebuilt: its file list does not contain the select, so its
synthesis stamp and netlist are those of run r14.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells
     - Flops
     - Standard-cell area (um2)
   * - base (run r12, unchanged)
     - 74,832
     - 9,405
     - 8,996.6
   * - final, release 1.0 (run r13)
     - 77,427
     - 10,049
     - 9,333.0
   * - final (run r15)
     - 85,127
     - 10,047
     - 10,048.2

The final adds 10,295 cells (13.8%) and 1,051.6 um2 (11.7%) over the base,
against the statement of work's estimate of about 8%, and 7,700 cells over
release 1.0's select. The 48 rank counts (each a count up to four over 47
order bits) are most of it. The flops are the same in number as before: the
listed slots in one-hot form replace the used-before sets. Synthesis took
367 s at a peak of 0.9 GB.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r13 (release 1.0's select)
     - Run r15
   * - Worst setup at SS, ideal clocks
     - +4.2 ps
     - +10.9 ps
   * - Worst hold at SS
     - +24.9 ps
     - +25.0 ps
   * - Cells, area
     - 81,724, 10,389.9 um2
     - 88,908, 11,044.6 um2
   * - Utilization (window 53% to 58%)
     - 54.0%
     - 57.4%
   * - Region densities: east, north, south, west, store channels
     - 57.6%, 57.9%, 52.6%, 47.1%, 36.1%
     - 60.5%, 62.0%, 58.6%, 50.4%, 37.8%

The select's own paths, from ``make victim-paths VARIANT=final
PATHS_DB=3_place`` and ``PATHS_DB=5_1_grt`` (``flow/gerenuk_pps/victim_paths.tcl``,
the worst path to each register group of ``directory.u_victim``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Placement (ps)
     - Global route (ps)
   * - list entries in one-hot form (``list_hot_q``)
     - +249.6
     - +190.1
   * - list slot numbers (``cand_slot`` in the netlist), the rank counts and
       an encoder of 48 slots
     - +120.6
     - +51.4
   * - list valid bits (``list_valid_q``), the rank counts and a 48-input OR
     - +123.3
     - +56.9
   * - order bits (``g_row[*].g_column[*].before_q``)
     - +222.5
     - +189.4
   * - registered exclusions (``prior_q``), the directory's loop
     - +21.7
     - +11.2

The rank path starts at the directory's valid bits and ends at the list
registers, 14 levels of logic, off the directory's one-cycle loop. The
exclusions register the pair's hits and takes at the end of the loop, as in
release 1.0; their path is the loop's (``directory.rel_draw`` +14.8 ps at
placement).

The three worst setup paths of each class at placement, from
``make paths VARIANT=final PATHS_DB=3_place``::

    class clk reg2reg: 3 paths
      slack    14.8 ps  levels 20 (+4 buffers)  directory.alloc_slot[12] (east) -> directory.rel_draw[33] (east)
      slack    15.2 ps  levels 20 (+4 buffers)  directory.alloc_slot[12] (east) -> directory.rel_draw[32] (east)
      slack    17.4 ps  levels 20 (+4 buffers)  directory.alloc_slot[12] (east) -> directory.rel_draw[40] (east)
    class clk in2reg: 3 paths
      slack    10.9 ps  levels 15 (+4 buffers)  fp3_req_slot[0] (port) -> store.ports[3].queue.head_bank[2] (west)
      slack    11.9 ps  levels 14 (+4 buffers)  fp3_req_slot[0] (port) -> store.ports[3].queue.head_bank[3] (west)
      slack    17.2 ps  levels 14 (+4 buffers)  fp3_req_slot[0] (port) -> store.ports[3].queue.head_bank[5] (west)
    class clk reg2out: 3 paths
      slack   374.4 ps  levels  0 (+2 buffers)  axi_master.m_axi_arvalid (north) -> m_axi_arvalid (port)
      slack   379.0 ps  levels  0 (+3 buffers)  release_unit.ren_valid[1] (east) -> ren_valid[1] (port)
      slack   380.4 ps  levels  0 (+3 buffers)  release_unit.ren_valid[0] (east) -> ren_valid[0] (port)
    class cfg_clk reg2reg, in2reg and reg2out: +784.4, +921.1 and +859.5 ps at the worst

Clock trees and global route
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Cell area (um2)
     - Time, peak memory
   * - clock trees, built
     - -36.6
     - -38.0 / -31.8
     - 85,479
     - 11,146.1
     -
   * - clock trees, after repair
     - met
     - +9.4 / +4.9
     - 88,176
     - 11,342.7
     - 808 s, 2.0 GB
   * - global route, after repair
     - met
     - +18.6 / +10.0
     - 89,681
     - 11,454.8
     - 2,110 s, 3.0 GB, overflow 0

Congestion at global route, from the router's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              519375        248450           47.84%             0 /  0 /  0
    M3              714622        323156           45.22%             0 /  0 /  0
    M4              555323        168235           30.29%             0 /  0 /  0
    M5              709367         94875           13.37%             0 /  0 /  0
    M6              556452        118041           21.21%             0 /  0 /  0
    M7              563648          4723            0.84%             0 /  0 /  0
    Total          3618787        957480           26.46%             0 /  0 /  0

Run r13 used 48.8%, 46.3%, 33.1%, 16.1%, 22.4% and 1.3% of M2 to M7.

The three worst setup paths of each class at global route
(``make paths VARIANT=final PATHS_DB=5_1_grt``)::

    class clk reg2reg: 3 paths
      slack    11.2 ps  levels 20 (+6 buffers)  directory.alloc_slot[26] (east) -> directory.u_victim.prior_q[42] (east)
      slack    11.6 ps  levels 20 (+6 buffers)  directory.alloc_slot[26] (east) -> directory.u_victim.prior_q[1] (east)
      slack    11.9 ps  levels 20 (+6 buffers)  directory.alloc_slot[26] (east) -> directory.u_victim.prior_q[33] (east)
    class clk in2reg: 3 paths
      slack     4.9 ps  levels 14 (+4 buffers)  fp2_req_slot[2] (port) -> store.ports[2].queue.head_bank[1] (south)
      slack     5.1 ps  levels 14 (+4 buffers)  fp2_req_slot[2] (port) -> store.ports[2].queue.head_bank[5] (south)
      slack     8.0 ps  levels 14 (+4 buffers)  fp2_req_slot[2] (port) -> store.ports[2].queue.head_bank[2] (south)
    class clk reg2out: 3 paths
      slack   352.5 ps  levels  0 (+2 buffers)  axi_master.m_axi_arvalid (north) -> m_axi_arvalid (port)
      slack   368.1 ps  levels  0 (+3 buffers)  release_unit.ren_valid[0] (east) -> ren_valid[0] (port)
      slack   368.8 ps  levels  0 (+3 buffers)  release_unit.ren_valid[1] (east) -> ren_valid[1] (port)
    class cfg_clk reg2reg, in2reg and reg2out: +741.3, +662.8 and +840.0 ps at the worst

Detailed route
--------------

Detailed routing on 12 threads took 5,679 s at a peak of 29.6 GB. The
router's violations by iteration were 25,547, 4,163, 3,039, 56, 3, 3 and 0
(run r13: 30,169, 5,957, 4,580, 208, 6, 3, 3, 0). On the routed block's
extraction, setup at SS fell from met at global route to -7.3 ps (run r13:
-52.4 ps), and hold at FF to -2.1 ps, both modes.

ECO
---

The ECO's swaps, from its log::

    ECO: worst setup -7.3 ps, hold -2.1 ps, shift hold -2.1 ps
    ECO: 25 pins over the slew limit less 0 ps: scanner.u_gate.gate/SE _152388_/A1 place6691/A ...
    ECO: threshold round 1, 161 cells swapped, worst setup 14.0 ps
    ECO: 2 drivers swapped to SLVT, 20 pins over the slew limit left; worst setup 14.0 ps, hold -2.1 ps, shift hold -2.1 ps
    ECO: 140 cells swapped to RVT; worst setup 14.0 ps, hold -2.1 ps, shift hold -2.1 ps

The 161 SLVT swaps (run r13: 757) closed setup. Two misses were left that
no swap reaches:

* Slew: a placement repair buffer (``place6692``, BUFx10) in the north band
  drives 89 loads and two more buffers of 44 and 58 loads. Its wire put 23
  of its pins over 320 ps at SS on the extraction, and the scan enable of
  the scanner's clock gate (``scanner.u_gate.gate/SE``) read 333.5 ps at
  the end of a long wire from a BUFx24. The driver's SLVT twin was not
  enough.
* Hold: a scan hop from ``directory.count_q[255]`` to
  ``store.xbar.pairs[2].data_q[199]``/SI has no cell between the flops, so
  there is nothing to swap, and its capture clock arrives 38 ps after the
  launch through two skew buffers: -2.1 ps at FF.

The ECO's routed repair was turned on for these (commit ``f90bc49``):
repair_design to the slew limit, then setup and hold repair, and an
incremental detailed route of the touched nets. Its first two tries stopped
in repair_design with RSZ-0074, because the routed database has no global
routes to build a net's tree from; the changed nets are now estimated from
placement. The third try found one slew violation and inserted one buffer,
and inserted five hold buffers, so 12 nets were routed again.

The patch route ran over the whole block: the router's violations by
iteration were 293, 228, 228, 1, 1 and 0, and the ECO took 4,483 s in all
at a peak of 29.3 GB, as much memory as the first route. On its own
extraction the repaired block read::

    ECO: worst setup 13.6 ps, hold 3.9 ps, shift hold 3.9 ps

The ECO's session then stopped on its last lines (STA-0341, an incomplete
command at the end of the file), because ``eco.tcl`` was edited (a comment)
while it ran, after the repaired database had been written. That database
went on to fill and GDS; the stage's stamp was written by hand from the
current inputs, so ``make`` did not run the ECO again. A clean run repeats
the whole ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Cell area (um2)
     - Time, peak memory
   * - detailed route, extracted
     - -7.3
     - +14.4 / -2.1 (shift -2.1)
     - 89,681
     - 11,454.8
     - 5,679 s, 29.6 GB
   * - ECO: 161 SLVT, 2 slew and 140 RVT swaps, 1 slew and 5 hold buffers
     - +13.6
     - +17.8 / +3.9 (shift +3.9)
     - 89,687
     - 11,455.5
     - 4,483 s, 29.3 GB
   * - fill, GDS
     -
     -
     -
     -
     - 637 s, 4.0 GB

The three worst setup paths of each class on the routed block, from
``make paths VARIANT=final`` with its extraction::

    class clk reg2reg: 3 paths
      slack    31.9 ps  levels 18 (+5 buffers)  directory.alloc_slot[26] (east) -> directory.miss_count[2] (west)
      slack    34.4 ps  levels 16 (+4 buffers)  directory.valid_q[7] (north) -> directory.u_victim.cand_slot[7] (east)
      slack    35.3 ps  levels 20 (+6 buffers)  directory.alloc_slot[26] (east) -> directory.u_victim.prior_q[33] (east)
    class clk in2reg: 3 paths
      slack    13.6 ps  levels 14 (+4 buffers)  fp3_req_slot[3] (port) -> store.ports[3].queue.head_bank[5] (west)
      slack    17.2 ps  levels 14 (+4 buffers)  fp3_req_slot[3] (port) -> store.ports[3].queue.head_bank[2] (west)
      slack    17.9 ps  levels 13 (+5 buffers)  fp3_req_slot[3] (port) -> store.ports[3].queue.head_bank[1] (west)
    class clk reg2out: 3 paths
      slack   374.3 ps  levels  0 (+2 buffers)  axi_master.m_axi_arvalid (north) -> m_axi_arvalid (port)
      slack   385.3 ps  levels  0 (+3 buffers)  release_unit.ren_valid[1] (east) -> ren_valid[1] (port)
      slack   392.4 ps  levels  0 (+2 buffers)  axi_master.m_axi_araddr[39] (north) -> m_axi_araddr[39] (port)
    class cfg_clk reg2reg, in2reg and reg2out: +756.4, +678.1 and +848.5 ps at the worst

The select's worst own path (``make victim-paths VARIANT=final
PATHS_DB=6_final``) is +34.4 ps after the ECO, from +120.6 ps at placement
and +51.4 ps at global route. The worst setup path of the block is now a
fetch port's request into the store's queue (+13.6 ps), as in the base.

Parasitic estimate at global route
----------------------------------

The estimate that repair uses at global route was compared with the
extraction on run r14's final database: the 50 worst setup paths, with the
cells of the global route put back, net by net and layer by layer (scripts
in the run's build folder, not kept). The data paths read 30.0 ps slower
extracted on average. Via resistance gave +25 ps of it: the routed nets have
1.7 times the global route's vias (2.0 times on nets over 10 um), about 21
against 6 on a driver-to-load path, mostly M2 and M3 jogs, and the platform's
estimate gives each via far less resistance than the extraction rules do.
Wire capacitance gave +18 ps on the long critical nets, and the platform's
M2 and M3 resistance, higher than the rules', took 13 ps back. The clock
nets read 18% high in both R and C, which moves latency but not skew.

.. list-table:: Estimate against extraction per routed micron
   :header-rows: 1

   * - Layer
     - R estimated / extracted (ohm/um)
     - C estimated / extracted (fF/um)
   * - M2
     - 46.2 / 29.7
     - 0.185 / 0.181
   * - M3
     - 36.3 / 31.3
     - 0.154 / 0.178
   * - M4
     - 20.3 / 18.0
     - 0.189 / 0.206
   * - M5
     - 19.3 / 19.0
     - 0.172 / 0.186
   * - M6
     - 11.9 / 11.9
     - 0.176 / 0.188

A correction that sets the M2 to M7 resistance to the extraction rules'
values and the via resistance to 63, 43 and 30 ohm a cut per cut group (V1
to V3, V4 and V5, V6 and V7), fitted to the routed nets, cut the mean error on those 50 paths from 30.3 to 10.6 ps and
the worst from 54.3 to 35.9 ps; on an unbiased set of 150 paths the mean
went from +11.7 ps (sigma 28.1) to -4.3 ps (sigma 19.6). A global route of
run r15's clock-tree database with that correction in the layer setup
(``build/grtfit``) found 11 slew misses (18 buffers) and resized 180 cells
(139 threshold swaps), against 8 and 94 without it, but then found 2,301
hold endpoints against 1,555 and had inserted 1,031 hold buffers, still at
-5.4 ps on a scan input, when it was stopped. The correction is therefore
not applied: hold repair at global route would need its clock latencies
checked against the extraction first.

Sign-off
--------

``signoff run signoff/gerenuk_pps.toml -D variant=final --record`` on the
routed block (with ``--release`` added the command stops, since a release
compares its figures with the record and may not write it) gave, up to the
time the run record was written::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       5 of 5 items passed
    PASS  crossings    5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst scanner.u_gate.gate/SE 0.3325 ns (at most 0.32)
            (the same pin at TT, 0.3302 ns, and FF, 0.3294 ns, in both modes)
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      5 of 5 items passed

The one miss is the scan enable of the scanner's clock gate. Its net was
left alone by every repair after placement: the functional constraints hold
``scan_en`` constant by case analysis, and repair_design skips a constant
net. Placement repair already lifts that analysis (``resize.tcl``); commit
``6f3edae`` lifts it around the ECO's repair_design too, which would buffer
the wire near the gate. That ECO has not run yet; with the patch route of the
whole block it takes about 75 minutes. The final revision of run r15 is
therefore not signed off.

The project's own checks on the same databases: the scan shift passed
(``PASS scan_flush: 16 chains, 10043 flops, each in order and emerging after
its length``), the four-state reset passed (``PASS reset_xcheck: 21 control
outputs known for 8 cycles after a 16-cycle reset``), the SLVT share passed
(``CHECK PASS slvt_share: 0.3% of 89832 standard cells are SLVT``), and the
floorplan check passed on the routed block (``CHECK PASS check_floorplan:
utilization 60.3%``, regions east 62.0%, north 65.1%, south 62.3%, west
54.8%, channels 43.7% to 44.6%) and on the placed one (57.4%), and the
idle-power check passed (``PASS idle_power: idle 2.620 mW is 11.6% of full
load 22.624 mW (limit 15%, standard cells only), all 10 clock gates closed in
the idle window``).

Not done in this run
--------------------

* The sign-off of the final revision (one slew pin, above).
* The base revision was not rebuilt, and ``make signoff`` did not run in its
  new order; release 1.1 waits for both.
* The parasitic correction at global route, which needs its hold repair
  understood first.
