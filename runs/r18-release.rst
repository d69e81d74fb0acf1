Run r18: release 1.1, one clean make signoff
============================================

Run r18 is one ``make signoff SIGNOFF_FLAGS=--release`` of commit
``d14148d`` in the project's checkout, clean (``git status`` empty), with an
empty build folder, started at 06:04 and run under ``/usr/bin/time -v`` to
its end, with nothing run again or changed by hand. It built both revisions
side by side, on 4 threads a stage, their detailed routes (12 threads) and
the final ECO's patch route taking turns through the route lock; once both
builds had ended it ran each revision's sign-off command with the release
bars, the project's own checks and the hand-off views. ``make handoff`` ran
afterwards and only compared the abstracts, since every view was already
written.

Verdicts
--------

``make checks-base``'s summary::

    Sign-off of gerenuk_pps-base
    PASS scan_flush: 16 chains, 9401 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.658 mW is 12.4% of full load 21.501 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 0.2% of 79759 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 54.6%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 51.8%, macros, pins, layers, regions and 16 scan chains
    SIGNOFF PASS gerenuk_pps-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make checks-final``'s summary::

    Sign-off of gerenuk_pps-final
    PASS scan_flush: 16 chains, 10043 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.620 mW is 11.6% of full load 22.624 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 0.3% of 89833 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 60.3%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 57.4%, macros, pins, layers, regions and 16 scan chains
    SIGNOFF PASS gerenuk_pps-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both sign-off commands ran with ``--release``, passed the ``lock`` check
(``PASS lock 2 of 2 items passed``) and compared their figures with the
committed record (``PASS record 23 of 23 items passed``). The
sign-off's timing, worst slack in ps (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of each revision's sign-off folder), equal to run r16's:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base setup
     - Base hold
     - Final setup
     - Final hold
   * - func SS
     - +7.3
     - +14.4
     - +20.2
     - +17.8
   * - func TT
     - +219.2
     - +8.8
     - +192.2
     - +10.2
   * - func FF
     - +320.3
     - +1.9
     - +273.1
     - +3.9
   * - shift SS
     - +683.9
     - +14.4
     - +679.8
     - +17.8
   * - shift TT
     - +819.5
     - +8.8
     - +816.4
     - +10.2
   * - shift FF
     - +898.5
     - +1.9
     - +896.3
     - +3.9

The worst slew at SS (``max_slew.rpt``): the final 297.7 ps at
``_147386_/B``, a margin of 22.3 ps; the base 310.7 ps at ``_075215_/A``,
9.3 ps. The base's faults check passed in 1,632 s (``PASS faults 5 of 5
items passed``) and its mutants check left survivors 7, 23, 91, 102 and 110
(final 7, 24, 91, 99 and 104), as in run r16.

Memory and time
---------------

``make signoff`` ended with exit status 0 after 16,362 s (4 h 32 min 42 s;
``signoff: checks ended after 16362 s``), the builds after 12,332 s. The
memory in use, sampled every 15 s by ``scripts/memory_log``, peaked at
40.8 GB of 47.2 GB at 09:40, eleven minutes into the checks, with both
revisions' sign-off commands, own checks and views running::

    peak memory in use 41794 MB of 48327 MB at 2026-12-27 09:40:32; largest: openroad.bin:7105MB python3:6124MB openroad.bin:5741MB

During the builds it peaked at 29.7 GB at 09:15, in the final ECO's patch
route. GB here are 2^30 bytes, as in the memory log's MB.

