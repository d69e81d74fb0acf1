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
       slots take turns in the tree and are cancelled. With a renderer that
       credits at tile end, no credit may come to end the wait, and the
       frame hangs under legal port traffic.
     - high
     - Release 1.2's base is a functional ECO that masks the slots that the
       pair under lookup hit, from a register, out of stage 1 (Base ECO
       below). Release 1.1's behaviour is kept as an erratum (Cases of the
       base revision, Waiting pair, release 1.1). The final does not have it
       (F-6).
     - ``victim_r3_waiting_pair`` in ``+test=directory``, the wait check in
       every run, and ``victim_e1_mask_alignment`` in ``+test=refs``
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

Base ECO
--------

Release 1.2 fixes finding R-3 in the base by a functional ECO that adds a
hit mask in front of stage 1 of the victim tree (Gerenuk-PPS specification,
Victim select, Base revision). Before the patch was written, a reading took
only the statement of work, Gerenuk-PPS interface and the specification's
Victim select with the new text, and no RTL, patch or testbench. It worked
the cases below cycle by cycle at 48 entries, and checked them with a small
cycle model written from the same rules. A wait is counted in cycles from
the pair's first lookup, so the longest wait that the text allows, 10 cycles
(E-6), is within the interface's bound of 16. The text fixes are in the
specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Finding
     - Severity
     - Resolution
     - Test or run
   * - E-1
     - Case R-3 with the mask. A pair with one new program hits A (group
       0) and B (group 1), A is older than B, and C (group 2) is the only
       other eligible slot. The mask keeps A and B out of stage 1 from
       cycle 1. In the latest alignment A is in the pick register in
       cycle 0 and is cancelled, and stage 1 registers B and C in cycle
       0. Stage 2 takes B in cycle 1 and its pick is cancelled in cycle
       2. C enters stage 1 again in cycle 2, is picked in cycle 3 and
       enters the list at the end of cycle 4, and the pair takes it in
       cycle 5. The pair waits 5 cycles, or 4 when A and C are both in
       stage 1 in cycle 0. In release 1.1 the same start never ends. The
       text decides every step, and the bound holds.
     - none
     - None needed.
     - ``victim_r3_waiting_pair`` in ``+test=directory``;
       ``victim_e1_mask_alignment`` in ``+test=refs``
   * - E-2
     - A waiting pair with one, two or three hit slots, in each
       placement. A hit slot in the list is not usable, is emptied at the
       end of cycle 0, and is kept out of stage 1 by the list rule in
       cycle 1 and by the mask after that, so it costs no pick. A hit
       slot in the pick register in cycle 0 is cancelled in cycle 0. A
       hit slot in a stage-1 register in cycle 0 can be picked in cycle 0
       and cancelled in cycle 1. A hit slot that stage 1 registers in
       cycle 0, before the mask holds the pair, can be picked in cycle 1
       and cancelled in cycle 2. From cycle 3 every pick is a slot that
       the pair can take, and it goes into an empty entry, because the
       list cannot be full while the pair waits. The longest waits are 9
       cycles with one hit and three new programs, 7 with two and two,
       and 5 with three and one. A pair with four hit slots has no new
       program and never waits. The text decides each case, and each is
       within the bound.
     - none
     - None needed. The wording of the case is in E-7 and E-8.
     - the wait check in every run
   * - E-3
     - The pair commits in cycle ``c`` after a wait. In cycle ``c`` the
       mask holds its hits from cycle ``c-1``, and in cycle ``c+1`` the
       same slots from the committing lookup. These slots hold the pair's
       references from cycle ``c+2``, when the counts and the registered
       vectors take over, so the mask hides nothing that a later miss
       could take. In cycle ``c+2`` the mask holds the hits of the next
       pair, or nothing when no pair was under lookup in cycle ``c+1``.
       When the pair waited two cycles or more, none of its hit slots is
       left in the tree, so the next pair loses no pick to them. After a
       shorter wait they count as any earlier pair's hits (E-6). The next
       pair waits at most 10 cycles.
     - none
     - None needed.
     - the wait check in every run
   * - E-4
     - A credit at the pins in cycle ``p`` brings slot D to zero at the
       end of ``p+2``. If the waiting pair hits D, the mask keeps D out
       of stage 1, which is right because the pair cannot take it.
       Otherwise D enters stage 1 in ``p+3`` and the list at the end of
       ``p+5``, unless another slot that the pair can take wins stage 2
       first. When one credit frees the four slots that a pair with four
       new programs needs, each alone in its group, they enter the list
       at the ends of ``p+5``, ``p+7``, ``p+9`` and ``p+11``, and the
       pair is looked up in ``p+12``, before the interface counts them as
       candidates in ``p+16``. A load completion changes no count,
       because the loaded slot holds the references of the pair that
       allocated it, so it changes neither the eligible slots nor the
       mask, and the wait goes on. The text decides both.
     - none
     - None needed.
     - the wait check in every run
   * - E-5
     - A register reset (``cfg_rst_n``) during a wait leaves the list,
       the tree and the mask as they are (rule 3), and the frame and the
       wait go on unchanged. A core reset (``rst_n``) drops the pair. No
       pair is under lookup during the reset, so the mask is clear from
       its second cycle, well inside the minimum of 16 cycles, provided
       that the select's clock runs, which rule 4 gives once the reset
       has emptied the list (E-10). An invalidation waits until every
       count is zero and no load is in flight (Gerenuk-PPS interface,
       Frames). A waiting pair holds no references and does not prevent
       it, so the sections read do not exclude an invalidation during a
       wait. Only the earlier review's R-15 says that an invalidation
       also waits until no frame runs. If one could meet a waiting pair,
       the mask would carry the pair's hit slots into the first cycle
       after the clear, although rule 3 says that an invalidation clears
       the select's exclusions.
     - low
     - None needed. Frames and invalidation takes an invalidation only
       when no frame is running, so it cannot meet a waiting pair.
     - ``+test=reset_core``, ``+test=reset_cfg`` and ``+test=reset_both``
       with the wait check; the four-state reset check
   * - E-6
     - Cancel window, and a pair that commits just before a pair that
       waits. The window cancels only picks of slots that hold references
       or that the waiting pair hits, so no pick that the pair could take
       is lost. Picks of the earlier pairs' hit slots can still be
       cancelled in cycles 0 and 1 of the wait, and picks of the waiting
       pair's own hit slots in cycles 0 to 2. The longest case has no hit
       at all. The list holds 40, 41, 43 and 44, and slots 33 and 34
       (group 4, unreferenced) are older than the slots 2, 8, 16 and 26,
       each alone in groups 0 to 3. A pair in cycle -2 takes 40 and hits
       33, whose pick is cancelled in cycle -1. A pair in cycle -1 takes
       41, 43 and 44 and hits 34, which stage 1 registered in cycle -1
       with the four other slots. Stage 2 takes 34 in cycle 0 and the
       four slots leave stage 1, the pick of 34 is cancelled in cycle 1,
       and the four are picked in cycles 2, 4, 6 and 8. They enter the
       list at the ends of cycles 3, 5, 7 and 9, and the pair with four
       new programs waits 10 cycles. No case waits longer, because stage
       2 makes its first usable pick by cycle 2 (cycle 3 when the pair
       hits a slot) and each further one within two cycles, and a pick
       enters the list at the end of the next cycle. The bound holds with
       6 cycles to spare.
     - none
     - None needed. The figures go into the Waiting pair row (E-8).
     - the wait check in every run
   * - E-7
     - The ECO paragraph says that the slots that a waiting pair can take
       reach the list one a cycle. That holds only within one group. A
       stage-1 winner that loses in stage 2 leaves the tree and can enter
       stage 1 again one cycle later, so slots in different groups arrive
       every other cycle. A pair hits A (group 0) and B (group 1) and has
       two new programs, and the counts of A, B, C (group 2) and D (group
       3) reach zero at the end of cycle 0. Stage 1 registers C and D in
       cycle 1, stage 2 takes C in cycle 2, and D enters stage 1 again in
       cycle 3 and is picked in cycle 4. C and D enter the list at the
       ends of cycles 3 and 5, and the pair is looked up in cycle 6, not
       5. A check written from the sentence would fail on a correct base.
     - medium
     - Reworded as proposed.
     - text
   * - E-8
     - The Waiting pair row says that a waiting pair hits at most four
       slots, but a pair with four hit slots has no new program and never
       waits. It says that picks of hit slots already in the tree are
       cancelled in the next two cycles, but a hit slot in the pick
       register is cancelled in the first cycle of the wait, and one that
       stage 1 registers in that cycle is cancelled two cycles later. The
       row also says that the pair is accepted, where the interface says
       that it is looked up, and it gives no figure for the wait.
     - low
     - Reworded as proposed.
     - text
   * - E-9
     - The ECO paragraph says that the ECO changes nothing else. It also
       masks the hits of a pair that commits, one cycle before the counts
       do, and that moves other picks. A pair in cycle 0 takes slot 40
       and hits slot 0, whose count reaches zero at the end of cycle 0
       (Hit and release together). Slots 1 (group 0, younger than 0) and
       8 (group 1) are freed at the same time, and misses follow in
       cycles 4, 5 and 6. In release 1.1 stage 1 registers 0 and 8 in
       cycle 1, the pick of 0 is cancelled in cycle 3, and slot 1 enters
       the list at the end of cycle 4, so the miss in cycle 4 waits. In
       release 1.2 stage 1 registers 1 and 8, slot 1 enters at the end of
       cycle 3, and the miss in cycle 4 takes it while the one in cycle 5
       waits. The listed cases other than Waiting pair still hold for
       both releases.
     - low
     - Reworded as proposed.
     - text
   * - E-10
     - The ECO paragraph defines the mask as the hits of the pair under
       lookup in the previous cycle, but describes the register as loaded
       with the pair's hit vector in every cycle. It does not say what is
       loaded when no pair is under lookup, for example while the last
       pair's handles stay in the lookup register after a frame, nor that
       the register has no reset and loads only while the select's clock
       runs. If the vector loaded is the match of whatever the lookup
       register holds, the mask keeps the last pair's hit slots out of
       stage 1 after the frame. Once their draws are credited they never
       reach the list while the block is idle, although the interface
       says that the idle list holds the four oldest candidates. A vertex
       program named by every draw is often the oldest.
     - medium
     - Added as proposed. The hit vector is qualified by the lookup's
       valid bit in the RTL (each position's match needs its active bit),
       so no RTL change was needed.
     - the wait check in every run; equivalence of the ECO'd base (sign-off,
       ``equiv`` and ``rtl``)
   * - E-11
     - The new paragraph in Program slots says that a pair waits only
       while its new programs outnumber the candidates that its draws do
       not name, and then that it moves on within 16 cycles once they do
       not. In E-6 the pair waits 10 cycles with four old candidates for
       four new programs, so "only while" is not true in the base. The
       paragraph does not say from which cycle the 16 are counted, how
       candidates are counted for a pair queued behind an earlier pair
       that may take them, or what "its draws move on" means at the
       ports. A lookup is not visible there, and the read of a new
       program can wait for the limit of 16 loads.
     - medium
     - Reworded as proposed. The testbench's definition of a wait at the
       ports is in Verification.
     - text; the wait check in every run
   * - E-12
     - The release 1.1 erratum row says that the pair waits until a
       credit or a load changes the eligible slots, and the interface
       says until another credit arrives. A load completion changes no
       count, so it frees no slot, and a later credit need not end the
       wait. With the cycle of R-3 running, a credit that frees slot 24
       (group 3, younger than C) in a cycle in which A is the pick puts
       24 into stage 1 with C whenever A or B is there, and it loses in
       the same way, so the pair still waits.
     - low
     - Reworded as proposed.
     - text

