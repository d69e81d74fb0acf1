Run r05: placement of the trial netlist
=======================================

The RTL of commit ``12fd5aa`` (DIR_ENTRIES = 48, the fetch-port row lookup
behind the queue, the victim tree masking its own slots) was run through
``make place`` with 4 threads. The placement report read::

    worst slack max 15.5
    tns max 0.0
    worst slack min 24.9
    standard cells 79038, 9966.0 um2, utilization 51.8%
    region east       10716.4 um2 free,  6008.4 um2 cells, density  56.1%, with 786.0 um2 more  63.4%

Setup is met at SS with the 5% derates, 10% on the SRAMs, 35 ps of
uncertainty and ideal clocks, with scan flops and clock gates in, and no cell
is SLVT. The global-route estimate that the report makes (10 rip-up rounds,
routes not kept) left a total overflow of 6 on M2, against 0 in run r03, with
24.5% of the routing resource used. Synthesis gave 74,206 cells, 69,453 of
them neither buffers nor ties.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - WNS at SS (ps)
     - 5.2
     - 15.5
   * - Cells at placement
     - 78,261
     - 79,038
   * - Standard-cell area (um2)
     - 9,896.9
     - 9,966.0
   * - Utilization
     - 51.4%
     - 51.8%
   * - East region, base and final estimate
     - 56.0%, 63.3%
     - 56.1%, 63.4%

Not run: clock tree, routing, hold at FF, and any check of the layout beyond
the flow's own and the early sign-off.