The wall time and peak memory of each stage and check, from its ``.time``
file (GNU time's maximum resident set of the largest process in it):

.. list-table::
   :header-rows: 1

   * - Stage or check
     - Base: wall time, peak memory
     - Final: wall time, peak memory
   * - synthesis
     - 213 s, 0.8 GB
     - 314 s, 0.9 GB
   * - floorplan
     - 24 s, 0.5 GB
     - 26 s, 0.5 GB
   * - global placement
     - 437 s, 1.3 GB
     - 490 s, 1.3 GB
   * - placement, repair and report
     - 261 s, 1.5 GB
     - 314 s, 1.6 GB
   * - clock tree and its repair
     - 649 s, 1.7 GB
     - 807 s, 1.9 GB
   * - global route and its repair
     - 1,304 s, 2.6 GB
     - 1,821 s, 2.8 GB
   * - detailed route (stage, lock wait included)
     - 3,609 s, 26.4 GB
     - 6,001 s, 28.7 GB
   * - ECO
     - 256 s, 2.0 GB
     - 2,097 s, 29.4 GB
   * - fill, extraction, report and GDS
     - 523 s, 3.5 GB
     - 460 s, 3.8 GB
   * - views
     - 1,091 s, 2.2 GB
     - 1,176 s, 2.4 GB
   * - sign-off command, --release
     - 4,030 s, 8.0 GB
     - 2,794 s, 8.4 GB
   * - own scan_flush
     - 110 s, 1.1 GB
     - 144 s, 1.2 GB
   * - own reset_xcheck
     - 9 s, 0.2 GB
     - 47 s, 0.4 GB
   * - own idle_power
     - 839 s, 3.2 GB
     - 909 s, 3.5 GB
   * - own slvt_share
     - 5 s, 0.6 GB
     - 5 s, 0.5 GB
   * - own check_floorplan
     - 36 s, 0.7 GB
     - 37 s, 0.7 GB
   * - own check_floorplan_placed
     - 56 s, 0.3 GB
     - 54 s, 0.4 GB

Detailed routes
---------------

The router's lines of the base (``5_2_route.log``), one pair an iteration,
then the total::

    [INFO DRT-0199]   Number of violations = 23471.
    [INFO DRT-0267] cpu time = 02:45:21, elapsed time = 00:16:46, memory = 22268.61 (MB), peak = 24472.39 (MB)
    [INFO DRT-0199]   Number of violations = 3409.
    [INFO DRT-0267] cpu time = 02:59:38, elapsed time = 00:17:01, memory = 23608.14 (MB), peak = 27054.34 (MB)
    [INFO DRT-0199]   Number of violations = 2362.
    [INFO DRT-0267] cpu time = 01:49:34, elapsed time = 00:10:32, memory = 23472.19 (MB), peak = 27054.34 (MB)
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0267] cpu time = 00:46:22, elapsed time = 00:04:35, memory = 23345.73 (MB), peak = 27054.34 (MB)
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0267] cpu time = 00:02:00, elapsed time = 00:00:47, memory = 23344.20 (MB), peak = 27054.34 (MB)
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0267] cpu time = 00:00:09, elapsed time = 00:00:06, memory = 23344.23 (MB), peak = 27054.34 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:08:15, elapsed time = 00:00:48, memory = 23284.13 (MB), peak = 27054.34 (MB)
    [INFO DRT-0267] cpu time = 08:31:24, elapsed time = 00:50:42, memory = 23284.18 (MB), peak = 27054.34 (MB)

The final::

    [INFO DRT-0199]   Number of violations = 25547.
    [INFO DRT-0267] cpu time = 02:42:08, elapsed time = 00:14:59, memory = 23798.32 (MB), peak = 26285.34 (MB)
    [INFO DRT-0199]   Number of violations = 4163.
    [INFO DRT-0267] cpu time = 02:57:11, elapsed time = 00:16:26, memory = 25090.46 (MB), peak = 29339.79 (MB)
    [INFO DRT-0199]   Number of violations = 3039.
    [INFO DRT-0267] cpu time = 01:45:05, elapsed time = 00:09:53, memory = 24572.23 (MB), peak = 29339.79 (MB)
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0267] cpu time = 00:45:59, elapsed time = 00:04:29, memory = 24253.54 (MB), peak = 29339.79 (MB)
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0267] cpu time = 00:02:15, elapsed time = 00:00:51, memory = 24253.54 (MB), peak = 29339.79 (MB)
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0267] cpu time = 00:00:13, elapsed time = 00:00:06, memory = 24253.62 (MB), peak = 29339.79 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:09:00, elapsed time = 00:00:53, memory = 24253.62 (MB), peak = 29339.79 (MB)
    [INFO DRT-0267] cpu time = 08:21:56, elapsed time = 00:47:42, memory = 24253.69 (MB), peak = 29339.79 (MB)

Both match runs r12 to r17 in violations at every iteration (base 23,471,
3,409, 2,362, 61, 2, 2, 0; final 25,547, 4,163, 3,039, 56, 3, 3, 0). The
first three iterations rip up and route every net, whatever the number of
violations, and take 44 of the base's 51 minutes.

The ECOs
--------

The base's ECO found nothing to route again::

    ECO: worst setup 7.3 ps, hold 0.3 ps, shift hold -0.9 ps
    ECO: 0 pins over the slew limit less 0 ps: 
    ECO: hold round 1, 64 cells swapped to RVT
    ECO: hold round 2, 0 cells swapped to RVT
    ECO: 64 cells swapped to RVT; worst setup 7.3 ps, hold 1.9 ps, shift hold 1.9 ps
    ECO: 8 nets renamed apart from their instances

