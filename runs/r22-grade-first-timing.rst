Run r22: the final's routed database timed at 950 MHz
=====================================================

Before any run of the 950 MHz grade, the final revision's routed database of
run r20 (release 1.2, commit ``28450cc``) was timed under the committed
constraints at the grade's clock: ``clk`` 1.052 ns, ``cfg_clk`` 2.104 ns, every
budget, derate and uncertainty as released. This gives the path classes that
the grade has to close and their endpoint counts.

Run
---

``make VARIANT=final_950 classes PATHS_DB=<run r20>/final/6_final.odb
CLASSES_NAME=r20_final``: ``flow/gerenuk_pps/path_classes.tcl`` reads the
database with its extraction (``6_final.spef``) at the slow corner, reads
``constraints/gerenuk_pps.func.sdc`` at ``PPS_CLK_PERIOD_NS`` = 1.052 with the
built tree's arrivals, and lists every endpoint with negative setup slack with
the launch point of its worst path; ``scripts/path_classes.py`` sorts them into
classes. Only the functional mode at SS was timed: the shift mode's 10 ns and
hold do not depend on the core period.

Result
------

455 endpoints miss setup, worst -104.0 ps, total -25,025 ps (the sign-off's
worst at 850 MHz in run r20 was +20.2 ps, 124 ps of period earlier).

.. list-table:: Path classes of run r20's final at 1.052 ns (SS, func)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Total (ps)
     - Register groups, launch to endpoint (endpoints, worst ps)
   * - fetch-port inputs
     - 53
     - -104.0
     - -3,786.9
     - ``fpN_req_slot`` to ``store.ports[N].queue.head_bank`` (24, -104.0) and
       ``bank_q`` (24, -97.3); ``fpN_req_valid`` to ``slot_q`` and ``line_q``
       (5, -18.5)
   * - renderer inputs
     - 95
     - -98.8
     - -5,593.1
     - ``ren_ready`` to ``release_unit.skid_draw_q`` (56, -98.8), ``ren_draw``
       (30, -66.4), ``ren_vslot`` and ``ren_fslot`` (9, -7.2)
   * - rank select
     - 22
     - -89.6
     - -990.4
     - ``directory.valid_q`` to ``u_victim.cand_slot`` (18, -89.6) and
       ``list_valid_q`` (4, -78.0)
   * - LRU order
     - 48
     - -88.7
     - -3,820.8
     - ``directory.alloc_slot`` to ``u_victim.prior_q`` (48, -88.7)
   * - directory loop
     - 188
     - -92.1
     - -10,008.7
     - ``alloc_slot`` to ``miss_count`` (2, -92.1), ``handle`` (96, -87.7),
       ``stage_entry_q`` (32, -81.7) and six smaller groups; ``handle`` to
       ``rel_draw`` (24, -85.1) and ``alloc_slot`` (10, -25.1); ``rel_valid``
       to ``unreferenced_q`` (12, -34.0)
   * - bank address
     - 23
     - -62.7
     - -692.6
     - ``store.ports[N].queue.slot_q`` to ``store.banks[N].bank.addr_q``
       (23, -62.7)
   * - fetch
     - 26
     - -18.8
     - -133.1
     - ``fetch.head_row_q`` to ``ar_block_q`` (7, -18.8);
       ``fetch.alloc_valid_q`` to ``queue_word_q`` (19, -5.3)

Reading
-------

The worst path of each of the first five classes was reported in full
(``report_checks -format full_clock_expanded`` on the same database):

* Fetch-port inputs: ``fp3_req_slot[3]`` to ``head_bank[5]`` is 14 levels of
  x1 and x2 cells (7 SLVT of 17) inside the 470 ps budget. The budget counts
  from the reference register at 393.3 ps, but the port queue's registers are
  clocked at 327.9 ps, 65 ps before it and 40 ps before the mean of the 991
  port registers (368 ps): the clock arrival costs this class more than half
  of its miss.
* Renderer inputs, a class that the plan did not name: ``ren_ready`` selects
  hold or load for the output and skid registers (``out_free``), and its path
  runs through a NAND2x1 with fanout 13 (170 ps slew), an INVx3 with fanout
  30 and a BUFx5 with fanout 48 (128 ps slew). At 850 MHz it met, so repair
  never sized it; it is a buffering and sizing miss, not a depth one.
* Rank select and the directory loop: 21 to 24 levels, almost all LVT x1
  cells, with slews of 100 to 190 ps on the loads of ``valid_q``,
  ``alloc_slot`` and their first gates (fanouts of 7 to 48).
* The LRU order's ``prior_q`` and the bank address are reg2reg paths off the
  loop; the bank address starts at the port queue's ``slot_q`` and so limits
  how late that queue's clock may come.

Synthesis of the grade (``ABC_CLOCK_PERIOD_IN_PS`` 1052, from
``design-final_950.json``) gave the final's netlist gate for gate: 85,127
cells, the same netlist without its source attributes. ABC's area script does
not change its mapping with the period, so every class has to close in
placement, Vt, sizing and clock arrival, and no register stage can be added
(see the specification's section on the grade).

Decision
--------

The first attempt builds the grade with the final's flow unchanged at
1.052 ns, so that the stock repairs, which stopped at 850 MHz once timing was
met, show how much of each class they close; it is judged at placement and
global route with ``make classes``.
