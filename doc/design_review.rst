Gerenuk-PPS design review
=========================

The plan of Gerenuk-PPS was reviewed by reading it against the requirements,
working concrete cases through it step by step and recomputing its budgets.
Only faults that could be shown with a failing case were kept. Each was fixed
in the plan before design work began, and the fixes stand as rules in
Gerenuk-PPS specification. A second reading of the fixed plan found DR-14 to
DR-18. The table keeps the findings. The final revision's victim select was
reviewed in the same way, and its findings F-1 to F-5 are in Final revision.

In the last column, ``+test=NAME`` is a run of the top-level testbench, and the
other entries are sign-off runs or project scripts. Timing and area figures in
the failing cases are estimates worked out from the plan, not measurements.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After reset, slots 0 to 3 are offered, a pair's four misses take them,
       and the victim logic, still seeing them free, offers them again to the
       next pair. A slot hit in cycle t can also be evicted by a miss in t+1,
       because its count rises only at t+2.
     - high
     - One candidate a cycle into a ready list of four. A slot in the list or
       in the registered hit and allocation vectors of the last two cycles is
       not eligible, and an entry hit in the current cycle is skipped and
       dropped. DR-14 and DR-18 complete this fix.
     - ``+test=directory``
   * - DR-2
     - The clock-gate enable flops reset to idle at the first edge, so the
       directory, release queue and fetch queue behind closed gates never see
       a reset edge and keep their power-up state.
     - high
     - The synchronized reset is ORed into every clock-gate enable, and the
       minimum reset length of 16 ``clk`` cycles is derived from the
       synchronizer, fan-out, enable flop and clearing edges.
     - ``+test=reset_core``, ``+test=reset_cfg``, ``+test=reset_both``,
       four-state reset simulation
   * - DR-3
     - A tile of 600 draws that share one vertex program and are credited at
       tile end wraps a 9-bit count, and the slot is evicted under running
       draws. A credit for a slot at zero wraps its count and leaks the slot.
       A draw with equal handles is counted once on lookup and twice on
       credit.
     - high
     - Counts change by lookup and credit positions (0 to 4 each) in one
       update. Release stops at 256 uncredited draws, counts are 10 bits,
       and a surplus credit is dropped with CREDIT_ERROR and ``irq``.
     - ``+test=refs``
   * - DR-4
     - START written during a core reset, or in the first ``cfg_clk`` cycle
       after it, is answered OKAY and lost. A one-cycle core event between
       ``cfg_clk`` edges is never seen, and a one-cycle command is seen on two
       ``clk`` edges.
     - high
     - Commands are levels that the core acknowledges, events are sticky
       levels in the ``clk`` domain until cleared, counters count in the
       ``clk`` domain, and writes wait while the core is in reset.
     - ``+test=regs``, ``+test=reset_core``
   * - DR-5
     - A DECERR on a program load either makes the slot resident with bad
       data or stalls release with no status. A SLVERR on a draw-list read
       lands 32 bad draws.
     - medium
     - Any error response sets READ_ERROR and ``irq``, stops new reads and
       drops the beats still due. The failed slot never becomes resident, and
       a core reset restarts the block.
     - ``+test=errors``
   * - DR-6
     - With one request register and a registered ``req_ready``, a port that
       sends A to bank 2 and then B, while a fill holds bank 2, must drop a
       request or halve its rate to 2000 reads per thousand cycles.
     - high
     - A two-entry request queue per port, with ``req_ready`` registered as
       the second entry being free in the next cycle.
     - ``+test=fetch``, ``+test=workload``
   * - DR-7
     - The kit's store model ORs each write into the old word, so a slot
       reloaded with a new program reads back a mix of old and new data.
     - medium
     - The project's own plain models of both macros are used in every
       simulation.
     - ``+test=fetch``
   * - DR-8
     - Counted gate by gate with the tag write and its broadcast inside, the
       directory loop needs about 1,547 ps in RVT, 1,199 ps in LVT and
       1,000 ps in SLVT against 1,141 ps. An SLVT cone of 15,000 cells would
       use most of the 35% share.
     - high
     - Tags are written a cycle after allocation from the result register,
       with a four-entry bypass and masking of the slots it names, so the
       broadcast and tag mux leave the loop.
     - placed timing at SS, SLVT share script
   * - DR-9
     - Picking the four oldest of 64 slots every cycle takes six tournament
       rounds of about 240 ps in SLVT for one pick, and ranking all slots at
       once costs about 24,000 cells.
     - high
     - One pick a cycle from a comparator tree pipelined over two cycles,
       into the ready list.
     - ``+test=directory``, placed timing at SS
   * - DR-10
     - With 8 banks, the east region holds about 4,700 um2. Directory,
       release queue, counts and a minimal victim pick fill about 65% of it in
       the base revision and 76% in the final, or 82 to 94% after repair
       growth.
     - high
     - Region densities are checked at the final revision's size before the
       base outline is fixed, and the bank pairs abut back to back.
     - floorplan region report
   * - DR-11
     - At 96 entries, 12 banks with 8 um channels make a 249 um row in a core
       of 250 to 260 um, and 7, 9 or 11 banks cannot form mirrored pairs.
     - medium
     - ``DIR_ENTRIES`` steps by 16. With 10 or 12 banks the channels narrow
       to about 5 um and the directory moves into the north band, with the
       row and the south band unchanged.
     - floorplan region report
   * - DR-12
     - With at most 128 draw-list beats in flight, an L2 round trip of 150
       cycles gives about 1.5 draws a cycle instead of 2.
     - medium
     - Gerenuk-PPS interface states the assumed L2 round trip of 110
       cycles, and the testbench's L2 model uses 40.
     - ``+test=workload``
   * - DR-13
     - The west budget of 1.2 ns exceeds the 1,176 ps ``clk`` period, so
       ``scan_out``, timed in ``func`` from the last chain flop, cannot meet
       it.
     - medium
     - In ``func``, ``scan_out`` has a false path with its reason, ``scan_in``
       is cut by case analysis on ``scan_en``, and the resets are
       asynchronous inputs bounded by a maximum delay.
     - ``signoff --early`` in both modes
   * - DR-14
     - An unreferenced resident slot is hit in the cycle in which the victim
       tree samples it, or while it is in the tree. The two-cycle mask does
       not cover that hit, so the pick enters the list, and a later miss
       reloads the slot under the draw that hit it. A slot in the tree's first
       stage is still eligible, so the same slot can be picked twice.
     - high
     - A slot in the tree is not eligible. A pick whose slot is hit or
       allocated at any time up to and including the cycle in which it would
       enter the list is cancelled.
     - ``+test=directory``
   * - DR-15
     - A frame with a new PROG_BASE looks up a handle that an earlier frame
       loaded from the old base, hits, and runs the old program. The same
       happens after the driver rewrites a program at the current base.
     - high
     - CTRL.INVALIDATE, and an automatic invalidation when START is taken
       with a PROG_BASE that differs from the previous frame's. It waits until
       every count is zero and no load is in flight, then empties the
       directory. The driver writes INVALIDATE before changing a program at
       the current base.
     - ``+test=regs``
   * - DR-16
     - The plan balances the two clock trees inside the block, but nothing
       bounds the skew between the ``clk`` and ``cfg_clk`` pins. A short path
       between the clocks is checked with only the 8 ps hold uncertainty, so
       a pin skew beyond its slack fails hold in silicon although sign-off
       passes.
     - high
     - Integration keeps the pin skew within 20 ps, and the constraints add
       20 ps to the uncertainty of paths between the clocks (55 ps setup,
       28 ps hold).
     - sign-off timing with the inter-clock uncertainty
   * - DR-17
     - Each reset is asserted asynchronously, and the plan does not say how
       the other domain learns of it. If the register block holds its writes
       straight from ``rst_n``, a fall just before a ``cfg_clk`` edge reaches
       some of its flops and not others, so a write can be accepted and never
       completed.
     - high
     - Assertion and release both pass through two flops of the receiving
       clock before any use. The other domain takes a reset's state from the
       synchronized register of that reset's domain, over a timed path.
     - ``+test=reset_core``, ``+test=reset_cfg``, crossings check
   * - DR-18
     - The ready list takes a candidate only into a free entry. A slot whose
       count returns to zero after the list has filled, and which is older
       than every held entry, is not chosen until misses have used up the
       four, so old victim choices can stay in the list indefinitely.
     - medium
     - The tree's pick, the oldest eligible slot outside the list, displaces
       the youngest held entry when it is older, so the list stays current.
     - ``+test=directory``

