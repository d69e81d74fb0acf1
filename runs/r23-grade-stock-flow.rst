Run r23: the grade with the final's flow unchanged (attempt 1)
==============================================================

The first attempt at the 950 MHz grade builds the final's RTL with the
final's flow, only the period changed (commit ``9a8efbf``): synthesis,
placement, clock trees and global routing at 1.052 ns, on 4 threads. It shows
how much of each class of run r22 the stock repairs close once they work
against the shorter period.

Run
---

``make VARIANT=final_950 grt``, then ``make VARIANT=final_950 classes`` on the
placed database (ideal clocks), on the clock-tree database and on the
global-route database (both with the built tree, parasitics estimated from
placement).

Result
------

.. list-table:: Attempt 1, setup at SS in func (ps)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Classes that miss (endpoints, worst)
     - Cell area (um2)
   * - placement (``3_place``, ideal clocks)
     - -116.5
     - -3,671.6
     - fetch-port inputs (19, -115.1), directory loop (132, -24.0), LRU
       order (47, -18.0)
     - 11,092.4
   * - clock trees, before repair
     - -169.7
     - -12,673.4
     - not sorted
     - 11,198.5
   * - clock trees, after repair (``4_cts``)
     - -61.4
     - -612.3
     - fetch-port inputs (12, -68.6), LRU order (15, -15.0)
     - 11,393.4
   * - global route (the flow's estimate on the routes)
     - -20.9
     - -166.9
     - fetch-port inputs (12, -54.1, estimated from placement)
     - 11,512.3

Hold after the repairs: +5.8 ps (SS) and +2.0 ps (FF) at the clock trees,
+11.2 and +10.0 ps at global route. Global routing had no overflow.
Synthesis gave the final's netlist (run r22), and stages took 402 s
(synthesis), 525 s (global placement), 343 s (placement), 1,039 s (clock
trees) and 1,854 s (global route), beside other runs.

Reading
-------

Every miss left at the clock trees and at global route is port 3's: its
request cone, 284 cells from ``fp3_req_*`` to its queue registers, was placed
across the die, from x = 2.3 to 114.4 um and y = 2.2 to 98.3 um, while its
request pins lie at x = 106.4 to 109.2 um on the south edge. The worst path
at placement runs from the pin at (107.7, 0) through nine gates beside it,
then 75 um north-west to (33.1, 81.5) and on to ``head_bank[5]`` at
(5.4, 88.6), about 180 um of wire. The cones of ports 1 and 2 also lay in
the west strip, up to 72 um west of their pins, with shorter paths; port 0's
lay beside its pins, and its worst path had +5.6 ps at placement. Repair at
the clock trees worked on port 3 for over 400 iterations at -60.7 ps without
a gain, since no sizing or Vt swap shortens that wire.

The directory loop, the rank select, the LRU order and the renderer inputs,
which missed by 78 to 99 ps on the routed final of run r22, were closed by
the repairs at the clock trees (sizing, Vt swaps and buffering of the
high-fanout nets of ``valid_q``, ``alloc_slot`` and ``ren_ready``).

Decision
--------

Not routed. The second attempt fences each port's request cone at its pins,
and clocks the registers that late inputs reach later within the
port-register skew limit (run r24).
