Run r03: first placement at 48 entries
======================================

The base revision at DIR_ENTRIES = 48 was synthesized, given scan flops,
floorplanned on the frozen 237.6 x 118.8 um core and placed (``make place``,
4 threads). Timing is at SS with 5% derates, 10% on the SRAMs, 35 ps of setup
uncertainty and ideal clocks, before any repair of timing.

The placement report (``3_place_timing.rpt``) read::

    worst slack max -114.5
    tns max -3154.0
    worst slack min 24.9
    store.ports[2].queue.head_row[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1111.3 1225.9 -114.5 (VIOLATED)

All 58 failing endpoints were row and bank registers of the fetch-port request
queues, and every path started at an ``fpN_req_slot`` pin with its 470 ps
input budget. With 6 banks, the line map divides ``slot * 32 + line`` by 6,
which at 8 banks was bit slicing. The row part of that map is a 128-entry
table and an adder, and it sat between the pin register's input and the
queue entry. The directory loop met with 6.3 ps to spare, and every other
unit had more than 100 ps.

The fix keeps the bank lookup at the pins, where arbitration needs it in the
next cycle, and looks the row up from the head entry in that next cycle,
beside arbitration. The queue entry holds the slot and line instead of the
row, and the read latency stays at 5 cycles. Run r04 placed the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
   * - Cells (macros and taps aside)
     - 78,683
   * - Standard-cell area
     - 9,913.9 um2
   * - Utilization
     - 51.5%
   * - East region, base and final estimate
     - 55.7%, 63.0%
   * - Global-route overflow (estimate, 10 rounds)
     - 0
