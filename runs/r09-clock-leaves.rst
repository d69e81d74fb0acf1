Run r09: clock leaves balanced and SRAM clock buffers
====================================================

The r06 tree reached the registers between 361 and 525 ps (mean 417 ps, SS
after repair), the registers at the fetch ports' data outputs up to 121 ps
from the mean, and one leaf drove register-file clock pins at 183.5 ps of
slew. Experiments built only the tree on the placement of r06 and read it at
SS with estimated parasitics, without repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk arrivals (ps)
     - Registers beyond 30 ps of the mean
     - Worst clock-pin slew (ps)
   * - r06 settings, before legalization
     - 324 to 426
     - 595
     - 122
   * - automatic clustering
     - 343 to 449
     - 508
     - 118
   * - ``-balance_levels``
     - 324 to 426
     - 595
     - 122
   * - no clock-net repair
     - 345 to 448
     - 296
     - 122
   * - the same, a leaf buffer for each SRAM
     - 343 to 421
     - 320
     - 121
   * - the same, early leaves delayed to the latest less 10 ps, the
       ``cfg_clk`` root delayed to the ``clk`` crossing registers
     - 408 to 444 (mean 424)
     - 0
     - 49

The last row became the flow (``clock_macros_attach`` and
``clock_leaves_balance`` in the clock library, commit ``00e118a``). It adds
685 delay buffers to the ``clk`` leaves and 8 to ``cfg_clk``, and 9 BUFx4 at
the ``cfg_clk`` root.

Two runs took it to global route on the r06 placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Corner
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - Cells
     - Cell area (um2)
     - Time
   * - r09a
     - tree built
     - SS / FF
     - -39.1 / met
     - -2,426.8 / 0
     - -43.0 / -32.6
     - not run
     -
     - 9,980.4
     -
   * - r09a
     - after repair
     - SS / FF
     - met / met
     - 0 / 0
     - +5.7 / +3.6
     - not run
     - 77,805
     - 10,205.1
     -
   * - r09a
     - global route
     - SS / FF
     - -0.1 / met
     - -0.1 / 0
     - +6.0 / +4.9
     - 0
     - 78,136
     - 10,230.5
     - 1,512 s
   * - r09b
     - after repair, scan-path hold pass
     - SS / FF
     - met / met
     - 0 / 0
     - +5.7 / +3.6
     - not run
     - 77,887
     - 10,212.1
     - 655 s
   * - r09b
     - global route, margins 10 ps setup and 15 ps hold
     - SS / FF
     - -16.1 / met
     - -62.8 / 0
     - +21.6 / +15.0
     - 0
     - 81,362
     - 10,466.9
     - 2,828 s

Clock arrivals at SS after repair: ``clk`` 413 to 452 ps, ``cfg_clk`` 438
to 447 ps; on the global routes 420 to 468 ps and 447 to 457 ps. The hold
margin of r09b cost about 3,500 hold buffers and 16 ps of setup at global
route, against the 12 ps of hold that extraction took in run r08. Detailed
routing of r09b was started and stopped with the session; the next pass runs
these settings on the current RTL.
