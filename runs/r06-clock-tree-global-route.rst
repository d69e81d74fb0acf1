Run r06: clock trees and global route
=====================================

The back-end stages ran on the placement of run r04 (RTL of commit
``8e0cad7``, before the victim-tree change of ``12fd5aa``), with the clock
trees built by ``make cts`` and the routes by ``make grt``. Setup and hold
are reported by the flow at the slow (SS) and fast (FF) corners with
propagated clocks and the port budgets taken again from the built tree.

The first tree clocked the ``cfg_clk`` crossing registers 178 ps before those
of ``clk``::

    Clock cfg_clk: 43 crossing registers, 178.1 ps before 127 of clk

so the ``cfg_clk`` root was delayed by seven BUFx4 cells (167 ps), which left
a gap of 1.1 ps between the two trees at the crossing registers. Before
repair the built tree missed setup by 21.4 ps and hold by 78.2 ps at SS.
Repair after the tree, at both corners, closed both.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - WNS (ps)
     - Worst hold (ps)
     - Overflow
     - Cells
     - Cell area (um2)
     - Time
   * - tree built
     - SS
     - -21.4
     - -78.2
     - not run
     - 74,019
     - 9,907.3
     -
   * - after repair
     - SS / FF
     - met / met
     - +6.3 / +4.9
     - not run
     - 78,492
     - 10,233.4
     - 396 s
   * - global route, after repair
     - SS / FF
     - met / met
     - +9.0 / +5.0
     - 0
     - 78,862
     - 10,261.8
     - 1,213 s

Detailed routing was started from this global route. It had not finished
when the run record was written, so no routed figure, DRC count, GDS or
sign-off result exists for the base revision yet.
