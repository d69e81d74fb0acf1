Run r16: the final's slew pin split, both revisions signed off
==============================================================

Run r16 takes run r15's routed final revision through the ECO again, with
the scan ports' case analysis lifted for its slew repair (commit
``6f3edae``) and then with a split of the nets that the repair leaves over
the limit (commit ``6c2f5b9``), and brings the base revision's ECO up to the
same script. It ran stage by stage in the project's checkout
(``make VARIANT=final final``, ``make VARIANT=base final``, then
``make build-base build-final``, which found every stage's inputs unchanged
and wrote the build markers), on 4 threads a stage and 12 for the ECO's
patch route. The stages before the ECO are run r15's (final) and run r14's
(base); their inputs did not change. The checks then ran as the second
phase of ``make signoff`` does: ``make checks-base SIGNOFF_FLAGS=--release``,
``make views-only-base`` and ``make views-only-final`` side by side with the
final's ``signoff-command SIGNOFF_FLAGS=--record``, and the final's
``make checks-final SIGNOFF_FLAGS=--release`` once its record was committed
(commit ``dc21719``).

This is not the one clean ``make signoff`` from an empty build folder that
release 1.1 needs; see the last section.

The final's ECO, first try
--------------------------

With commit ``8190be8`` (the patch route on 12 threads, the case analysis
lifted around repair_design), the ECO repeated run r15's edits exactly::

    ECO: worst setup -7.3 ps, hold -2.1 ps, shift hold -2.1 ps
    ECO: 25 pins over the slew limit less 0 ps: scanner.u_gate.gate/SE _152388_/A1 place6691/A ...
    ECO: threshold round 1, 161 cells swapped, worst setup 14.0 ps
    ECO: 2 drivers swapped to SLVT, 20 pins over the slew limit left; worst setup 14.0 ps, hold -2.1 ps, shift hold -2.1 ps
    ECO: 140 cells swapped to RVT; worst setup 14.0 ps, hold -2.1 ps, shift hold -2.1 ps
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    ECO: 6 cells added, 0 resized, 94495 locked
    ECO: worst setup 13.6 ps, hold 3.9 ps, shift hold 3.9 ps

It took 2,631 s at a peak of 30.6 GB (run r15: 4,483 s, 29.3 GB), the patch
route 24.5 minutes on 12 threads (r15: 44 minutes on 8), with the router's
violations at 293, 228, 228, 1, 1 and 0, as in run r15. The sign-off
command's electrical check alone
(``signoff run ... --only electrical --out build/signoff_scratch/final_el``)
still failed on the same pin::

    FAIL  electrical   7 of 13 items passed, 464 s
            fail slew/func/SS: 1 pins over; worst scanner.u_gate.gate/SE 0.3325 ns (at most 0.32)

The net, read from the database: ``net10968`` has one load, the clock
gate's SE pin at (227.1, 99.9) um, and one driver, ``wire10969``, a BUFx24
that placement's repair put at (53.5, 111.2) um, 174 um away. The slew is
almost the same at all three corners (332.5, 330.2 and 329.4 ps), so the
wire's RC sets it, not the driver. With the case analysis lifted,
repair_design now saw the pin (two slew violations, against one in run r15)
but judged the net by its placement estimate, on which it reads under the
limit, counted it repaired and added nothing.

The final's ECO, second try
---------------------------

Commit ``6c2f5b9`` gives each pin still over the limit after repair_design,
on the extraction that the untouched nets keep, a BUFx6f of its own halfway
between its driver and itself::

    ECO: slew at scanner.u_gate.gate/SE, driver wire10969, split by a buffer at 141.0 105.7 um
    ECO: 1 nets split for slew
    ECO: 7 cells added, 0 resized, 94495 locked
    ECO: 7 cells new, resized or moved, 14 nets to route again
    ECO: waiting for the route lock
    ECO: route lock taken
    ECO: route lock released
    ECO: worst setup 13.6 ps, hold 3.9 ps, shift hold 3.9 ps
    FIGURES eco drc_violations 0

The patch route's violations were 351, 233, 231, 1, 1 and 0 (25.6 minutes);
the ECO took 2,703 s at a peak of 30.3 GB, and fill and GDS 622 s at 4.0 GB.
The routed block has 89,688 cells before fill, 11,455.7 um2.

