Run r24: the grade with fenced request cones and later port clocks (attempt 2)
==============================================================================

The second attempt at the 950 MHz grade keeps the final's flow of run r23 and
adds two changes that its reading called for (commit ``5e41b93``):

* Each fetch port's request cone, the cells from its ``fpN_req_*`` pins to
  its queue registers less those that another port also reaches (219 to 232
  cells, 30 to 32 um2), gets an exclusive fence across the south band at its
  request pins, about 9 by 8.6 um (``flow/lib/regions.tcl``, called from
  ``floorplan.tcl`` when ``PPS_PORT_REGIONS`` is 1).
* After the tree is balanced and the constraints are read against it, each
  register whose input path misses setup moves onto a leaf of its own behind
  BUFx4 delay buffers, by at most what it needs, what the port-register skew
  limit leaves above the port registers' mean (52.6 ps less a 15 ps margin)
  and the setup slack of the paths that it starts, less the margin
  (``clock_port_inputs_delay`` in ``flow/lib/clock.tcl``).

Run
---

``make VARIANT=final_950 route`` in a copy of the working tree with its own
build folder, then the ECO, the final stage and ``make checks-final_950``.
The base's routed database of run r20 was copied in as the frozen check's
start, since the base is unchanged since release 1.2.

Result
------

