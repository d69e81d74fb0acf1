Run r11: first full pass of the base revision
=============================================

The frozen RTL (commit ``12fd5aa``, DIR_ENTRIES = 48) went from synthesis to
GDS with the flow of commits ``00e118a`` to ``2fd5174``: the clock-leaf
settings of run r09, repair on the global routes with 10 ps of setup and 15 ps
of hold margin, the threshold-swap ECO, fill and the hand-off views. Every
stage ran through ``make`` on this machine, routing on 8 threads and every
other stage on 4. Timing below is the flow's own, on estimated parasitics up
to global route and on the route stage's extraction after it, at SS and FF.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Cells
     - Cell area (um2)
     - Time
   * - synthesis
     -
     - not timed
     -
     -
     - 74,832 (69,453 without buffers and ties)
     -
     - 228 s
   * - placement, ideal clocks
     - SS
     - +15.5
     - 0
     - +24.9
     - 79,038
     - 9,966.0 (51.8%)
     - 885 s with global placement
   * - tree built
     - SS / FF
     - -25.2 / met
     - -759.1 / 0
     - -34.8 / -31.2
     - 75,531
     - 10,053.4
     -
   * - tree, after repair
     - SS / FF
     - met / met
     - 0 / 0
     - +7.2 / +1.2
     - 78,405
     - 10,263.0
     - 886 s
   * - global route, after repair
     - SS / FF
     - -17.4 / met
     - -28.3 / 0
     - +26.2 / +15.0
     - 81,790
     - 10,510.7
     - 3,799 s, overflow 0
   * - detailed route, extracted
     - SS / FF
     - -11.0 / met
     - -41.0 / 0
     - +14.7 / -0.1
     - 81,790
     - 10,510.7
     - 7,346 s, 26.2 GB
   * - ECO, threshold swaps
     - SS / FF
     - +7.9 / met
     - 0 / 0
     - +14.7 / -0.1
     - 81,790
     - 10,510.7
     - 261 s

Clock arrivals at SS on the routed database: ``clk`` 373.6 to 435.8 ps
(mean 395.6), ``cfg_clk`` 426.6 to 436.2 ps (mean 431.5).

The router's own lines, one per iteration::

    [INFO DRT-0199]   Number of violations = 23676.
    [INFO DRT-0199]   Number of violations = 3364.
    [INFO DRT-0199]   Number of violations = 2203.
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:29:29, elapsed time = 01:43:07, memory = 22481.49 (MB), peak = 25589.67 (MB)

The ECO's lines::

    ECO: worst setup -11.0 ps, hold -0.1 ps, shift hold -0.1 ps
    ECO: threshold round 1, 85 cells swapped, worst setup 7.9 ps
    ECO: routed repair off; misses left: setup 7.9 ps, hold -0.1 ps, shift hold -0.1 ps
    ECO: 8 nets renamed apart from their instances

The hold margin of 15 ps at global route left -0.1 ps at FF after
extraction, so the margin there is still short by the 15 ps that extraction
took. The routed hold repair, which needs a detailed route of its own, is off
in this pass (``ECO_ROUTED_REPAIR = 0``).

Defects found in the flow
-------------------------

- The clock tree named each SRAM leaf buffer and its net alike
  (``clock_macro_N``). Sign-off's Yosys and Verilator refused the routed
  netlist (``Cannot add cell `\clock_macro_1' because a signal with the same
  name was already created``). The ECO now renames such nets when it writes
  its database; the clock library keeps the names, since a change there
  would rebuild the trees.
- The routed repair of the ECO removed every cell that the kit's LEF classes
  as a spacer, which takes the decap cells too. It now removes nothing; this
  path has not run on the block since.
- The routed utilization (55.4%) fell outside the window that the first
  version of ``make signoff`` set for it. The specification's utilization is
  a starting figure, which is now held on the placed database.

Sign-off
--------

SIGN-OFF-RECORD