.. list-table::
   :header-rows: 1

   * - Stage (final)
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Time, peak memory
   * - detailed route, extracted (run r15)
     - -7.3
     - +14.4 / -2.1 (shift -2.1)
     - 89,681
     - 5,679 s, 29.6 GB
   * - ECO: 161 SLVT, 2 slew and 140 RVT swaps; 1 slew, 1 split and 5 hold buffers
     - +13.6
     - +17.8 / +3.9 (shift +3.9)
     - 89,688
     - 2,703 s, 30.3 GB
   * - sign-off (below)
     - +20.2
     - +3.9 (FF)
     - 89,833 standard cells (sign-off's count)
     -

The base's ECO
--------------

The base's routed database (run r14) went through the current ECO script
twice, with commit ``ed35b15`` and then ``6c2f5b9``, with the same edits
each time::

    ECO: worst setup 7.3 ps, hold 0.3 ps, shift hold -0.9 ps
    ECO: 0 pins over the slew limit less 0 ps:
    ECO: 64 cells swapped to RVT; worst setup 7.3 ps, hold 1.9 ps, shift hold 1.9 ps

Nothing failed after the swaps, so the routed repair did not run and no wire
was touched (232 s, 2.1 GB; fill and GDS 547 s). These are run r12's swaps,
and the base's sign-off figures below equal run r14's.

Paths
-----

The three worst setup paths of each class on the final's routed block, from
``make paths VARIANT=final`` with its extraction (unchanged from run r15, as
the ECO added only seven cells)::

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
    class cfg_clk reg2reg: +756.4, +804.3, +810.1 ps; in2reg: +678.1, +830.5, +894.6 ps

The select's own worst paths (``make victim-paths VARIANT=final``): the
candidate register ``cand_slot`` at +34.4 ps, ``prior_q`` at +35.3 ps and
``list_valid_q`` at +46.0 ps; run r15 gave +120.6 ps for the select at
placement and +51.4 ps at global route.

The base (``make paths VARIANT=base``), as in run r14::

    class clk reg2reg: 3 paths
      slack     7.3 ps  levels 22 (+4 buffers)  directory.alloc_slot[26] (east) -> directory.handle[19] (north)
      slack    11.0 ps  levels 22 (+4 buffers)  directory.alloc_slot[26] (east) -> directory.handle[85] (east)
      slack    11.1 ps  levels 22 (+4 buffers)  directory.alloc_slot[26] (east) -> directory.handle[38] (north)
    class clk in2reg: 3 paths
      slack    33.0 ps  levels 15 (+5 buffers)  fp3_req_slot[0] (port) -> store.ports[3].queue.head_bank[4] (store)
      slack    34.3 ps  levels 14 (+3 buffers)  fp2_req_slot[2] (port) -> store.ports[2].queue.head_bank[5] (west)
      slack    36.7 ps  levels 15 (+4 buffers)  fp1_req_slot[1] (port) -> store.ports[1].queue.head_bank[3] (south)
    class clk reg2out: 3 paths
      slack   371.8 ps  levels  0 (+2 buffers)  store.xbar.rsp_valid[1] (store) -> fp1_rsp_valid (port)
      slack   374.6 ps  levels  0 (+2 buffers)  axi_master.m_axi_arvalid (north) -> m_axi_arvalid (port)
      slack   396.4 ps  levels  0 (+2 buffers)  axi_master.m_axi_arlen[4] (north) -> m_axi_arlen[4] (port)

Sign-off
--------

``make checks-base SIGNOFF_FLAGS=--release`` (commit ``dc21719``'s checkout;
6,677 s)::

    PASS  faults       5 of 5 items passed, 3874 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS gerenuk_pps-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS scan_flush: 16 chains, 9401 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.658 mW is 12.4% of full load 21.501 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 0.2% of 79759 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 54.6%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 51.8%, macros, pins, layers, regions and 16 scan chains

The final's ``signoff run --record`` (20:00 to 20:57, beside the base's
checks) passed every check and wrote its 21 figures to ``runs/signoff.csv``
(commit ``dc21719``)::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gerenuk_pps-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Then ``make checks-final SIGNOFF_FLAGS=--release`` (3,292 s)::

    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS gerenuk_pps-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS scan_flush: 16 chains, 10043 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.620 mW is 11.6% of full load 22.624 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 0.3% of 89833 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 60.3%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 57.4%, macros, pins, layers, regions and 16 scan chains

Both reports give ``"release": true``. The sign-off's timing, worst slack
in ps:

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

