Run r20: release 1.2, one clean make signoff
============================================

Run r20 is one ``make signoff SIGNOFF_FLAGS=--release`` of commit
``28450cc`` in a fresh clone of the project (``git status`` empty), with an
empty build folder, started at 17:34 and run under ``/usr/bin/time -v`` to
its end, with nothing run again or changed in the flow by hand. It built the
base, its functional ECO (``base_eco``) and the final, the base and the final
side by side on 4 threads a stage, their detailed routes (12 threads) and the
three patch routes of the ECOs taking turns through the route lock; once the
builds had ended it ran the sign-off command with the release bars, the
project's own checks, the mutants of the ECO's patch and the hand-off views
of the two delivered revisions. The base is the ECO's start and is not judged
on its own (README, Sign-off).

One thing was done to the machine during the run: at 19:42, two minutes
after the memory log had shown 46.7 of 47.2 GB in use (see Memory), a
16 GB swap file was enabled. The swap in use, sampled every 5 s from then to
the run's end (and through run r21), stayed at 0 MB, so the run did not rely
on it, but without it the run had no margin left in that phase. It was
switched off and removed after run r21.

Verdicts
--------

``make checks-base_eco``'s summary::

    Sign-off of gerenuk_pps-base_eco
    PASS scan_flush: 16 chains, 9449 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.660 mW is 12.3% of full load 21.595 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 0.2% of 79905 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 54.7%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 51.8%, macros, pins, layers, regions and 16 scan chains
    SIGNOFF PASS gerenuk_pps-base_eco: 31 passed; not applicable: antenna, rebuilt, levels

``make checks-final``'s summary::

    Sign-off of gerenuk_pps-final
    PASS scan_flush: 16 chains, 10043 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.620 mW is 11.6% of full load 22.624 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 0.3% of 89833 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 60.3%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 57.4%, macros, pins, layers, regions and 16 scan chains
    SIGNOFF PASS gerenuk_pps-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both sign-off commands passed the ``lock`` check (``PASS lock 2 of 2 items
passed``) and compared their figures with the committed record (``PASS
record 23 of 23 items passed``); the ECO'd base's ``goals`` passed 7 of 7
(``cells_added`` 146, ``cells_removed`` 0, ``cells_moved`` 0,
``cells_resized`` 26, ``nets_rerouted`` 1,034), its ``frozen`` 5 of 5 and
its ``faults`` 5 of 5. The mutants of the ECO's patch ran beside the ECO'd
base's checks (``make eco-mutants``) and the bench caught all six::

    MUTANT mask_two_cycles caught by +test=refs
    MUTANT mask_unregistered caught by +test=refs
    MUTANT mask_removed caught by +test=directory
    MUTANT mask_from_references caught by +test=directory
    MUTANT mask_bit8_stuck0 caught by +test=directory
    MUTANT mask_bit16_stuck1 caught by +test=directory

The sign-off's timing, worst slack in ps (``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt`` of each revision's sign-off folder), equal to run r19's for
the ECO'd base and to run r18's for the final:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ECO'd base setup
     - ECO'd base hold
     - Final setup
     - Final hold
   * - func SS
     - +13.2
     - +14.4
     - +20.2
     - +17.8
   * - func TT
     - +217.5
     - +8.5
     - +192.2
     - +10.2
   * - func FF
     - +321.1
     - +1.9
     - +273.1
     - +3.9
   * - shift SS
     - +683.2
     - +14.4
     - +679.8
     - +17.8
   * - shift TT
     - +818.4
     - +8.5
     - +816.4
     - +10.2
   * - shift FF
     - +897.7
     - +1.9
     - +896.3
     - +3.9