950 MHz grade
-------------

Release 1.3 adds a speed grade of the final revision at 1.052 ns (Gerenuk-PPS
specification, 950 MHz grade). Before any grade run, a reading took the
statement of work, the plan of the grade, the released block and its run
records, and worked the grade's budgets through the constraints and the
testbench. The findings below are in the project's own words; S-1 and S-2
were then measured on the released final's routed database (run r22).

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The plan names two classes that fail at 1.052 ns, the directory loop
       and the fetch-port inputs, from reports that list three endpoints a
       class. The final's rank select (``valid_q`` to
       ``u_victim.cand_slot`` and ``list_valid_q``, +34.4 and +46.0 ps at
       850 MHz) fails too, and it cannot take a register stage, because the
       final's one cycle of lag is already used.
     - medium
     - The grade's classes and endpoint counts come from a timing report of
       the released final's routed database at 1.052 ns, not from the plan:
       ``make classes`` (``flow/gerenuk_pps/path_classes.tcl`` and
       ``scripts/path_classes.py``). Run r22 found seven classes and 455
       endpoints, among them the rank select (22, -89.6 ps), the LRU order
       (48, -88.7 ps) and the renderer inputs (95, -98.8 ps), which the
       plan did not name either. Each is written into the specification
       with the reason why it cannot take a stage.
     - run r22's report; the grade's sign-off timing
   * - S-2
     - ``fp3_req_slot[3]`` to ``head_bank[5]`` has +13.6 ps at 850 MHz with
       470 ps outside and 35 ps uncertainty, so it uses 657 ps inside; at
       1.052 ns 547 ps is left, 110 ps (16.8%) less. A full SLVT swap gives
       about that and no more, since the capture flop's setup and the wire
       do not shrink. A retiming stage behind the pins would make a
       fetch-port read take 6 cycles, which the interface and the locked
       bench reject.
     - high
     - Every cycle count stays. Run r23 found the cause of most of the
       miss in placement: the placer spread port 3's request cone up to
       180 um from its pins. Each port's request cone gets an exclusive
       fence at its request pins in the grade (``flow/lib/regions.tcl``),
       and after the tree the registers that late inputs reach are clocked
       later, within the port-register skew limit of 5% of the period less
       15 ps (``clock_port_inputs_delay``). Vt and sizing come from the
       repairs and the ECO.
     - the grade's sign-off timing (in2reg) and port skew; the locked bench
       at 1.052 ns (``bench_fetch_latency_cycles`` 5)
   * - S-3
     - The bench takes its clock from ``+period_ns``, 1.176 ns unless told
       otherwise, and the sign-off configuration's power workload named no
       period. The sign-off compares the workload's clock with the mode's,
       and the idle-power check and the drop would see 850 MHz activity.
     - medium
     - ``design-final_950.json`` gives ``clk`` 1.052 ns, so the sign-off's
       bench runs get ``+period_ns=1.052``; the grade's configuration names
       ``test=workload +period_ns=1.052`` as its power workload; and the
       project's idle-power and reset checks run the bench at the design
       description's clock.
     - the grade's sign-off power check; ``scripts/idle_power`` on the
       grade
   * - S-4
     - The interface's throughput assumption allows 110 cycles of L2 round
       trip: 129.4 ns at 850 MHz but 115.7 ns at 950 MHz. An L2 with a fixed
       120 ns round trip meets the released interface's figure and gives
       1.93 draws a cycle in the grade.
     - low
     - Gerenuk-PPS interface and the integration notes give the limit in ns
       for both clocks.
     - text