.. list-table:: Attempt 2 against attempt 1 (run r23), setup and hold (ps)
   :header-rows: 1

   * - Stage
     - Attempt 1 WNS / TNS
     - Attempt 2 WNS / TNS
     - Attempt 2 hold, SS / FF
     - Attempt 2 cell area (um2)
   * - placement (ideal clocks)
     - -116.5 / -3,671.6
     - -148.0 / -6,674.5
     - +25.0 (ideal)
     - 11,305.9
   * - clock trees, after repair
     - -61.4 / -612.3
     - -3.8 / -5.1
     - +5.4 / +4.1
     - 11,611.8
   * - global route (no repair in attempt 2)
     - -20.9 / -166.9
     - -49.5 / -3,005.2
     - +3.3 / -36.6
     - 11,611.8
   * - detailed route (extracted)
     - not routed
     - -52.8 / -5,117.6
     - -8.7 / -49.1
     - 11,611.8
   * - ECO on the extracted routes
     - not run
     - +3.5 / 0.0 (the ECO's report)
     - +12.2 / -0.1
     - 11,634.2

The fences took 219 to 232 cells each into boxes of about 9 by 8.6 um at
x = 10.2, 41.3, 72.4 and 103.5 um. The port clocks moved 42 registers (the
``head_bank`` and ``bank_q`` registers of the four queues) onto 8 new leaves,
one BUFx4 stage (34.0 ps) each; the latest port register then stood 43.4 ps
after the port registers' mean of 411.8 ps, against the 52.6 ps limit.

Classes (``make classes``): on the placed database the fetch-port inputs no
longer miss at all (port 3's worst was -115.1 ps in run r23); what missed
there was the directory loop (159 endpoints, -148.0 ps, of which 3 at
``miss_count``) and the LRU order (48, -49.8 ps). After the clock trees'
repair (with 267 Vt swaps, 297 cells resized) only the directory loop
(11, -24.6 ps) and the LRU order (13, -8.2 ps) were left, estimated from the
placement.

The stock hold repair at global route (``repair_timing`` with a 10 ps hold
margin) fixed 1,686 endpoints down to -20.7 ps and then inserted a buffer in
each of over 900 iterations without any change of the worst or total hold
slack, at ``store.ports[0].queue.slot_q[1]`` (scan input). That register's
leaf, ``clkbuf_leaf_54_clk_regs``, stands 111 um (x plus y) from its parent
buffer, and on the clock-tree database it is clocked 53 ps after the store
banks' leaf that launches into its scan input, at FF. The run was stopped, and global routing was
run again with the repairs there skipped for the grade (commit ``c8cd82c``):
-49.5 ps setup and -36.6 ps hold at FF on the global routes, no overflow.

Detailed routing took 41 min (2,741 s with the report) on 12 threads, at
29.7 GB, and ended with 0 violations: -52.8 ps setup (TNS -5,118 ps) and
-49.1 ps hold at FF on the extracted routes. The ECO (3,989 s, 31.2 GB):

* SLVT swaps in three rounds, 732, 156 and 40 cells, took setup from
  -52.8 to +0.2 ps; 53 slew drivers went to SLVT, and 150 pins stayed over
  the slew limit. The first run of the ECO stopped here on a register's
  name (commit ``edc0235`` fixed the lookup) and was run again.
* RVT swaps of 870 hold-path buffers and inverters took hold at FF from
  -49.1 to -43.3 ps.
* The routed repair then inserted 22 slew buffers, split 13 nets, and added
  17 hold buffers: 202 cells added and 11 resized, with 423 nets to route
  again.
* The patch route stopped at DRT-1231 on its first try, was run again with
  the wires of 5 more nets destroyed, and ended with 246 violations that
  stayed through its last iterations: 178 metal spacing, 36 shorts and 32
  others, half of them in the west strip above y = 60 um and in the south
  band between x = 60 and 100 um.

After the ECO: setup +3.5 ps at SS, hold +12.2 ps at SS and -0.1 ps at FF
(both modes), 91,479 cells, and 246 router violations in the ECO's report.
The final stage (fill, extraction, report, GDS) took 1,342 s.

Sign-off
--------

``make checks-final_950`` (the sign-off command with ``--record``, beside the
project's own checks), 2,193 s:

``SIGNOFF FAIL gerenuk_pps-final_950 (not signed off): 26 passed; failed:
slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults,
record``

.. list-table:: Sign-off of run r24's grade
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func (SS / TT / FF)
     - +2.4 / +168.5 / +235.0 ps; ``period_ns`` 1.052, the grade's goal met
   * - setup, shift (SS / TT / FF)
     - +586.1 / +714.6 / +787.0 ps
   * - hold, both modes (SS / TT / FF)
     - +12.2 / +7.5 / -0.09 ps: one endpoint,
       ``axi_master.rd_data[27]`` to the lookahead register file's
       ``wdata_in[27]``, fails
   * - slew
     - one pin over, ``_138617_/A1`` at 323.9 ps against 320 ps, fails
   * - port-register skew
     - 64.5 ps at most against 52.6 ps (5% of the period), 8 of 991
       registers over at SS, the worst ``store.xbar.rsp_data[121]``, an
       output register that the port clocks did not move, fails
   * - clock-pin slew at TT
     - 60.7 ps against 60 ps on 4 pins (``frame.frame_start``), fails
   * - passed
     - lock, design, bench (2000 draws and 4000 reads a kcycle, fetch read
       5 cycles, at 1.052 ns), coverage, mutants (28 of 30, 17 of 20),
       gatesim, equiv, frozen (outline, pins, pin order, ports, macros and
       taps), routing, drc, lvs, power, ir (2.16%), goals and the rest
   * - own checks
     - scan_flush, reset_xcheck, idle_power (11.5% at 950 MHz: 2.899 of
       25.275 mW), slvt_share (1.4% of 91,624 cells) and check_floorplan
       (routed, 61.2%) passed; check_floorplan_placed failed on the final's
       window of 53 to 58% (58.8%), which the grade, with no utilization
       target, no longer takes (``flow/signoff.mk``, after this run)

The sign-off's routing and DRC checks passed; the 246 markers of the
router's own report stand beside that (the DRC check ran the kit's deck on
its windows only).

Path classes of the routed grade against the released final, worst setup
slack at SS in func (ps, ``make classes`` with the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Class
     - Final at 1.176 ns (run r20)
     - Grade at 1.052 ns (run r24)
   * - fetch-port inputs
     - +20.0
     - +2.3
   * - renderer inputs
     - +25.2
     - +58.9
   * - directory loop
     - +31.9
     - +10.2
   * - rank select
     - +34.4
     - +7.1
   * - LRU order
     - +35.3
     - +3.6
   * - bank address
     - +61.3
     - +6.4
   * - fetch
     - +105.2
     - +36.7

Decision
--------

Attempt 2 does not sign off. It shows that the fences and the port clocks
close the fetch-port inputs and that the ECO's swaps close setup at 1.052 ns
at every corner (+2.4 ps at SS in sign-off), while the other classes closed in
the repairs, as in run r23. What is left is one hold endpoint (0.09 ps), one
slew pin, the port-register skew of the routed tree (64.5 ps, on output
registers the port clocks did not touch) and the clock-pin slew at TT, and a
patch route that could not clean its wiring around the ECO's cells. A third attempt should take the port-register clock delay only
where the launch paths allow it after repair, balance the leaf that stands
far from its parent, and repair hold before detailed routing instead of
after it.
