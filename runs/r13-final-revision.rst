Run r13: the final revision in the base outline
===============================================

Run r13 builds the final revision, whose victim select picks the least
recently used eligible slot (``pps_victim_lru``, commit ``4628b0e``), with
the base revision's floorplan script, and signs it off. The base revision's
netlist synthesized from the same RTL equals run r12's apart from the
source-line attributes of the netlist, so run r12's database stands for the
base (see Base revision below).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells
     - Flops
     - Standard-cell area (um2)
   * - base (run r12)
     - 74,832
     - 9,405
     - 8,996.6
   * - final (run r13)
     - 77,427
     - 10,049
     - 9,333.0

The final adds 2,595 cells (3.5%) and 336.4 um2 (3.7%), all of it in the
directory (3,673 flops against 3,029). Added to the base's placement with the
base's growth from synthesis to placement (10.8%), this gave an estimated
placed utilization of 53.7% and an east region of 59.5% before placement.

A first synthesis of the final RTL (commit ``66c4cfe``) placed at -26.8 ps:
the pick began at the directory's decoders of the committed pair (500 ps from
``rel_valid``), ran through the 48-slot comparison and the column of the
order matrix, and ended at the entries' used-before sets. The same commit's
select could also starve a waiting pair (design review, F-6). Commit
``4628b0e`` masks the pair's hits and takes of the previous cycle from the
select's own registers, which fixes both.

Placement and global route
--------------------------

The final revision was placed in the base outline by the base's floorplan
script, unchanged: the same die, core, rows, pins, macros, taps and power
grid. The flow's figures, setup at SS on estimated parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Worst hold SS / FF (ps)
     - Cells
     - Cell area (um2)
     - Time
   * - placement, ideal clocks
     - +4.2
     - +24.9 (SS)
     - 81,724
     - 10,389.9 (54.0%)
     - 733 s global placement, 388 s placement
   * - clock trees, after repair
     - met
     - +7.4 / +4.8
     - 80,801
     - 10,671.0
     - 883 s
   * - global route, after repair
     - met
     - +16.2 / +10.0
     - 82,316
     - 10,785.0
     - 1,935 s, overflow 0

Region densities after placement: east 57.6%, north 57.9%, south 52.6%,
west 47.1%, store channels 36.1% (base, run r12: 56.1%, 54.8%, 50.0%, 41.0%,
35.7%). Global routing used 48.8% of M2, 46.3% of M3, 33.1% of M4, 16.1% of
M5, 22.4% of M6 and 1.3% of M7, with no overflow on any layer.

The three worst setup paths of each class at global route, from
``make paths VARIANT=final PATHS_DB=5_1_grt`` (``flow/gerenuk_pps/worst_paths.tcl``),
with the levels of logic between launch and capture and the region of each
end::

    class clk reg2reg: 3 paths
      slack    10.0 ps  levels 20 (+9 buffers)  directory.u_victim.list_slot_q[22] (east) -> directory.u_victim.list_below_q[126] (east)
      slack    10.6 ps  levels 21 (+7 buffers)  directory.u_victim.list_slot_q[22] (east) -> directory.u_victim.list_below_q[136] (east)
      slack    10.9 ps  levels 20 (+9 buffers)  directory.u_victim.list_slot_q[22] (east) -> directory.u_victim.list_below_q[122] (east)
    class cfg_clk reg2reg: 3 paths
      slack   708.9 ps  levels  4 (+1 buffers)  frame.stop (north) -> regs.s_axil_rdata[1] (west)
      slack   732.4 ps  levels  4 (+1 buffers)  frame.perf_hits[5] (west) -> regs.s_axil_rdata[5] (west)
      slack   767.5 ps  levels  4 (+1 buffers)  frame.perf_hits[3] (west) -> regs.s_axil_rdata[3] (west)
    class clk in2reg: 3 paths
      slack    10.2 ps  levels 14 (+3 buffers)  fp2_req_slot[1] (port) -> store.ports[2].queue.head_bank[2] (west)
      slack    13.2 ps  levels 15 (+4 buffers)  fp1_req_slot[1] (port) -> store.ports[1].queue.head_bank[3] (south)
      slack    13.9 ps  levels 14 (+2 buffers)  fp2_req_slot[1] (port) -> store.ports[2].queue.head_bank[4] (west)
    class cfg_clk in2reg: 3 paths
      slack   688.7 ps  levels  0 (+2 buffers)  cfg_rst_n (port) -> cfg_reset_sync.meta_q (west)
      slack   829.2 ps  levels  5 (+4 buffers)  s_axil_awaddr[5] (port) -> _141477_ (west)
      slack   898.4 ps  levels  2 (+4 buffers)  s_axil_awaddr[5] (port) -> regs.awaddr_q[3] (west)
    class clk reg2out: 3 paths
      slack   346.1 ps  levels  0 (+3 buffers)  release_unit.ren_valid[0] (east) -> ren_valid[0] (port)
      slack   347.3 ps  levels  0 (+3 buffers)  release_unit.ren_valid[1] (east) -> ren_valid[1] (port)
      slack   367.2 ps  levels  0 (+2 buffers)  axi_master.m_axi_arvalid (north) -> m_axi_arvalid (port)
    class cfg_clk reg2out: 3 paths
      slack   778.1 ps  levels  0 (+2 buffers)  regs.s_axil_awready (west) -> s_axil_awready (port)
      slack   841.6 ps  levels  0 (+3 buffers)  regs.s_axil_arready (west) -> s_axil_arready (port)
      slack   908.2 ps  levels  0 (+2 buffers)  regs.s_axil_wready (west) -> s_axil_wready (port)