The worst slew at SS (``max_slew.rpt``): the ECO'd base 310.7 ps at
``_075215_/A``, a margin of 9.3 ps (the base's pin); the final 297.7 ps at
``_147386_/B``, 22.3 ps. The bench's wait check (interface, the 16-cycle
progress bound) ran in each of the 12 bench runs of each revision and found
no pair over the bound, the longest wait with enough candidates 1 cycle; in
``victim_r3_waiting_pair`` the pair waited 0 cycles on both, and the new
program took slot 16 ten (ECO'd base) and eight (final) cycles after its
credit. Both revisions kept lines and branches at 100%, and mutants at 93.3%
and 85.0% of control.

Memory and time
---------------

``make signoff`` ended with exit status 0 after 13,048 s (3 h 37 min 28 s;
``signoff: checks ended after 13048 s``), the builds after 9,505 s.
``/usr/bin/time -v`` gave 3:37:28 of wall time and 29.1 GB as the largest
process's resident set. The memory in use, sampled every 15 s by
``scripts/memory_log``, peaked in the builds::

    peak memory in use 47854 MB of 48327 MB at 2026-12-27 19:40:07; largest: openroad.bin:29531MB openroad.bin:17548MB process_api:11MB

From 19:30 to 19:44 (54 samples) it stayed above 44,000 MB: the final ECO's
patch route (router peak 29,840 MB) ran while the ECO'd base's session,
which had released the lock after its first patch route, held 17,548 MB
waiting for the lock for its second. The peak is 473 MB short of the
machine's memory, and the order depends on which ECO reaches the lock first
(in run r19 the ECO'd base ran alone). The checks peaked at 39,972 MB
(39.0 GB, 20:20:45). GB here are 2^30 bytes, as in the memory log's MB.

The wall time and peak memory of each stage and check, from its ``.time``
file (GNU time's maximum resident set of the largest process in it). The ECO
stages' times include their waits for the route lock:

.. list-table::
   :header-rows: 1

   * - Stage or check
     - Base
     - ECO'd base
     - Final
   * - synthesis
     - 146 s, 0.8 GB
     - 134 s, 0.8 GB
     - 196 s, 0.9 GB
   * - floorplan
     - 13 s, 0.5 GB
     - the base's
     - 14 s, 0.5 GB
   * - global placement
     - 245 s, 1.3 GB
     - the base's
     - 284 s, 1.3 GB
   * - placement, repair and report
     - 141 s, 1.5 GB
     - the base's
     - 156 s, 1.6 GB
   * - clock tree and its repair
     - 335 s, 1.7 GB
     - the base's
     - 439 s, 1.9 GB
   * - global route and its repair
     - 746 s, 2.6 GB
     - the base's
     - 1,132 s, 2.8 GB
   * - detailed route (stage, lock wait included)
     - 2,100 s, 26.4 GB
     - the base's
     - 3,626 s, 28.1 GB
   * - ECO
     - 171 s, 2.0 GB
     - 4,727 s, 28.6 GB
     - 2,113 s, 29.1 GB
   * - fill, extraction, report and GDS
     - 307 s, 3.5 GB
     - 440 s, 3.6 GB
     - 421 s, 3.8 GB
   * - views
     - not in make signoff
     - 1,071 s, 2.2 GB
     - 1,139 s, 2.4 GB
   * - sign-off command, --release
     - not judged
     - 3,542 s, 9.5 GB
     - 2,565 s, 8.6 GB
   * - own scan_flush
     - not judged
     - 106 s, 1.1 GB
     - 127 s, 1.2 GB
   * - own reset_xcheck
     - not judged
     - 9 s, 0.2 GB
     - 41 s, 0.4 GB
   * - own idle_power
     - not judged
     - 815 s, 3.2 GB
     - 862 s, 3.5 GB
   * - own slvt_share
     - not judged
     - 6 s, 0.6 GB
     - 5 s, 0.5 GB
   * - own check_floorplan
     - not judged
     - 28 s, 0.7 GB
     - 31 s, 0.7 GB
   * - own check_floorplan_placed
     - not judged
     - 51 s, 0.3 GB
     - 52 s, 0.4 GB

This machine ran every stage faster than run r18's (synthesis 146 s against
213 s, the base's router 29 min 25 s against 50 min 42 s); each router's
iterations left the same violations as in runs r12 to r19 (the ECO'd
base's patch routes: 2,858, 440, 352, 19, 2, 2, 0 and 12, 0, as in run r19).

Order of the run
----------------

* The base's front end reached its detailed route at 18:01, the final's at
  18:11. The base's detailed route held the lock to 18:34, then the final's
  to 19:09; the base's ECO, fill and GDS ended at 18:44.
* The ECO'd base started at 18:46 (synthesis of the patched copy 134 s,
  edits and placement 79 s) and waited for the lock; its first patch route
  (991 nets) ran after the final's detailed route, then the final ECO's
  patch route (14 nets), then its second (4 nets). Its ECO stage ended at
  20:04 and its GDS at 20:12; the final's GDS at 19:54.
* The checks and views of the two revisions took 3,543 s, led by the ECO'd
  base's sign-off command, whose faults check ran last (1,270 s).

Detailed routes
---------------

The base (``5_2_route.log``), one pair of lines an iteration, then the
total::

    [INFO DRT-0199]   Number of violations = 23471.
    [INFO DRT-0267] cpu time = 01:38:45, elapsed time = 00:09:25, memory = 22492.24 (MB), peak = 24654.23 (MB)
    [INFO DRT-0199]   Number of violations = 3409.
    [INFO DRT-0267] cpu time = 01:53:29, elapsed time = 00:10:26, memory = 23503.82 (MB), peak = 27033.56 (MB)
    [INFO DRT-0199]   Number of violations = 2362.
    [INFO DRT-0267] cpu time = 00:59:43, elapsed time = 00:05:38, memory = 22717.50 (MB), peak = 27033.56 (MB)
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0267] cpu time = 00:28:13, elapsed time = 00:02:47, memory = 22671.70 (MB), peak = 27033.56 (MB)
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0267] cpu time = 00:01:21, elapsed time = 00:00:31, memory = 22671.70 (MB), peak = 27033.56 (MB)
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0267] cpu time = 00:00:05, elapsed time = 00:00:04, memory = 22671.70 (MB), peak = 27033.56 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:05:08, elapsed time = 00:00:29, memory = 22671.70 (MB), peak = 27033.56 (MB)
    [INFO DRT-0267] cpu time = 05:06:48, elapsed time = 00:29:25, memory = 22671.77 (MB), peak = 27033.56 (MB)