The final's made run r16's edits exactly::

    ECO: worst setup -7.3 ps, hold -2.1 ps, shift hold -2.1 ps
    ECO: 25 pins over the slew limit less 0 ps: scanner.u_gate.gate/SE _152388_/A1 place6691/A ...
    ECO: threshold round 1, 161 cells swapped, worst setup 14.0 ps
    ECO: 161 cells swapped to SLVT; worst setup 14.0 ps, hold -2.1 ps, shift hold -2.1 ps
    ECO: slew at scanner.u_gate.gate/SE, driver wire10969 swapped from BUFx24_ASAP7_75t_L to SLVT
    ECO: slew at _152388_/A1, driver place6692 swapped from BUFx10_ASAP7_75t_L to SLVT
    ECO: 2 drivers swapped to SLVT, 20 pins over the slew limit left; worst setup 14.0 ps, hold -2.1 ps, shift hold -2.1 ps
    ECO: hold round 1, 138 cells swapped to RVT
    ECO: hold round 2, 2 cells swapped to RVT
    ECO: hold round 3, 0 cells swapped to RVT
    ECO: 140 cells swapped to RVT; worst setup 14.0 ps, hold -2.1 ps, shift hold -2.1 ps
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    ECO: slew at scanner.u_gate.gate/SE, driver wire10969, split by a buffer at 141.0 105.7 um
    ECO: 1 nets split for slew
    [INFO RSZ-0032] Inserted 5 hold buffers.
    ECO: 7 cells added, 0 resized, 94495 locked
    ECO: 7 cells new, resized or moved, 14 nets to route again
    ECO: waiting for the route lock
    ECO: route lock taken
    ECO: detailed routing, try 1
    ECO: route lock released
    ECO: 8 nets renamed apart from their instances
    ECO: worst setup 13.6 ps, hold 3.9 ps, shift hold 3.9 ps