The worst slew, from the sign-off's slew reports: the final 297.7 ps at SS
(``_147386_/B``, a margin of 22.3 ps; 265.4 ps at TT and FF), the base 310.7
ps at SS (``_075215_/A``, 9.3 ps; 294.2 ps at TT, 298.9 ps at FF), in both
modes. The final's sign-off also gives 0 router violations, a drop of 1.60%
at most, 559,823 um of wire, 74.7 mW, lines and branches at 100%, and
mutants at 28 of 30 and 17 of 20 in control, with survivors 7, 24, 91, 99 and
104, none in the select. The base's figures equal run r14's.

``make handoff`` then found both revisions' views written and compared the
abstracts::

    CHECK PASS compare_lef: gerenuk_pps 241.92 x 123.12 um on site asap7sc7p5t, 994 signal pins and 2 supply pins (44 strap shapes) equal in name, direction, use, layer and shape

Memory and time of the checks
-----------------------------

The memory in use was sampled every 15 s (``scripts/memory_log``) from the
start of the base's checks to the end of the final's. The peak was 36.0 GB
of 47.2 GB at 20:08, with the base's sign-off command, own checks and views,
the final's sign-off command and views, and the path reports running
together; the ten-minute peaks were 23.0, 36.0, 34.8, 27.2, 25.1, 20.9, 25.6,
34.1, 35.2, 32.0, 29.1 and 17.2 GB. Every detailed route of the revisions
(the ECOs' patch routes included) ran alone.

.. list-table::
   :header-rows: 1

   * - Stage or check
     - Wall time
     - Peak memory of its largest process
   * - final ECO, first try (12 threads for the patch route)
     - 2,631 s
     - 30.6 GB
   * - final ECO, second try
     - 2,703 s
     - 30.3 GB
   * - final fill, GDS and report
     - 622 s
     - 4.0 GB
   * - base ECO (no routed repair needed)
     - 232 s
     - 2.1 GB
   * - base fill, GDS and report
     - 547 s
     - 3.7 GB
   * - base sign-off command, ``--release`` (faults last, 3,874 s)
     - 6,676 s
     - 8.4 GB
   * - final sign-off command, ``--release``
     - 3,278 s
     - 9.1 GB
   * - base views
     - 1,354 s
     - 2.3 GB
   * - final views
     - 1,479 s
     - 2.5 GB
   * - own idle_power, final (Verilator model: 7 min to generate, 20 min to compile on 4 jobs)
     - 1,888 s
     - 3.7 GB
   * - own idle_power, base
     - 1,806 s
     - 3.3 GB
   * - own scan_flush, final / base
     - 241 s / 134 s
     - 1.3 / 1.1 GB
   * - ``.ci/run`` on a clean clone of ``dc21719``, beside the checks
     - 1,137 s
     -

make signoff
------------

One clean ``make signoff SIGNOFF_FLAGS=--release`` of both revisions was not
run. Summed from the measured stages, with the route lock ordering the
detailed routes, it would take about 6 h:

* to the detailed route: base 4,021 s (synthesis 304, floorplan 25, global
  placement 516, placement 335, clock tree 953, global route 1,888), final
  4,167 s (367, 28, 542, 312, 808, 2,110);
* the base routes first (2,191 s alone, in a clean run of commit
  ``5760b9c``), then the final (5,679 s), to 11,891 s; the base's ECO, fill and
  GDS end at about 7,000 s;
* the final's ECO (2,703 s) and fill and GDS (622 s) end at about 15,200 s
  (4 h 13 min), when the checks start;
* the checks: the base's sign-off command took 6,676 s here, beside the
  final's; the final's 3,278 s; so about 21,900 s (6 h 5 min) in all.

The base's faults check runs last and alone, and it runs the idle-power
check twice (on the clean copy and with the gates held open), each then
about half an hour, most of it compiling Verilator's C++ at -Os on 4 jobs.
Commit ``2d43584`` compiles it without optimization. On the final's
netlist, side by side on an otherwise idle machine, the check took 1,057 s
against 1,992 s, with the same figures (2.620 of 22.624 mW, all 10 gates
closed) and the runs under two minutes. With that script the own checks ran
again on both revisions' run r16 databases, all passing with the same
figures (idle_power 917 s on the base, was 1,806 s; 1,019 s on the final,
was 1,888 s), and the base's faults check alone
(``signoff run ... -D variant=base --only faults --out
build/signoff_scratch/base_faults``) passed in 1,942 s (was 3,874 s)::

    PASS  faults       5 of 5 items passed, 1942 s

That brings the sum to about 5 h 33 min. The base's checks still cannot start
beside the final's detailed route, since the route takes about 30 GB and the
checks of both revisions together reached 36 GB here.
