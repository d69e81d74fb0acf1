Run r25: the base's functional ECO with the free-slot flag
==========================================================

Run r25 rebuilt the base from the frozen RTL on a new machine (``make
build-base``, empty build folder, commit ``47fe9c6``'s flow), applied the
functional ECO of commit ``7857ad1`` to its routed database (``make
build-base_eco``), and signed off the result as ``gerenuk_pps-base_eco`` with
the release bars (``make checks-base_eco SIGNOFF_FLAGS=--release``) at commit
``9bea244``. The final and the 950 MHz grade were not rebuilt.

Cause
-----

After release 1.2's ECO, the base could give a new program a loaded slot
while free slots stood empty. The bench's new free-slot check, which judges
every new program in every run, and its scenario
``victim_free_before_loaded`` (end of ``+test=directory``) showed it at the
ports. Frame A fills slots 0 to 41, and frame B's pairs of two new programs
then take the last six free slots. On the ECO of ``47fe9c6``, pair 2 took
loaded slots 0 and 1, or 47 and 1, in 40 of the 51 phases of the gap (60 to
76 cycles, 3 renderer seeds each), for example::

    ERROR at 93037.476 ns: free slots: pair 2 of frame 124 (draw 07f0), looked up in cycle 78910 to 78917, gave loaded slot 0 to a new program while free slots remained (46, 47)

The same check failed ``+test=fetch``, ``+test=reset_cfg`` and ``+test=random
+seed=3`` there. With the list full of the free slots 42 to 45, picks of 46
and 47 tie with the youngest entry and are dropped. While one of them is kept
out of stage 1, group 5's winner can be a loaded slot, which then fills an
entry that a take has emptied, since a pick enters an empty entry with no
comparison. The base before the ECO does the same.

Fix
---

The patch adds a flag register, ``free_outside_q``. It is set while a free
slot is neither in the list, the pick register nor the registered allocation
vector, or while the pick itself is free, and it is set through a reset or an
invalidation. While it is set, stage 2 registers a valid pick only if the
pick is free (specification, Victim select, Base revision). The ECO
(``flow/gerenuk_pps/base_eco.tcl``) builds it from the next states of
``valid_q`` and ``blocked_q`` at their D pins, which are low exactly for a
free, unallocated slot outside the list and pick:

.. list-table:: Cells of the free-slot flag
   :header-rows: 1

   * - Cells
     - Count
   * - OA22 over two slots' D pins
     - 24
   * - OR2 of the pick's free term, AND tree (6 AND4, 1 AND4, 1 AND3), NAND2
     - 10
   * - Flag register, ``directory.u_victim.free_outside_q$_DFF_P_`` (SDFHx1)
     - 1
   * - OA22 over the group winners, NAND3, and OA21 ahead of ``pick_valid_q``'s D pin
     - 5

The ECO's log::

    ECO: 126 cells added: 48 hit registers, 48 mask gates, 30 hit taps
    ECO: 39 gates and one register of the free-slot flag added
    ECO: new cells legalized, at most 7.0 um from their targets
    ECO: 20 hold buffers added before routing
    ECO: 1306 nets to route again
    FIGURES base_eco round 1 drc_violations 0
    FIGURES base_eco routed slow setup_worst_ps -4.4 hold_worst_ps 14.4
    ECO: 3 hold buffers added after routing
    ECO: 28 cells swapped to SLVT, 0 to RVT
    FIGURES base_eco repaired slow setup_worst_ps 13.0 hold_worst_ps 14.4
    FIGURES base_eco repaired fast setup_worst_ps 321.0 hold_worst_ps 1.9

The flag register joined chain 6 (612 flops), and chains 1 to 15 hold 611 or
612 flops.

.. list-table:: Three worst paths of each class through the ECO's points, ps, extraction of each database (``make VARIANT=base eco-paths``, ``make VARIANT=base_eco eco-paths``)
   :header-rows: 1

   * - Class
     - Base (before)
     - ECO'd base (after)
   * - Setup through the blocked registers' logic (after: the mask gates)
     - +113.0, +114.5, +117.5
     - +31.1, +34.2, +34.6
   * - Setup into the hit registers (before: through the hit nets)
     - +9.3, +13.0, +13.0
     - +491.1, +500.8, +502.1
   * - Hold out of the hit registers (scan hops)
     - none
     - +10.2, +10.3, +13.6
   * - Setup to the flag's inputs, the D pins of ``valid_q`` and ``blocked_q`` (after: into the flag)
     - +462.6, +462.8, +468.0
     - +315.6
   * - Setup out of the flag
     - none
     - +974.7
   * - Hold out of the flag
     - none
     - +15.3 (scan hop), +33.0
   * - Setup into ``pick_valid_q``
     - +647.1
     - +622.0

The base's column equals run r19's table for the classes that both have, so
the base rebuilt on this machine times as release 1.1's did.

Sign-off
--------

``make checks-base_eco SIGNOFF_FLAGS=--release``'s summary::

    Sign-off of gerenuk_pps-base_eco
    PASS scan_flush: 16 chains, 9450 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.661 mW is 12.3% of full load 21.599 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 0.2% of 79948 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 54.7%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 51.8%, macros, pins, layers, regions and 16 scan chains
    SIGNOFF PASS gerenuk_pps-base_eco: 31 passed; not applicable: antenna, rebuilt, levels

The sign-off command passed ``lock`` (2 of 2), ``record`` (23 of 23, within
2% of run r19's record), ``goals`` (7 of 7), ``faults`` (5 of 5) and
``bench`` (16 of 16), and ``make eco-mutants`` passed beside it. An earlier
start of the same checks was stopped after its ``bench`` check failed on four
rows that ``signoff/pending`` still held for the ECO before the flag
(``nothing fails under the pending row``), and after ``mask_two_cycles.patch``
no longer applied to the patched copy. Both were mended (commit ``d3bd5d6``)
before this run.

Equivalence of the routed netlist with the patched RTL passed (``equiv`` 6 of
6), as did the frozen check against the rebuilt base's routed database
(outline, pins, pin order, ports and placement) with ``cells_added`` at
189 against the goal of 189.

.. list-table:: The ECO'd base, run r20 (release 1.2) and run r25
   :header-rows: 1

   * - Figure
     - Run r20
     - Run r25
   * - Setup, func, SS / TT / FF (ps)
     - +13.2 / +217.5 / +321.1
     - +13.0 / +217.6 / +320.8
   * - Hold, both modes, SS / TT / FF (ps)
     - +14.4 / +8.5 / +1.9
     - +14.4 / +8.5 / +1.9
   * - Setup, shift, SS / TT / FF (ps)
     - +683.2 / +818.4 / +897.7
     - +683.2 / +818.4 / +897.7
   * - Worst input slew at SS (ps)
     - 310.7
     - 310.7
   * - Cells added, resized; nets rerouted
     - 146, 26; 1,034
     - 189, 28; 1,345
   * - Placed cells; registers
     - 79,905; 9,449 scan flops
     - 79,948; 9,450 scan flops
   * - Cells after synthesis of the patched copy
     - 75,002
     - 74,960
   * - SLVT share; idle power; worst drop
     - 0.2%; 12.3%; 1.60%
     - 0.2%; 12.3% (2.661 of 21.599 mW); 1.60%
   * - Utilization placed / routed
     - 51.8% / 54.7%
     - 51.8% / 54.7%
   * - Mutants of the sign-off; of the ECO's patch
     - 28 of 30, 17 of 20; 6 of 6
     - 28 of 30, 17 of 20; 10 of 10
   * - Longest wait of a pair (bench)
     - 1 cycle
     - 1 cycle

The six mutants of the hit mask and four new ones of the flag ran beside the
checks (``make eco-mutants``), and the bench caught all ten::

    MUTANT free_flag_removed caught by +test=directory
    MUTANT free_flag_without_pick caught by +test=random +seed=3
    MUTANT free_flag_stuck_set caught by +test=directory
    MUTANT group_free_group5_stuck0 caught by +test=directory
    SUMMARY 10 caught, 0 survived, 0 unexpected, 0 errors: PASS

``free_flag_removed`` behaves as the ECO before the flag, so its catch is the
new test's failure on that ECO. ``free_flag_without_pick`` is caught only by
one random run; the directed scenario and variants of it with 2, 4, 8 and 10
free slots did not catch it.

``make handoff`` was not run, because it also writes the views of the final
and the grade, which were not rebuilt. Its parts for the ECO'd base were run:
``make VARIANT=base views`` (1,103 s), ``make VARIANT=base_eco views`` (967
s), and::

    CHECK PASS compare_lef: gerenuk_pps 241.92 x 123.12 um on site asap7sc7p5t, 994 signal pins and 2 supply pins (44 strap shapes) equal in name, direction, use, layer and shape

Time and memory
---------------

.. list-table:: Wall time and peak memory of each stage (``.time`` files)
   :header-rows: 1

   * - Stage
     - Base
     - ECO'd base
   * - synthesis
     - 208 s, 0.8 GB
     - 216 s, 0.8 GB (patched copy, for equivalence)
   * - floorplan, global placement, placement
     - 37 s, 357 s, 278 s
     - the base's
   * - clock trees, global route
     - 553 s, 1,011 s
     - the base's
   * - detailed route
     - 2,478 s, 26.7 GB
     - the base's
   * - ECO
     - 195 s (timing ECO, no change)
     - 3,163 s, 28.7 GB (patch routes of 1,306 and 6 nets)
   * - fill, extraction, report and GDS
     - 589 s, 3.5 GB
     - 443 s, 3.5 GB
   * - sign-off command with the release bars
     - not judged
     - 3,434 s, 8.7 GB

Not run or not shown
--------------------

- The final and the 950 MHz grade were not rebuilt on this machine, and no
  three-revision ``make signoff`` ran. The final's RTL ran the changed bench
  (all 12 runs pass, 0 of 51 phases of the new scenario fail, every phase
  taking 42 and 43, 44 and 45, 46 and 47), also at ``+period_ns=1.052``, in
  ``signoff run ... -D variant=final --only bench`` and a bench build of its
  own.
- The waiting-pair bound with the flag (specification, Victim select, Waiting
  pair) is derived, not proved. The bench's wait check, with its bound of 16
  cycles, passed in every run, the longest wait being 1 cycle.