The final::

    [INFO DRT-0199]   Number of violations = 25547.
    [INFO DRT-0267] cpu time = 01:39:24, elapsed time = 00:09:05, memory = 23845.49 (MB), peak = 26210.11 (MB)
    [INFO DRT-0199]   Number of violations = 4163.
    [INFO DRT-0267] cpu time = 01:48:39, elapsed time = 00:09:59, memory = 24900.70 (MB), peak = 28792.90 (MB)
    [INFO DRT-0199]   Number of violations = 3039.
    [INFO DRT-0267] cpu time = 01:12:47, elapsed time = 00:06:43, memory = 24177.54 (MB), peak = 28792.90 (MB)
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0267] cpu time = 00:34:47, elapsed time = 00:03:22, memory = 24113.54 (MB), peak = 28792.90 (MB)
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0267] cpu time = 00:01:30, elapsed time = 00:00:33, memory = 23985.54 (MB), peak = 28792.90 (MB)
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0267] cpu time = 00:00:09, elapsed time = 00:00:04, memory = 23985.54 (MB), peak = 28792.90 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:07:23, elapsed time = 00:00:42, memory = 23985.54 (MB), peak = 28792.90 (MB)
    [INFO DRT-0267] cpu time = 05:24:45, elapsed time = 00:30:34, memory = 23985.59 (MB), peak = 28792.90 (MB)

Both match runs r12 to r18 in violations at every iteration (base 23,471,
3,409, 2,362, 61, 2, 2, 0; final 25,547, 4,163, 3,039, 56, 3, 3, 0).

The ECOs
--------

The base's and the final's timing ECOs made run r18's edits exactly (base: 64
cells to RVT, nothing routed; final: 161 cells to SLVT, 140 to RVT, 7 cells
added, 14 nets routed). The ECO'd base made run r19's: 126 cells of the
patch, 18 hold buffers before routing and 2 after, chains 1 to 15 at 611 and
612 flops, 26 cells swapped to SLVT. Its first patch route
(``5_3_eco_route_1.log``, 991 nets)::

    [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 5305.00 (MB), peak = 5303.43 (MB)
    [INFO DRT-0199]   Number of violations = 2858.
    [INFO DRT-0267] cpu time = 01:00:54, elapsed time = 00:05:46, memory = 24448.92 (MB), peak = 27644.04 (MB)
    [INFO DRT-0199]   Number of violations = 440.
    [INFO DRT-0267] cpu time = 01:00:32, elapsed time = 00:05:41, memory = 25199.64 (MB), peak = 28460.05 (MB)
    [INFO DRT-0199]   Number of violations = 352.
    [INFO DRT-0267] cpu time = 00:09:18, elapsed time = 00:01:07, memory = 25099.07 (MB), peak = 28460.05 (MB)
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0267] cpu time = 00:06:37, elapsed time = 00:00:50, memory = 25099.07 (MB), peak = 28460.05 (MB)
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0267] cpu time = 00:00:26, elapsed time = 00:00:15, memory = 25099.07 (MB), peak = 28460.05 (MB)
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0267] cpu time = 00:00:05, elapsed time = 00:00:04, memory = 25099.07 (MB), peak = 28460.05 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:05:10, elapsed time = 00:00:30, memory = 25099.07 (MB), peak = 28460.05 (MB)
    [INFO DRT-0267] cpu time = 02:23:05, elapsed time = 00:14:15, memory = 25099.18 (MB), peak = 28460.05 (MB)