Final revision
--------------

The final revision's victim choice was read against the requirements and
against the specification of the base revision. The cases use 48 entries and
the base tree's groups of eight slots. In the last column, a ``victim_`` name
is a scenario of the top-level testbench, and each one runs against both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The first design of the final revision aged slots as the base does
       and cleared the age on a hit as well. Ages then rise only in cycles
       that allocate. Slots 3 and 7 are unreferenced, 7 is hit at cycle 100
       and 3 at cycle 5000, and nothing is allocated in between, so both ages
       are zero when a miss arrives at cycle 6000. The miss takes slot 3 by
       slot number, although slot 7 was used less recently. The 8-bit ages
       also tie every slot left unused for 255 allocating cycles.
     - high
     - The final revision keeps the exact order of last use, in one flop for
       each pair of slots, and records the hits and allocations of every
       committed pair. Only slots used by the same pair tie, and the lower
       one counts as used first. The base revision keeps its allocation
       ages, in which hits do not count.
     - ``victim_f1_lru_order``, ``victim_f1_long_idle``
   * - F-2
     - The base tree keeps a group's runner-up out of stage 1 while the
       winner is still in the tree. The list holds 40 to 43, and the counts
       of slots 0, 1 and 8 (ages 100, 50 and 90) reach zero at the end of
       cycle 0. Slots 0 and 8 reach stage 1 first, slot 1 follows slot 0
       through the tree, and slot 8 has to enter stage 1 again. A pair takes
       40 to 43 in cycle 2, and misses in cycles 4 and 5 take 0 and then 1,
       while the older slot 8 enters the list only at the end of cycle 5.
     - high
     - The final revision picks the least recently used eligible slot among
       all slots in one cycle, without a tree. In the base revision, whose RTL
       is frozen, this sequence is specified as its behaviour.
     - ``victim_f2_group_runner_up``
   * - F-3
     - The base tree takes three cycles. A slot whose count reaches zero at
       the end of cycle 0 enters the list at the end of cycle 3, so the first
       miss that can take it is in cycle 4. The requirements let the final
       revision's choice lag the directory by one cycle only.
     - high
     - The final revision's pick reads the state at the start of a cycle and
       enters the list at its end, so the slot can be taken by a miss in
       cycle 2. The base revision's lag is specified.
     - ``victim_f3_release_lag``
   * - F-4
     - After a reset the list holds the free slots 4 to 7 and the frame runs
       on hits. Every free pick from group 1 ties with the youngest entry and
       is dropped, and the group's winner goes round slots 8 to 11. A pair
       that then takes 4 to 7 can be followed by pick 11, and the next new
       program takes slot 11 with 8, 9 and 10 free. That is three lower free
       slots, one more than the interface allowed.
     - medium
     - Gerenuk-PPS interface, Program slots, allows three lower free slots in
       the base revision. The final revision's one-cycle pick has no rotation,
       and a new program takes exactly the lowest free slot.
     - ``victim_f4_free_rotation``
   * - F-5
     - The 8% growth and the east region's density of 63.4% given for the
       final revision were not derived from a design of it, and its first
       design added far less than 8%. The fixes of F-1 to F-3 add logic in
       the east region, which must fit the frozen base outline, and the base
       revision meets setup at SS with little margin.
     - medium
     - The final revision's size is estimated from its design in
       Gerenuk-PPS specification, Revisions. It is synthesized and placed in
       the base outline, its pick stays off the directory's one-cycle loop,
       and its region densities are reported.
     - floorplan region report on the final revision's placement (run r13)

