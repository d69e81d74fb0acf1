Run r14: release 1.0
====================

Run r14 is the release run of both revisions. A clean clone of the
repository at commit ``e8a78d2``, with an empty build folder, ran one
``make signoff SIGNOFF_FLAGS=--release``, which builds both revisions side by
side to GDS and views and runs ``signoff run --release`` and the own checks
on each. At 04:25, before any check had started, the clone was moved to
commit ``02eabd0``, which changes only documents, a run record and the
idle-power check's build time limit (one hour to two). No stage reran, since
each stage's stamp is the hash of its inputs' content. Release 1.0 is
commit ``02eabd0``.

Every stage repeated runs r12 (base) and r13 (final) exactly, apart from
the final's slew round: the same global-route figures, the same router
violations at every iteration (base 23,471, 3,409, ... 2, 0; final 30,169,
23,454, ... 3, 0), the same ECO swaps, and a base picture drawn from the GDS
that is identical to run r12's.

Wall times
----------

Start 03:14:31 UTC, with both revisions' stages on 4 threads each and the
detailed routes on 12, one at a time:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (s)
     - Final (s)
   * - synthesis
     - 237
     - 360
   * - floorplan
     - 24
     - 23
   * - global placement
     - 434
     - 485
   * - placement
     - 287
     - 317
   * - clock trees
     - 756
     - 1,156
   * - global route
     - 1,758
     - 2,213
   * - detailed route
     - 3,897
     - 8,007, of which 2,837 waiting for the base's route
   * - ECO
     - 297
     - 339
   * - fill, GDS
     - 580
     - 503
   * - views
     - 1,006 (second try, see below)
     - 1,905
   * - sign-off command, longest check
     - 3,989 (``faults``), second try
     - 1,866 (``rtl``)

The final's half ended at 07:53:40 UTC. ``make signoff`` took 16,749 s
(4 h 39 min) and exited with status 2, from the base's first sign-off and
views, which memory stopped (below).

Memory
------

The final's detailed route (30.0 GB at its peak) ran beside the base's
sign-off, own checks and views, and the machine's 47 GB ran out at 05:37.
The kernel ended the base's idle-power build first, then the base's views
session for the typical corner, and then one router session of the
sign-off's ``routing`` check, which therefore gave::

    ERROR routing      4 of 5 items passed, 1534 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 50 STEP 2428 ;; see .../signoff/base/routing/tile17-2.log

That run could no longer pass, so it was stopped, and once the final's
route had ended the base's half ran again on the same databases:
``make judge-base SIGNOFF_FLAGS="--release -j 8"`` (the sign-off command
on 8 cores, and the own checks) and ``make views VARIANT=base``. Run
``make signoff`` with the final's route and the base's checks apart, or
with more than 60 GB, to avoid this.

The idle-power builds of both revisions' own checks and of the base's
fault run compiled one file at a time: Verilator's make had joined the
judge's ``make -j2`` job server. At 07:45 seven job tokens were added to
those job servers by hand so that the builds finished in the session, and
commit ``c3756d7`` clears the caller's make settings in
``scripts/idle_power``.

Verdicts
--------

The final's half, from ``make signoff`` (``make signoff-summary``)::

    Sign-off of gerenuk_pps-final
    PASS scan_flush: 16 chains, 10045 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.569 mW is 11.5% of full load 22.381 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 1.3% of 82461 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 56.8%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 54.0%, macros, pins, layers, regions and 16 scan chains
    SIGNOFF PASS gerenuk_pps-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The sign-off command's report gives ``"release": true`` for it, and its
record check compared 23 figures with run r13's record (23 of 23 within
2%).

The base's half, second try (``make judge-base SIGNOFF_FLAGS="--release -j 8"``,
5,846 s, 06:44 to 08:22 UTC)::

    PASS  faults       5 of 5 items passed, 3989 s
    PASS  record       23 of 23 items passed, 0 s
    Sign-off of gerenuk_pps-base
    PASS scan_flush: 16 chains, 9401 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.658 mW is 12.4% of full load 21.501 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 0.2% of 79759 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 54.6%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 51.8%, macros, pins, layers, regions and 16 scan chains
    SIGNOFF PASS gerenuk_pps-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its report also gives ``"release": true``, and its record check compared
23 figures with run r12's record. The base's views, second try, took 1,006 s.

``make handoff`` then found every view built and compared the abstracts::

    CHECK PASS compare_lef: gerenuk_pps 241.92 x 123.12 um on site asap7sc7p5t, 994 signal pins and 2 supply pins (44 strap shapes) equal in name, direction, use, layer and shape

The sign-off command's ``lock`` check was not applicable in the clone,
whose parent folder holds no locked limits; in the project's own checkout
it passed on the same limits file (``signoff run ... --only lock``: 2 of 2
items).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless named)
     - Base
     - Final
   * - setup, func SS / TT / FF (ps)
     - +7.3 / +219.2 / +320.3
     - +9.3 / +215.1 / +308.2
   * - setup, shift SS / TT / FF (ps)
     - +683.9 / +819.5 / +898.5
     - +707.6 / +836.3 / +911.4
   * - hold, both modes, SS / TT / FF (ps)
     - +14.4 / +8.8 / +1.9
     - +13.1 / +7.3 / +2.4
   * - static drop VDD / VSS (estimate)
     - 1.36% / 1.60%
     - 1.36% / 1.60%
   * - die
     - 241.92 x 123.12 um
     - 241.92 x 123.12 um
   * - cells synthesized, routed
     - 74,832, 79,759
     - 77,427, 82,461
   * - utilization placed, routed (``check_floorplan.tcl``)
     - 51.8%, 54.6%
     - 54.0%, 56.8%
   * - idle power (``scripts/idle_power``, estimate)
     - 12.4% (2.658 of 21.501 mW)
     - 11.5% (2.569 of 22.381 mW)
   * - SLVT share (``scripts/slvt_share.tcl``)
     - 0.2%
     - 1.3%
   * - mutants, control mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%

Not clean in this run
---------------------

- ``make signoff`` did not finish clean as one command: its base half
  failed on memory and ran again as above, and the job tokens were added by
  hand. The final's half, the builds of both revisions and the final's
  views came from the one command.
- The ``lock`` check was not applicable in the clone (see Verdicts).