Its second (``5_3_eco_route_2.log``, 4 nets, the session's router already
loaded)::

    [INFO DRT-0267] cpu time = 00:28:25, elapsed time = 00:02:25, memory = 17390.36 (MB), peak = 28460.05 (MB)
    [INFO DRT-0267] cpu time = 00:00:03, elapsed time = 00:00:00, memory = 17390.36 (MB), peak = 28460.05 (MB)
    [INFO DRT-0267] cpu time = 00:00:51, elapsed time = 00:00:15, memory = 17436.71 (MB), peak = 28460.05 (MB)
    [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 17436.71 (MB), peak = 28460.05 (MB)
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0267] cpu time = 01:13:26, elapsed time = 00:07:00, memory = 25656.86 (MB), peak = 28961.83 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:22:05, elapsed time = 00:07:50, memory = 26042.82 (MB), peak = 29281.10 (MB)
    [INFO DRT-0267] cpu time = 02:35:31, elapsed time = 00:14:50, memory = 26042.82 (MB), peak = 29281.10 (MB)

The final ECO's (``5_3_eco_route.log``, 14 nets)::

    [INFO DRT-0267] cpu time = 00:00:03, elapsed time = 00:00:00, memory = 4189.61 (MB), peak = 4188.19 (MB)
    [INFO DRT-0267] cpu time = 00:00:52, elapsed time = 00:00:15, memory = 5146.48 (MB), peak = 5184.53 (MB)
    [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 5292.55 (MB), peak = 5291.08 (MB)
    [INFO DRT-0199]   Number of violations = 351.
    [INFO DRT-0267] cpu time = 01:04:21, elapsed time = 00:06:07, memory = 25826.29 (MB), peak = 29112.75 (MB)
    [INFO DRT-0199]   Number of violations = 233.
    [INFO DRT-0267] cpu time = 01:09:29, elapsed time = 00:06:37, memory = 26491.92 (MB), peak = 29840.43 (MB)
    [INFO DRT-0199]   Number of violations = 231.
    [INFO DRT-0267] cpu time = 00:06:54, elapsed time = 00:00:47, memory = 26428.00 (MB), peak = 29840.43 (MB)
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 00:05:34, elapsed time = 00:00:39, memory = 26428.49 (MB), peak = 29840.43 (MB)
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 00:00:05, elapsed time = 00:00:04, memory = 26428.51 (MB), peak = 29840.43 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:03:00, elapsed time = 00:00:17, memory = 26428.51 (MB), peak = 29840.43 (MB)
    [INFO DRT-0267] cpu time = 02:29:25, elapsed time = 00:14:34, memory = 26428.60 (MB), peak = 29840.43 (MB)

Each of the three swept the whole block in its first iterations, at router
peaks of 28,460 to 29,840 MB.

Views
-----

``make signoff`` wrote the hand-off views of the ECO'd base (1,071 s) and the
final (1,139 s). ``make handoff`` ran afterwards in the same clone and wrote
the base's views (892 s in all, 2.2 GB), then compared the abstracts::

    compare_lef: reading build/flow/views/base/gerenuk_pps.lef
    compare_lef: reading build/flow/views/base_eco/gerenuk_pps.lef
    CHECK PASS compare_lef: gerenuk_pps 241.92 x 123.12 um on site asap7sc7p5t, 994 signal pins and 2 supply pins (44 strap shapes) equal in name, direction, use, layer and shape
    compare_lef: reading build/flow/views/base/gerenuk_pps.lef
    compare_lef: reading build/flow/views/final/gerenuk_pps.lef
    CHECK PASS compare_lef: gerenuk_pps 241.92 x 123.12 um on site asap7sc7p5t, 994 signal pins and 2 supply pins (44 strap shapes) equal in name, direction, use, layer and shape

What this run leaves open
-------------------------

* The memory of the build phase: 46.7 of 47.2 GB, as above. The ECO sessions
  now keep the route lock to their end (run r21).
* The second patch route of the ECO'd base, for 4 nets, took 14 min 50 s and
  swept the whole block, as in run r19.
