Run r08: detailed route, GDS and a partial sign-off of the r06 database
=======================================================================

The global route of run r06 (RTL of commit ``8e0cad7``, before the
victim-tree change) was routed in detail by ``make route`` on 8 threads, then
filled, extracted and streamed to GDS by the final stage. The final stage was
run with the clock scripts of r06, since the committed ones had moved on to
the leaf balancing of run r09. Its first try stopped in the filler placer
(``DPL-0050``: no filler for the SLVT cells that repair had placed); the rows
are now filled with both flavours' fillers.

Detailed routing
----------------

The router's own lines, iterations 0 and the last three::

    [INFO DRT-0199]   Number of violations = 2114.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 10:34:55, elapsed time = 01:29:36, memory = 22607.53 (MB), peak = 25128.39 (MB)

The stage took 6,289 s with a peak of 25.7 GB, most of it in the router.

Flow figures on the extracted database (one RC set for both corners):

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - DRC
     - Cells
   * - detailed route
     - SS / FF
     - -1.9 / met
     - -4.5 / 0
     - +5.8 / -7.3
     - 0
     - 78,862
   * - final
     - SS / FF
     - -1.9 / met
     - -4.5 / 0
     - +5.8 / -7.3
     - 0
     - 78,862

The flow's own static drop estimate (vectorless, the stock sources) gave
31.1 mV on VDD and 31.8 mV on VSS, 4.9% and 5.0% of 0.63 V. The sign-off
drop analysis, which reads the workload's power, did not run (below).

Partial sign-off
----------------

``signoff run signoff/gerenuk_pps.toml --only timing,layout`` on this
database took 14 min 24 s::

    SIGNOFF FAIL gerenuk_pps-base (not signed off): 9 passed; failed: power, ir, slack, clocks, electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults, record

Placement, grid, macros, parasitics, corners, routing, exceptions,
constrained and sdc passed. The failures, with their causes as read from the
reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
   * - electrical
     - slew 325.5 ps against 320 at the SE pin of the scanner's clock gate;
       ``scan_en`` meets logic with no port buffer
     - the placement's port buffering skips an input under case analysis, and
       the stock repair leaves its tree alone for the same reason
   * - slack, setup func SS
     - -1.9 ps, 3 endpoints, ``directory.alloc_slot`` to ``directory.handle``
     - repair on the global routes without margin for extraction
   * - slack, hold func FF
     - -7.3 ps, 40 endpoints, into the ``wdata_in`` pins of a lookahead
       register file
     - the same; extraction took 12 ps of hold at the SRAM inputs
   * - slack, hold shift SS/TT/FF
     - -58.1 ps ``scan_en`` to SE, -39.1 ps ``scan_in[3]`` to SI
     - the functional constraints hold both ports by case analysis, so no
       repair stage saw their paths
   * - clocks
     - clock-pin slew 199.8 ps against 60 ps at TT, 39 pins on the leaf that
       also drives a register file's clock pins
     - each macro clock pin (25 fF) hung on the nearest register leaf
   * - power, ir
     - not measured: the workload run fails on the final netlist
     - the netlist is of ``8e0cad7``, whose free-slot choice after a reset
       differs from the rule that the interface now states

Figures given by the run: die 29,785 um2, cell area 10,268 um2, 79,007
placed cells, 68.7% utilization of the core with macros, 493,209 um of wire,
clock skew 133 ps, port skew 84 ps, clock latency 351 ps (SS).

What the next pass changes
--------------------------

The flow of commit ``00e118a`` answers each timing, clock and electrical miss:
a leaf buffer of its own for each SRAM and the early leaves of each tree
delayed to the latest (run r09), a port buffer on ``scan_en`` and a repair of
its tree with the case analysis lifted, a hold pass on the scan paths at the
tree and at global route, and repair on the global routes with 10 ps of setup
and 15 ps of hold margin. The RTL of this database is out of date, so none of
its figures stands for the design; they are kept for the causes they showed.