On the final revision's placement (run r13), utilization is 54.0% (base
51.8%), and the regions read east 57.6%, north 57.9%, south 52.6%, west
47.1% and the store channels 36.1% (base: east 56.1%, north 54.8%). The
estimate from the synthesized netlist had given 53.7% and an east region of
59.5%.

Second reading of the final revision
------------------------------------

A second reading took only the statement of work and the specification, and
worked cases through the rules of Victim select and Revisions as written.
F-6 came from a module-level test of the first final RTL against those
rules. R-9 to R-15 come from a reading of the rebuilt list's text alone, the
statement of work and Final revision without the RTL, with the cases worked
cycle by cycle at 48 entries. Each text fix is in the specification. Where
the last column says open, the finding stands.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-6
     - A pair waits for candidates while it hits the least recently used
       eligible slot. The first final RTL dropped a pick that the pair under
       lookup hit, whether the pair committed or waited, and the next pick
       was the same slot, so the list never refilled and the pair waited
       for good (over 500 cycles in a directory-level test).
     - high
     - The final's pick also excludes the slots that the pair under lookup
       hit or took in the previous cycle, from its own registers.
     - ``victim_hit_pick_wait``
   * - R-1
     - Slots that become eligible in the same cycle enter the list one a
       cycle. A credit releases slots 5 and 6, older than every list entry,
       at the end of cycle 0. Slot 5 enters in cycle 1 and 6 in cycle 2, so
       a pair in cycle 2 with two misses takes 5 and 20 although 6 is older
       than 20. With four slots released together the last can be taken
       only from cycle 5, against a lag of one cycle in the statement of
       work.
     - high
     - The list is rebuilt in every cycle as the four least recently used
       slots that were eligible as the directory stood in the previous cycle
       (Final revision). Slots 5 and 6 are eligible in cycle 1, the list of
       cycle 2 is 5, 6, 20 and 21, and a pair with two misses in cycle 2
       takes 5 and 6. Four slots released together can all be taken from
       cycle 2 when no other eligible slot is older than the youngest of
       them. No slot that the pairs of cycles 1 and 2 hit or took is usable
       in cycle 2. The text as written meets the statement of work, provided
       that the select's clock is open for every change of a count (R-9).
     - ``victim_r1_release_together`` (all four from cycle 2), and the take
       check of ``tb/pps_victim_check.sv`` in every run, which fails on
       release 1.0's select
   * - R-2
     - Rule 3 did not say which wins when the pick replaces the youngest
       entry and that entry is taken or hit in the same cycle.
     - medium
     - The pick is written (rule 3), in both revisions' RTL.
     - ``victim_r2_replace_taken``
   * - R-3
     - In the base, a waiting pair that hits two of three eligible slots in
       three groups can keep the third out of the list, because the two hit
       slots take turns in the tree and are cancelled.
     - medium
     - The base RTL is frozen; the case is specified as the base's behaviour
       (Cases of the base revision, Waiting pair). The final does not have
       it (F-6).
     - not reproduced in the testbench
   * - R-4
     - The base's Hits case said a miss takes the unreferenced slot
       allocated longer ago, which the runner-up and rotation cases
       contradict, and the rotation case called a higher free slot a tie.
     - low
     - Reworded: the ages order the list entries, and a free pick of equal
       age loses on its slot number.
     - ``victim_f2_group_runner_up``, ``victim_f4_free_rotation``
   * - R-5
     - What a reset or an invalidation does to the list and to the select's
       pipeline was not stated.
     - low
     - Rule 3 states it, with the cycle in which slot 0 first enters.
     - ``+test=directory`` (first programs after an invalidation)
   * - R-6
     - The statement of work describes an age per slot updated by every
       hit, and the specification kept a pairwise order without saying why.
     - low
     - Revisions gives the reason: a saturating age ties slots unused for
       255 cycles of use.
     - ``victim_f1_long_idle``
   * - R-7
     - The size figures of the final were an estimate from a mapping of the
       select alone, and one percentage was wrong.
     - low
     - Revisions gives run r13's synthesized figures.
     - run r13
   * - R-8
     - The final must record hits even when nothing is allocated, and the
       enable of the select's clock gate was not stated.
     - low
     - Not a fault: the directory's gate, which clocks the select, is open
       while a pair is under lookup and for 15 cycles after (rule 4).
     - ``victim_f1_lru_order`` (hits in a frame without misses)
   * - R-9
     - Rule 4 opens the select's clock while a pair is under lookup and for
       15 cycles after, and says that every change of a count therefore
       reaches it. The release queue is full from cycle 50, so the last pair
       is looked up in cycle 50, and a credit brings slot 9 to zero at the
       end of cycle 100. Clocked as rule 4 says, the select still holds in
       cycle 200 the list of cycle 66, without slot 9. An invalidation in
       cycle 1000, after a frame that ended in cycle 400, leaves the old list
       (for example 17, 30, 2 and 9) and the old order, so the first new
       program takes slot 17 and not slot 0. Clock gating and idle power says
       only that an enable never drops while work remains.
     - medium
     - The text was incomplete, the gate was not: its enable also rises for
       every credit, load completion and invalidation that arrives at the
       directory and stays high for 15 cycles after, and while the list has
       an empty entry. Rule 4 now names these events and says that the list
       last built stays current while the gate is closed.
     - the take check in every run, which would see a list left stale while
       the gate is closed (no scenario aims at it)
   * - R-10
     - The directory as it stood in cycle ``c-1`` includes every pair looked
       up before cycle ``c-1``, which also counts a pair that waited, and
       every count change that reads from cycle ``c-1`` on, which reads as
       including changes of later cycles. Taken literally, a credit that
       brings slot 9 to zero at the end of cycle 5 puts slot 9 into the list
       of cycle 3.
     - low
     - The definition reads: the counts, valid bits, resident bits and order
       of use as read in cycle ``c-1``, with the hits and allocations of the
       pair committed in cycle ``c-2`` added. A count lowered at the end of
       cycle ``c-2`` or earlier is included, and a later one is not.
     - the take check in every run, which counts a credit from the fourth
       cycle after the pins
   * - R-11
     - The select ranks every remaining eligible slot by the number of
       eligible slots used before it, so the slots masked for the pair of
       cycle ``c-2`` still count. Slots 20 to 24 are eligible in that order
       of use, and the pair of cycle ``c-2`` hit slot 20, whose count rises
       only at the end of cycle ``c-1``. Slots 21 to 24 get ranks 1 to 4, the
       list of cycle ``c`` holds only 21, 22 and 23, and a pair with four
       misses in cycle ``c`` waits, although rule 1 of Final revision lists
       21 to 24.
     - medium
     - The select ranks every remaining eligible slot by the number of
       remaining eligible slots used before it.
     - the take check in every run (no scenario aims at it)
   * - R-12
     - The select masks the slots that the pair of cycle ``c-2`` hit or took,
       without saying whether a pair that waited is masked. The Waiting pair
       case keeps the hit entries in the list, which holds only when the mask
       covers committed pairs alone. With slots 20 to 24 eligible in that
       order and a waiting pair that hits 20 and has three misses, the list
       is 20 to 23 by the case and 21 to 24 with the mask. The pair takes 21,
       22 and 23 either way, so the ports show no difference, but a test of
       the select's own list does.
     - low
     - The select masks the hits of a waiting pair too, so that a pair which
       keeps hitting the least recently used slots does not hold them in the
       list. The definition of an eligible slot and the Waiting pair case
       now say so: the hit slots leave the list and the next least recently
       used slots take their places.
     - the take check in every run, where pairs wait behind loads (no
       scenario aims at a waiting pair that hits the list)
   * - R-13
     - The List taken case says that a pair which takes all four entries in
       cycle ``c-1`` leaves no usable entry in cycle ``c``, and that the next
       pair takes the next four slots in cycle ``c+1``. The list of cycle
       ``c-1`` is 20 to 23, slot 5 was used before 20 and its count reaches
       zero at the end of cycle ``c-2``, and a pair takes 20 to 23 in cycle
       ``c-1``. By rules 1 to 3 the list of cycle ``c`` is 5, 20, 21 and 22,
       and a pair with one miss in cycle ``c`` takes slot 5. With fewer than
       eight eligible slots, fewer than four are left for cycle ``c+1``.
     - low
     - The case reads: a pair that takes all four entries in cycle ``c-1``
       leaves usable in cycle ``c`` only the slots that became eligible in
       cycle ``c-1`` and rank among the four. A pair in cycle ``c`` with more
       misses than those waits one cycle and takes the least recently used
       of the remaining eligible slots in cycle ``c+1``.
     - ``victim_r1_release_together`` (a pair that takes the list in cycle
       0, then a pair with four misses)
   * - R-14
     - Three cases of the final revision differ from its rules. Zero to four
       eligible slots says that the list holds every eligible slot and no
       other, but with slot 30 the only eligible slot, a pair that takes it
       in cycle 10 leaves it in the list of cycle 11, where it is not usable,
       and a slot released at the end of cycle 10 is listed only from cycle
       12. Hit and release together gives no cycles and reads as if the slot
       became usable later. A pair that hits slot 5 in cycle 0, while a
       credit brings its count to zero at the end of cycle 0, adds its
       reference at the end of cycle 1, so slot 5 is not listed until that
       draw is credited. Release lag says that four slots released together
       can all be taken from cycle 2, which holds only when they are the
       least recently used.
     - low
     - Zero to four eligible slots: the list of cycle ``c`` holds every slot
       that was eligible as the directory stood in cycle ``c-1``, oldest
       first, and an empty entry is not usable. Hit and release together:
       the slot is not listed until the draw that hit it is credited, and it
       then ranks younger than every slot not used since. Release lag: all
       four can be taken from cycle 2 when no other eligible slot is older
       than the youngest of them.
     - the take check in every run (no scenario aims at a hit and a release
       of one slot in one cycle)
   * - R-15
     - Rule 3 and the select's paragraph say that a reset empties the list,
       which is then empty for one cycle and holds slots 0 to 3 from the
       second, without naming the reset or the first cycle. A reset of the
       registers alone lets the running frame go on (Resets), so it must
       leave the list as it is. For an invalidation, the first cycle can be
       read as the cycle of the clear or the first cycle in which the
       directory reads empty. An invalidation cannot meet traffic, because it
       waits until no frame runs, every count is zero and no load is in
       flight. A core reset in mid-traffic clears the directory, the select
       and the credit registers in the same cycle, and is determined.
     - low
     - Rule 3 names the core reset (``rst_n``) and states that the reset of
       the registers alone (``cfg_rst_n``) leaves the list unchanged. The
       list is empty in the first cycle after the directory's reset ends, or
       in the first cycle in which the directory reads empty after an
       invalidation, and holds slots 0 to 3 from the next cycle.
     - ``+test=reset_cfg``, ``+test=reset_core`` and ``+test=directory``
       with the take check