Its patch route (``5_3_eco_route.log``) routed 14 nets but, as the first
route, swept the whole block in its first iterations, at 30 GB::

    [INFO DRT-0267] cpu time = 00:00:05, elapsed time = 00:00:01, memory = 4184.20 (MB), peak = 4183.09 (MB)
    [INFO DRT-0267] cpu time = 00:01:14, elapsed time = 00:00:22, memory = 5073.21 (MB), peak = 5095.77 (MB)
    [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 5220.82 (MB), peak = 5219.73 (MB)
    [INFO DRT-0199]   Number of violations = 351.
    [INFO DRT-0267] cpu time = 01:31:09, elapsed time = 00:08:45, memory = 26509.98 (MB), peak = 29673.50 (MB)
    [INFO DRT-0199]   Number of violations = 233.
    [INFO DRT-0267] cpu time = 01:34:20, elapsed time = 00:09:05, memory = 27021.11 (MB), peak = 30072.21 (MB)
    [INFO DRT-0199]   Number of violations = 231.
    [INFO DRT-0267] cpu time = 00:08:57, elapsed time = 00:00:59, memory = 26953.62 (MB), peak = 30072.21 (MB)
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 00:07:14, elapsed time = 00:00:52, memory = 26779.66 (MB), peak = 30072.21 (MB)
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 00:00:06, elapsed time = 00:00:05, memory = 26779.66 (MB), peak = 30072.21 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:03:57, elapsed time = 00:00:23, memory = 26779.66 (MB), peak = 30072.21 (MB)
    [INFO DRT-0267] cpu time = 03:25:46, elapsed time = 00:20:12, memory = 26779.71 (MB), peak = 30072.21 (MB)

Congestion at global route
--------------------------

The global route's final congestion report, after repair, of each revision
(``5_1_grt.log``); no layer overflows::

    base                                         final
    Layer  Resource  Demand  Usage (%)  Overflow  Resource  Demand  Usage (%)  Overflow
    M2       523359  232751     44.47%         0    519375  248450     47.84%         0
    M3       714622  284853     39.86%         0    714622  323156     45.22%         0
    M4       555323  156966     28.27%         0    555323  168235     30.29%         0
    M5       709367   75310     10.62%         0    709367   94875     13.37%         0
    M6       556452  107443     19.31%         0    556452  118041     21.21%         0
    M7       563648    3017      0.54%         0    563648    4723      0.84%         0
    Total   3622771  860340     23.75%         0   3618787  957480     26.46%         0

The global route's wire length was 632,230 um (base, 79,613 nets) and
703,370 um (final, 89,389 nets).

Paths
-----

``make paths`` on each revision's routed database, with its extraction,
the three worst setup paths of each class at SS, equal to run r16's. The
final::

    class clk reg2reg: 3 paths
      slack    31.9 ps  levels 18 (+5 buffers)  directory.alloc_slot[26]$_DFF_P_/QN (east) -> directory.miss_count[2]$_SDFF_PP0_/D (west)
      slack    34.4 ps  levels 16 (+4 buffers)  directory.valid_q[7]$_SDFF_PP0_/QN (north) -> directory.u_victim.cand_slot[7]$_DFF_P_/D (east)
      slack    35.3 ps  levels 20 (+6 buffers)  directory.alloc_slot[26]$_DFF_P_/QN (east) -> directory.u_victim.prior_q[33]$_SDFF_PP0_/D (east)
    class cfg_clk reg2reg: 3 paths
      slack   756.4 ps  levels  6 (+1 buffers)  frame.perf_reads[2]$_SDFF_PP0_/QN (west) -> regs.s_axil_rdata[2]$_SDFFCE_PN0P_/D (west)
      slack   804.3 ps  levels  4 (+1 buffers)  frame.perf_draws[8]$_SDFF_PP0_/QN (west) -> regs.s_axil_rdata[8]$_SDFFCE_PN0P_/D (west)
      slack   810.1 ps  levels  4 (+1 buffers)  frame.perf_draws[16]$_SDFF_PP0_/QN (west) -> regs.s_axil_rdata[16]$_SDFFCE_PN0P_/D (west)
    class clk in2reg: 3 paths
      slack    13.6 ps  levels 14 (+4 buffers)  fp3_req_slot[3] (port) -> store.ports[3].queue.head_bank[5]$_DFFE_PP_/D (west)
      slack    17.2 ps  levels 14 (+4 buffers)  fp3_req_slot[3] (port) -> store.ports[3].queue.head_bank[2]$_DFFE_PP_/D (west)
      slack    17.9 ps  levels 13 (+5 buffers)  fp3_req_slot[3] (port) -> store.ports[3].queue.head_bank[1]$_DFFE_PP_/D (west)
    class cfg_clk in2reg: 3 paths
      slack   678.1 ps  levels  0 (+2 buffers)  cfg_rst_n (port) -> cfg_reset_sync.meta_q$_DFF_P_/D (west)
      slack   830.5 ps  levels  5 (+4 buffers)  s_axil_awaddr[5] (port) -> _156695_/D (west)
      slack   894.6 ps  levels  2 (+4 buffers)  s_axil_bready (port) -> regs.s_axil_bvalid$_SDFF_PP0_/D (west)
    class clk reg2out: 3 paths
      slack   374.3 ps  levels  0 (+2 buffers)  axi_master.m_axi_arvalid$_SDFF_PP0_/QN (north) -> m_axi_arvalid (port)
      slack   385.3 ps  levels  0 (+3 buffers)  release_unit.ren_valid[1]$_SDFFE_PP0P_/QN (east) -> ren_valid[1] (port)
      slack   392.4 ps  levels  0 (+2 buffers)  axi_master.m_axi_araddr[39]$_DFFE_PP_/QN (north) -> m_axi_araddr[39] (port)
    class cfg_clk reg2out: 3 paths
      slack   848.5 ps  levels  0 (+2 buffers)  regs.s_axil_awready$_SDFF_PP0_/QN (west) -> s_axil_awready (port)
      slack   872.8 ps  levels  0 (+2 buffers)  regs.s_axil_wready$_SDFF_PP0_/QN (west) -> s_axil_wready (port)
      slack   891.0 ps  levels  0 (+3 buffers)  regs.s_axil_arready$_SDFF_PP0_/QN (west) -> s_axil_arready (port)

The base::

    class clk reg2reg: 3 paths
      slack     7.3 ps  levels 22 (+4 buffers)  directory.alloc_slot[26]$_DFF_P_/QN (east) -> directory.handle[19]$_DFFE_PP_/D (north)
      slack    11.0 ps  levels 22 (+4 buffers)  directory.alloc_slot[26]$_DFF_P_/QN (east) -> directory.handle[85]$_DFFE_PP_/D (east)
      slack    11.1 ps  levels 22 (+4 buffers)  directory.alloc_slot[26]$_DFF_P_/QN (east) -> directory.handle[38]$_DFFE_PP_/D (north)
    class cfg_clk reg2reg: 3 paths
      slack   750.1 ps  levels  4 (+1 buffers)  frame.stop$_SDFFE_PP0P_/QN (north) -> regs.s_axil_rdata[1]$_SDFFCE_PN0P_/D (west)
      slack   767.5 ps  levels  6 (+1 buffers)  frame.busy$_SDFF_PP0_/QN (west) -> regs.s_axil_rdata[0]$_SDFFCE_PN0P_/D (west)
      slack   768.7 ps  levels  5 (+1 buffers)  frame.perf_draws[6]$_SDFF_PP0_/QN (west) -> regs.s_axil_rdata[6]$_SDFFCE_PN0P_/D (west)
    class clk in2reg: 3 paths
      slack    33.0 ps  levels 15 (+5 buffers)  fp3_req_slot[0] (port) -> store.ports[3].queue.head_bank[4]$_DFFE_PP_/D (store)
      slack    34.3 ps  levels 14 (+3 buffers)  fp2_req_slot[2] (port) -> store.ports[2].queue.head_bank[5]$_DFFE_PP_/D (west)
      slack    36.7 ps  levels 15 (+4 buffers)  fp1_req_slot[1] (port) -> store.ports[1].queue.head_bank[3]$_DFFE_PP_/D (south)
    class cfg_clk in2reg: 3 paths
      slack   684.0 ps  levels  0 (+2 buffers)  cfg_rst_n (port) -> cfg_reset_sync.meta_q$_DFF_P_/D (west)
      slack   835.4 ps  levels  5 (+4 buffers)  s_axil_awaddr[5] (port) -> _138011_/D (west)
      slack   901.3 ps  levels  2 (+4 buffers)  s_axil_awaddr[2] (port) -> regs.awaddr_q[0]$_DFFE_PP_/D (west)
    class clk reg2out: 3 paths
      slack   371.8 ps  levels  0 (+2 buffers)  store.xbar.rsp_valid[1]$_SDFF_PP0_/QN (store) -> fp1_rsp_valid (port)
      slack   374.6 ps  levels  0 (+2 buffers)  axi_master.m_axi_arvalid$_SDFF_PP0_/QN (north) -> m_axi_arvalid (port)
      slack   396.4 ps  levels  0 (+2 buffers)  axi_master.m_axi_arlen[4]$_SDFFE_PP1P_/QN (north) -> m_axi_arlen[4] (port)
    class cfg_clk reg2out: 3 paths
      slack   835.1 ps  levels  0 (+2 buffers)  regs.s_axil_awready$_SDFF_PP0_/QN (west) -> s_axil_awready (port)
      slack   841.6 ps  levels  0 (+3 buffers)  regs.s_axil_arready$_SDFF_PP0_/QN (west) -> s_axil_arready (port)
      slack   921.3 ps  levels  0 (+2 buffers)  regs.s_axil_bresp[1]$_SDFFE_PP0P_/QN (west) -> s_axil_bresp[1] (port)

Six hours
---------

Run r18 took 4 h 32 min (16,362 s, from ``signoff: checks ended after``;
``/usr/bin/time -v`` gave 4:32:42 of wall time and 29.4 GB as the largest
process's resident set), within the six hours or so that the statement of
work allows ``make signoff`` on this machine. Its path, in order:

* the base's front end reached its detailed route after 2,889 s (06:52),
  the final's after 3,773 s (07:07), on 4 threads a stage beside each other;
* the route lock: the base's detailed route held it for about an hour
  (router 50 min 42 s), while the final waited about 45 minutes; then the
  final's (router 47 min 42 s) to 08:47; then the final ECO's patch route
  (about 24 minutes) to 09:19. The base's ECO, fill and GDS ended at 08:05,
  and the final's at 09:29: the builds ended after 12,332 s;
* the checks and views of both revisions took 4,030 s, led by the base's
  sign-off command, whose faults check ran last (1,632 s).

The same flow took 18,769 s to both GDS in run r17 (commit ``f1e6d11``,
which differs from ``d14148d`` only in documents), on another machine of
this kind, where every stage took longer (synthesis 313 s
against 213 s here, clock tree 968 s against 649 s, the base's router
4,578 s against 3,042 s). With run r17's stage times the whole run would
take about 6 h 32 min, so whether ``make signoff`` fits six hours depends on
the machine that it gets; run r18's is the measured figure.

Two parts of the order cost time that a later change could save:

* The base's checks wait for the final's build. Here the base was built at
  08:05 and its checks started at 09:29, 84 minutes later. They could run
  beside the final's detailed route and ECO, but each route holds 26.4 to
  29.4 GB, and the checks phase here reached 40.8 GB with both
  revisions' checks, so the base's checks alone there would need a memory
  bound that ``make signoff`` does not have.
* The final ECO's patch route routed 14 nets, yet swept the whole block in
  its first iterations at 29.4 GB for about 24 minutes.

