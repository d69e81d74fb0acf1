Gerenuk-PPS runs
================

Every run of the flow that decided something is listed here, with a record
of its own where it changed the design or the flow. Timing is setup at SS
(5% derates, 10% on the SRAMs, 35 ps uncertainty) unless the stage says
otherwise. Before the clock tree, clocks are ideal. Area is standard-cell
area without macros, fill and decap.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Decision
   * - r01
     - 64 and 48 entries
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 8,925 at 48 entries
     - DIR_ENTRIES = 48 (`r01 <r01-trial-synthesis.rst>`_)
   * - r02
     - 64 entries
     - placement
     - -51.8
     - -6,694.6
     - 24.6
     - not run
     - not run
     - 11,690.2
     - superseded by the choice of 48 entries
   * - r03
     - 48 entries
     - placement
     - -114.5
     - -3,154.0
     - 24.9
     - 0 (estimate)
     - not run
     - 9,913.9
     - fetch-port row lookup moved behind the queue (`r03 <r03-placement-48.rst>`_)
   * - r04
     - 48 entries, row fix
     - placement
     - 5.2
     - 0.0
     - 24.9
     - not run
     - not run
     - 9,896.9
     - superseded by the victim-tree fix
   * - r05
     - 48 entries, commit ``12fd5aa``
     - placement
     - 15.5
     - 0.0
     - 24.9
     - 6 (estimate, 10 rounds)
     - not run
     - 9,966.0
     - placement meets at SS with ideal clocks (`r05 <r05-placement.rst>`_)
   * - r06
     - 48 entries, commit ``8e0cad7``
     - global route
     - met
     - 0.0
     - 5.0 (FF)
     - 0
     - not run
     - 10,261.8
     - trees balanced at the crossing registers; detailed routing started (`r06 <r06-clock-tree-global-route.rst>`_)
   * - r07
     - 48 entries, commit ``12fd5aa``
     - mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - mutants pass, five survivors open (`r07 <r07-mutants.rst>`_)
   * - r08
     - 48 entries, commit ``8e0cad7``
     - GDS, partial sign-off
     - -1.9
     - -4.5
     - -7.3 (FF); -58.1 (shift)
     - 0
     - 0
     - 10,261.8
     - clock-pin slew, scan-path hold and ``scan_en`` buffering found (`r08 <r08-route-partial-signoff.rst>`_)
   * - r09
     - 48 entries, commit ``8e0cad7``
     - global route
     - -16.1
     - -62.8
     - 15.0 (FF)
     - 0
     - not run
     - 10,466.9
     - leaf buffers for the SRAMs and leaf balancing taken into the flow (`r09 <r09-clock-leaves.rst>`_)
   * - r10
     - 48 entries, commit ``12fd5aa``
     - coverage, mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - coverage 100% of lines and branches, in CI from here on (`r10 <r10-coverage.rst>`_)
   * - r11
     - 48 entries, commit ``12fd5aa`` (frozen)
     - GDS, full sign-off
     - +7.9 (flow, after ECO)
     - 0.0
     - -0.1 (FF); -2.6 (shift FF)
     - 0
     - 0
     - 10,510.7
     - first full pass; hold, one slew and the drop at the register files pending (`r11 <r11-first-full-pass.rst>`_)
   * - r12
     - 48 entries, commit ``12fd5aa`` (frozen)
     - GDS, full sign-off
     - +7.3 (sign-off)
     - 0.0
     - +1.9 (FF, both modes)
     - 0
     - 0
     - 10,352.7
     - upper straps at 10.8 um, hold margin 10 ps at global route, RVT hold swaps in the ECO; one ``make signoff`` (`r12 <r12-upper-grid-hold-swaps.rst>`_)
   * - r13
     - final revision, commit ``4628b0e``
     - GDS, full sign-off
     - +9.3 (sign-off)
     - 0.0
     - +2.4 (FF, both modes)
     - 0
     - 0
     - 10,791.3
     - least-recently-used victim select in the base outline; 757 SLVT and 81 RVT swaps in the ECO; one input slew, closed by the ECO's slew round (`r13 <r13-final-revision.rst>`_)
   * - r14
     - both revisions, commit ``02eabd0``
     - GDS, views, release sign-off
     - +7.3 base, +9.3 final (sign-off)
     - 0.0
     - +1.9 base, +2.4 final (FF, both modes)
     - 0
     - 0
     - 10,359.0 base, 10,791.3 final
     - release 1.0: both revisions rebuilt from a clean checkout, SIGNOFF PASS with the release bars (`r14 <r14-release.rst>`_)
   * - r15
     - final revision, commit ``c2b4534`` (select), ``f90bc49`` (ECO)
     - GDS, sign-off of the final
     - +13.6 (ECO's extraction)
     - 0.0
     - +3.9 (FF, both modes)
     - 0
     - 0
     - 11,455.5
     - list of the four least recently used slots rebuilt every cycle (R-1); 161 SLVT and 140 RVT swaps, then the ECO's routed repair for 20 slew pins and a scan hop's hold (`r15 <r15-final-one-cycle-select.rst>`_)
   * - r16
     - both revisions; ECO of commit ``6c2f5b9``, checked at ``dc21719``
     - sign-off of both with ``--release``
     - +7.3 base, +20.2 final (sign-off)
     - 0.0
     - +1.9 base, +3.9 final (FF, both modes)
     - 0
     - 0
     - 10,359.0 base, 11,462.0 final (sign-off)
     - the final's last slew net split by a buffer halfway along; the ECO's patch route under the route lock, on 12 threads; SIGNOFF PASS of both, every own check passing (`r16 <r16-slew-split-both-signed-off.rst>`_)
   * - r17
     - both revisions, commit ``f1e6d11``
     - GDS of both, from a fresh clone; cut early in the checks
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - not judged
     - one ``make signoff SIGNOFF_FLAGS=--release``: builds 18,769 s at about 31 GB, about 6 h 32 min with the checks, so it does not fit six hours; base databases equal to run r16's (`r17 <r17-release.rst>`_)
   * - r18
     - both revisions, commit ``d14148d``
     - GDS, views, release sign-off, from a clean checkout
     - +7.3 base, +20.2 final (sign-off)
     - 0.0
     - +1.9 base, +3.9 final (FF, both modes)
     - 0
     - 0
     - 10,359.0 base, 11,462.0 final (sign-off)
     - release 1.1: one ``make signoff SIGNOFF_FLAGS=--release`` built and signed off both revisions in 16,362 s, at 40.8 GB at most; sign-off figures equal to run r16's (`r18 <r18-release.rst>`_)
   * - r19
     - ECO'd base: ``eco/pps_victim.patch`` on the frozen base, commit ``22c8436``
     - functional ECO of run r18's routed base, GDS, sign-off
     - +13.2 (sign-off)
     - 0.0
     - +1.9 (FF, both modes)
     - 0
     - 0
     - 10,383.6 (sign-off)
     - R-3 fixed by a registered hit mask: 146 cells added (48 registers, 48 mask gates, 30 hit taps, 20 hold buffers), none moved or removed, 1,034 nets rerouted (sign-off) in two patch routes; SIGNOFF PASS without the release bars; the GDS is streamed one leg a path, after 9 path ends fell short of the database (`r19 <r19-base-eco.rst>`_)
   * - r20
     - ECO'd base and final, commit ``28450cc``
     - base, ECO and final to GDS, views, release sign-off, from a clean checkout
     - +13.2 ECO'd base, +20.2 final (sign-off)
     - 0.0
     - +1.9 ECO'd base, +3.9 final (FF, both modes)
     - 0
     - 0
     - 10,383.6 ECO'd base, 11,462.0 final (sign-off)
     - release 1.2: one ``make signoff SIGNOFF_FLAGS=--release`` built the base, its ECO and the final and signed off the ECO'd base and the final in 13,048 s; figures equal to runs r19 and r18; memory in use reached 46.7 of 47.2 GB while an ECO session waited for the route lock beside the other ECO's patch route (`r20 <r20-release.rst>`_)
   * - r21
     - ECO sessions keep the route lock to their end
     - build phase of ``make signoff`` from run r20's detailed routes
     - as run r20 (same databases)
     - as run r20
     - as run r20
     - 0
     - 0
     - as run r20
     - the memory in use peaked at 34,129 MB, against 47,854 MB in run r20; every database equal to run r20's (`r21 <r21-route-lock.rst>`_)
   * - r22
     - final as released (run r20), timed at the 950 MHz grade's clock
     - timing only, of run r20's routed final under the constraints at 1.052 ns
     - -104.0 (1.052 ns, extracted)
     - -25,025
     - not timed
     - as run r20
     - as run r20
     - as run r20
     - seven path classes, 455 endpoints: fetch-port inputs, renderer inputs, directory loop, rank select, LRU order, bank address, fetch; the grade's synthesis gives the final's netlist (`r22 <r22-grade-first-timing.rst>`_)
   * - r23
     - 950 MHz grade, attempt 1: the final's flow unchanged, commit ``9a8efbf``
     - synthesis to global route at 1.052 ns
     - -20.9 (global route)
     - -166.9
     - +11.2 SS, +10.0 FF
     - 0
     - not run
     - 11,512.3
     - not routed: every miss left is port 3's request cone, placed up to 180 um from its pins; the repairs closed the other classes (`r23 <r23-grade-stock-flow.rst>`_)
   * - r24
     - 950 MHz grade, attempt 2: fenced request cones and later port clocks, commits ``5e41b93`` to ``edc0235``
     - synthesis to GDS at 1.052 ns, without the repairs at global route
     - +2.4 (sign-off)
     - 0.0
     - +12.2 SS, -0.1 FF (sign-off)
     - 0
     - 246 after the ECO's patch route
     - 11,634.2
     - not signed off (SIGNOFF FAIL: slack, clocks, electrical): the fences and port clocks closed the fetch-port inputs and the ECO's 981 SLVT swaps closed setup (+2.4 ps at SS in sign-off); one hold endpoint at FF (-0.09 ps), one slew pin, the port-register skew (64.5 ps) and the clock-pin slew at TT (60.7 ps) fail, and the patch route left 246 router violations (`r24 <r24-grade-fences-port-clocks.rst>`_)
   * - r25
     - base with the ECO's hit mask and free-slot flag
     - base rebuilt to GDS, functional ECO, sign-off with the release bars
     - +13.0 (sign-off)
     - 0.0
     - +14.4 SS, +1.9 FF (sign-off)
     - 0
     - 0
     - 10,389.4
     - SIGNOFF PASS gerenuk_pps-base_eco: the flag keeps loaded slots out of the ready list while a free slot remains; 189 cells added, 28 SLVT swaps; the bench's free-slot check failed 40 of 51 phases before it and none after (`r25 <r25-base-eco-free-slots.rst>`_)
