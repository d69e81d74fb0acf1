Run r17: one clean make signoff, cut during the checks
======================================================

Run r17 was one ``make signoff SIGNOFF_FLAGS=--release`` of commit
``f1e6d11`` in a fresh clone of the repository, with no build folder,
started at 23:47 and run under ``/usr/bin/time -v``, with nothing run again
or changed by hand. It built both revisions side by side, their detailed
routes and the final ECO's patch route taking turns through the route lock,
and both builds ended. About 40 minutes into the checks the machine was
shut down, which ended the run. It gave no sign-off verdict, so release 1.1
was not declared on it. The clone, its build folder and its logs went with
the machine; the figures below were read off the run's log and the stages'
``.time`` files while it ran.

What it measured
----------------

The builds, both revisions to GDS with the ECOs, ended after 18,769 s
(5 h 13 min; the line ``signoff: builds ended after 18769 s``). The memory
in use peaked at about 31 GB during the builds, in the final ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (s)
     - Final (s)
   * - synthesis
     - 313
     - 451
   * - floorplan
     - 32
     - 33
   * - global placement
     - 593
     - 652
   * - placement, repair and report
     - 359
     - 416
   * - clock tree and its repair
     - 968
     - 1,186
   * - global route and its repair
     - 1,925
     - 2,597
   * - detailed route stage (router alone; peak memory)
     - 4,775 (4,578; 28.0 GB)
     - 8,402, of which 58 min waiting for the route lock (4,732; 29.6 GB)
   * - ECO (patch route alone; peak memory)
     - 361 (no routed repair)
     - 4,140 (2,271; 31.3 GB)
   * - fill, extraction, report and GDS
     - 651
     - about 650

The base reached its detailed route after 4,189 s and the final after
5,336 s. The base's netlist and routed database had the same SHA-256 as
those of the project's build of run r16, and its GDS differed from run r16's
only in the dates of its library and structure records. The final's
detailed route and ECO found the same violations as run r16's, and the
ECO's patch route went 351, 233, 231, 1, 1 and 0 over its iterations, as in
run r16, but took 2,271 s against run r16's 1,534 s.

The checks started after the builds. Eleven minutes in, the own checks
``scan_flush`` (206 s base, 268 s final) and ``reset_xcheck`` had passed on
both revisions, and no item of either sign-off command had failed; nothing
was read off the run after that.

Six hours
---------

Run r17 does not fit the six hours or so that the statement of work allows
``make signoff`` on this machine. Its builds alone took 5 h 13 min, and the
checks, led by the base's sign-off command (about 2,800 s for its other
checks in run r16, then its faults check, 1,942 s alone), would have taken
about 80 minutes more: about 6 h 32 min in all.

Run r16's record summed about 5 h 33 min, but took the base's detailed
route as 2,191 s, a figure from an earlier clean run at another commit;
here the router took 4,578 s, as in run r14 (4,667 s for the stage on the
same database).

The parts in series are the base's front end (4,189 s), the route lock
(4,578 s for the base, then 4,732 s for the final and 2,271 s for the
final ECO's patch route: 11,581 s, 3 h 13 min), the final ECO's other steps
and its fill and GDS, and then the checks. Each detailed route holds 28 to
31 GB, so no two run together, and the checks of both revisions with their
views reached 36.0 GB in run r16, so they wait for the last route. Two ways
are open:

* Shorter detailed routes. The routes start from 23,471 (base) and 25,547
  (final) violations after the first iteration, and take 28 to 31 GB
  whether they route the whole block or the ECO's few changed nets. A
  route that needs less memory could run beside the other revision's, and
  a shorter one shortens the lock. Either changes the routed databases and
  so every figure of both revisions, which are then closed and signed off
  again.
* The base's checks beside the final's route and ECO, which run for about
  two and a half hours after the base's GDS. Run r16's largest processes
  were 8.4 GB for the base's sign-off command, 3.3 GB for its idle-power
  check and 2.3 GB for its views, but in run r14 the base's checks and
  views beside the final's route ran out of memory, so this needs a memory
  bound. After the builds only the final's checks would be left, about 55
  minutes instead of 80: some 25 minutes saved, not enough on its own.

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