The worst register paths are the final's own: from a list entry's slot,
through the decoder of the listed slots, the 48-slot comparison and the
column of the order matrix, to an entry's used-before set. They leave the
directory's one-cycle loop alone, whose endpoints (``directory.stage_entry_q``
in run r12) are not among the twenty worst of the final's placement report.

Detailed route, ECO and GDS
---------------------------

Detailed routing on 12 threads took 5,817 s with a peak of 29.7 GB (r12:
4,667 s, 28.0 GB), while the base's sign-off ran beside it. The router's
violations by iteration were 30,169, 5,957, 4,580, 208, 6, 3, 3 and 0 (r12:
23,471, 3,409, 2,362, 61, 2 and 2, later 0).

On the routed block's extraction, setup at SS fell from met at global route
to -52.4 ps, and hold at FF to -0.1 ps in func and -2.2 ps in shift. The
ECO (commit ``3ad7f55``'s script, unchanged) closed both without touching a
wire::

    ECO: worst setup -52.4 ps, hold -0.1 ps, shift hold -2.2 ps
    ECO: threshold round 1, 757 cells swapped, worst setup 9.3 ps
    ECO: 757 cells swapped to SLVT; worst setup 9.3 ps, hold -0.1 ps, shift hold -2.2 ps
    ECO: hold round 1, 81 cells swapped to RVT
    ECO: hold round 2, 0 cells swapped to RVT
    ECO: 81 cells swapped to RVT; worst setup 9.3 ps, hold 2.4 ps, shift hold 2.4 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Cell area (um2)
     - Time
   * - detailed route, extracted
     - -52.4
     - +12.0 / -0.1 (shift -2.2)
     - 82,316
     - 10,785.0
     - 5,817 s
   * - ECO, 757 SLVT and 81 RVT swaps
     - +9.3
     - +13.1 / +2.4 (shift +2.4)
     - 82,316
     - 10,785.0
     - 532 s
   * - fill, GDS
     -
     -
     -
     -
     - 771 s

The three worst setup paths of each class on the routed block, from
``make paths VARIANT=final`` with its extraction::

    class clk reg2reg: 3 paths
      slack     9.3 ps  levels 20 (+8 buffers)  directory.u_victim.list_slot_q[11] (east) -> directory.u_victim.list_below_q[44] (east)
      slack    13.1 ps  levels 20 (+8 buffers)  directory.u_victim.list_slot_q[11] (east) -> directory.u_victim.list_below_q[39] (east)
      slack    13.3 ps  levels 20 (+8 buffers)  directory.u_victim.list_slot_q[11] (east) -> directory.u_victim.list_below_q[36] (east)
    class cfg_clk reg2reg: 3 paths
      slack   743.7 ps  levels  4 (+1 buffers)  frame.stop (north) -> regs.s_axil_rdata[1] (west)
      slack   763.5 ps  levels  4 (+1 buffers)  frame.perf_hits[5] (west) -> regs.s_axil_rdata[5] (west)
      slack   780.1 ps  levels  4 (+1 buffers)  frame.perf_hits[3] (west) -> regs.s_axil_rdata[3] (west)
    class clk in2reg: 3 paths
      slack    27.6 ps  levels 12 (+5 buffers)  fp3_req_slot[6] (port) -> store.ports[3].queue.head_bank[3] (north)
      slack    29.0 ps  levels 15 (+4 buffers)  fp1_req_slot[1] (port) -> store.ports[1].queue.head_bank[3] (south)
      slack    30.4 ps  levels 14 (+3 buffers)  fp2_req_slot[2] (port) -> store.ports[2].queue.head_bank[2] (west)
    class cfg_clk in2reg: 3 paths
      slack   707.5 ps  levels  0 (+2 buffers)  cfg_rst_n (port) -> cfg_reset_sync.meta_q (west)
      slack   835.4 ps  levels  5 (+4 buffers)  s_axil_awaddr[5] (port) -> _141477_ (west)
      slack   904.6 ps  levels  2 (+4 buffers)  s_axil_awaddr[5] (port) -> regs.awaddr_q[3] (west)
    class clk reg2out: 3 paths
      slack   341.0 ps  levels  0 (+3 buffers)  release_unit.ren_valid[0] (east) -> ren_valid[0] (port)
      slack   356.7 ps  levels  0 (+3 buffers)  release_unit.ren_valid[1] (east) -> ren_valid[1] (port)
      slack   377.4 ps  levels  0 (+2 buffers)  axi_master.m_axi_arvalid (north) -> m_axi_arvalid (port)
    class cfg_clk reg2out: 3 paths
      slack   784.1 ps  levels  0 (+2 buffers)  regs.s_axil_awready (west) -> s_axil_awready (port)
      slack   851.1 ps  levels  0 (+3 buffers)  regs.s_axil_arready (west) -> s_axil_arready (port)
      slack   909.0 ps  levels  0 (+2 buffers)  regs.s_axil_wready (west) -> s_axil_wready (port)

The victim select's pick stays the worst register path after routing, 20
levels of logic and 8 buffers between a list entry's slot and an entry's
used-before set, all in the east region. Its slack fell by about 60 ps from
the global route's estimate to the extraction, and the ECO's SLVT swaps
bought it back. A later revision of the select could register the pick
ahead of the column of the order matrix, but only at the cost of the lag
that the statement of work bounds.

Sign-off
--------

``make judge-final`` (the final's half of ``make signoff``) ran the sign-off
command and the own checks on the routed block, after ``make frozen-start``
had reduced the base's routed database to its macros and taps. The sign-off
command's verdict on the first run::

    PASS  frozen       5 of 5 items passed, 374 s
    FAIL  electrical   11 of 13 items passed, 466 s
    PASS  slack        36 of 36 items passed, 473 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gerenuk_pps-final (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The electrical miss is one pin, ``store.xbar.rsp_data[487]`` D, with 343.4
ps of input slew at SS in both modes (288.2 ps at TT, limit 320 ps). It ends
a 36 fF route of about 120 um from the placement buffer ``place8647``
(BUFx2, LVT) in the south band, which the ECO does not look at because it
swaps cells on setup and hold paths only. In OpenSTA on the same extraction
its SLVT twin gives 318.1 ps and a BUFx4 269.7 ps. It is pending in
``signoff/pending`` until the ECO gets a slew round.

The frozen check was tried once beforehand on the base's own routed block
against a start in which store bank 2 had been moved by hand, and it failed
as it should::

    fail placement: 1 changes: store.banks[2].bank.sram.macro (was 71.2 10.8 MY, is 54.436 10.8 MY)

Figures from the sign-off command (run r13):

.. list-table::
   :header-rows: 1

   * - Figure
     - Final (r13)
     - Base (r12)
   * - setup, func SS / TT / FF (ps)
     - +9.3 / +215.1 / +308.2
     - +7.3 / +219.2 / +320.3
   * - setup, shift SS / TT / FF (ps)
     - +707.6 / +836.3 / +911.4
     - +683.9 / +819.5 / +898.5
   * - hold, both modes, SS / TT / FF (ps)
     - +13.1 / +7.3 / +2.4
     - +14.4 / +8.8 / +1.9
   * - static drop VDD / VSS
     - 1.36% / 1.60%
     - 1.36% / 1.60%
   * - worst input slew at SS (ps)
     - 343.4 (pending)
     - 310.7
   * - die
     - 241.92 x 123.12 um (29,785 um2)
     - 241.92 x 123.12 um
   * - routed cells, cell area
     - 82,461, 10,791.3 um2
     - 79,759, 10,352.7 um2
   * - DRC, LVS
     - pass (65 of 325 windows), pass 7 of 7
     - pass, pass 7 of 7

Own checks on the routed block: scan flush 16 chains and 10,045 flops in
order, reset four-state check 21 control outputs known, SLVT 1.3% of 82,461
cells, utilization 56.8% routed and 54.0% placed (window 53% to 58%),
regions at most 61.1% routed (north; east 59.2%).

The clock trees (``scripts/clock_tree_report.tcl`` in ``make views``) reach
the registers of ``clk`` in 342.7 to 387.1 ps at SS (skew 44.4 ps; base
352.4 to 399.1 ps, 46.7 ps) and those of ``cfg_clk`` in 380.0 to 388.8 ps
(skew 8.8 ps). The final's abstract equals the base's in size, site and every
pin (``scripts/compare_lef.py``)::

    CHECK PASS compare_lef: gerenuk_pps 241.92 x 123.12 um on site asap7sc7p5t, 994 signal pins and 2 supply pins (44 strap shapes) equal in name, direction, use, layer and shape

With that row in ``signoff/pending``, the sign-off command ran again on the
same database (``make signoff-command VARIANT=final``), now comparing its
figures with the record of the first run, and ``make signoff-summary`` gave::

    PASS scan_flush: 16 chains, 10045 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.569 mW is 11.5% of full load 22.381 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 1.3% of 82461 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 56.8%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 54.0%, macros, pins, layers, regions and 16 scan chains
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN gerenuk_pps-final (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults

Base revision
-------------

The base's half, ``make judge-base``, ran at commit ``2e6c24b`` on run
r12's database while the final routed, and the sign-off command compared its
figures with the record of run r12::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS gerenuk_pps-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its idle-power check failed the first time: Verilator's build of the netlist
bench ran into the script's one-hour limit while detailed routing took 12 of
the 15 cores. Run again on the same database with less beside it
(``make signoff-own VARIANT=base``), it passed with the figures of run r12::

    PASS idle_power: idle 2.658 mW is 12.4% of full load 21.501 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window

Not done in this run: ``make signoff`` as one command on both revisions (its
two halves ran as ``make judge-base`` and ``make judge-final``, at commits
``2e6c24b`` and ``6cc81ec``, whose bench differs by the scenarios
``victim_r1_release_together`` and ``victim_r2_replace_taken``), the ECO's
slew round, and the base's views with the present views scripts.

Slew round in the ECO
---------------------

Commit ``cfe7dc3`` gave the ECO a slew round: it lists the pins over the
library's max_transition at the slow corner (320 ps, the sign-off's limit)
from ``report_check_types`` on the routing step's extraction, and swaps each
pin's LVT driver for its SLVT twin, which has the same outline and pins, so
no wire changes. The hold rounds run after it. Both revisions' ECOs ran
again on their routed databases of runs r12 and r13::

    ECO: 1 pins over the slew limit less 0 ps: {store.xbar.rsp_data[487]$_DFF_P_/D}
    ECO: slew at store.xbar.rsp_data[487]$_DFF_P_/D, driver place8647 swapped from BUFx2_ASAP7_75t_L to SLVT
    ECO: 1 drivers swapped to SLVT, 0 pins over the slew limit left; worst setup 9.3 ps, hold -0.1 ps, shift hold -2.2 ps
    ECO: 81 cells swapped to RVT; worst setup 9.3 ps, hold 2.4 ps, shift hold 2.4 ps

The base's ECO found no pin over the limit and made its 64 RVT swaps as
before. The pin ends at 318.1 ps, 1.9 ps under the limit, on the same
extraction that the sign-off reads; a BUFx4 would leave 50 ps but needs new
placement and wires, which the ECO does not do (``ECO_ROUTED_REPAIR = 0``).

Fill and GDS ran again on the final, and ``make signoff-command
signoff-own VARIANT=final`` judged it with an empty pending list::

    PASS  electrical   13 of 13 items passed, 360 s
    PASS  slack        36 of 36 items passed, 370 s
    PASS  frozen       5 of 5 items passed, 323 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS gerenuk_pps-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks gave scan flush, reset four-state check, SLVT share (1.3% of
82,461 cells) and both floorplan checks passing with the figures above. The
idle-power check printed ``CHECK PASS idle_power: idle 2.569 mW is 11.5% of
full load 22.381 mW`` and then stopped on a shell syntax error, because its
script was edited while it ran. ``make signoff-own VARIANT=final`` at commit
``02eabd0``, beside the release run's detailed route, then passed all six::

    PASS idle_power: idle 2.569 mW is 11.5% of full load 22.381 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS check_floorplan: utilization 56.8%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 54.0%, macros, pins, layers, regions and 16 scan chains
