Gerenuk-PPS specification
=========================

Gerenuk-PPS is the program prefetch scheduler of the GPU command processor. It
reads the binned draw list ahead of the renderer, loads the vertex and fragment
programs that the draws need into an on-chip program store, and passes the
draws to the renderer in order once their programs are resident, each with the
store slots of its two programs. Four shader clusters read their instructions
out of the store. The block is built flat in ASAP7 as one level,
``gerenuk_pps``, at 850 MHz, in two revisions (``base`` and ``final``) that
differ only in how a victim slot is chosen.

The ports, registers and their timing are given in Gerenuk-PPS interface. This
page describes the design behind them, and you will need both to verify or
integrate the block.

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 35 25

   * - Target
     - Value
     - Checked by
   * - Draws released on hits, sustained
     - 2 a cycle (``hit_draws_per_kcycle`` at least 2000)
     - workload run
   * - Fetch-port reads to different banks
     - 4 a cycle (``fetch_reads_per_kcycle`` at least 4000)
     - workload run
   * - Fetch-port read latency without conflict
     - 5 cycles, limit 6 (``fetch_latency_cycles``)
     - workload run
   * - Setup
     - 1176 ps at SS, 0.63 V, 100 C, 5% OCV
     - ``signoff``
   * - Hold
     - SS and FF
     - ``signoff``
   * - Idle power
     - at most 15% of sustained full load, standard cells only
     - project script
   * - SLVT share
     - at most 35% of cells
     - project script
   * - Static IR drop
     - 3% per rail
     - ``signoff``

The workload run of the testbench prints the three figures. It has a warm-up,
a window of hits at two draws a cycle with all four ports reading different
banks, a window with misses, and an idle window with the clocks running.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - Unit
     - Module
     - Clock
     - Job
   * - AXI4 arbiter
     - ``pps_axi_master``
     - ``clk``
     - Shares the AR channel between the scanner and the fetch sequencer, with
       the fetch sequencer first. Registers the R inputs at the pins and passes
       each beat on to both.
   * - Draw-list scanner
     - ``pps_scanner``
     - ``clk``
     - Issues draw-list bursts, writes the beats into the lookahead buffer and
       reads two entries a cycle out of it.
   * - Lookahead buffer
     - ``pps_lookahead``
     - ``clk``
     - 256 draw entries in two 128x64 two-port SRAMs, even entries in one and
       odd entries in the other.
   * - Residency directory
     - ``pps_directory``
     - ``clk``
     - ``DIR_ENTRIES`` entries in flops. Looks up four handles a cycle,
       allocates on a miss and keeps the reference counts.
   * - Victim select
     - ``pps_victim`` (base), ``pps_victim_lru`` (final)
     - ``clk``
     - Keeps the victim order and a ready list of four allocation
       candidates.
   * - Release unit
     - ``pps_release``
     - ``clk``
     - Holds looked-up draws until their programs are resident, passes them
       to the renderer and takes the completion credits.
   * - Fetch sequencer
     - ``pps_fetch``
     - ``clk``
     - Queues new slots in order of first use, issues program loads and writes
       the returned beats into the store.
   * - Program store
     - ``pps_store``
     - ``clk``
     - ``DIR_ENTRIES / 8`` banks of 256x128 single-port SRAM with per-bank
       arbitration between fill writes and the four fetch ports.
   * - Fetch crossbar
     - ``pps_xbar``
     - ``clk``
     - Routes each bank's read data to the port that asked, ending in an
       output register at each port.
   * - Frame control
     - ``pps_frame``
     - ``clk``
     - Takes commands, captures the frame's addresses and count, runs
       invalidation, and keeps the events and performance counters.
   * - Control registers
     - ``pps_regs``
     - ``cfg_clk``
     - AXI4-Lite slave with the registers of Gerenuk-PPS interface,
       Registers.
   * - Wrappers
     - ``pps_sram_lookahead``, ``pps_sram_store``, ``pps_clock_gate``,
       ``pps_reset_sync``
     - both
     - The only modules that instantiate kit cells or SRAM macros.

Slot numbers are 7 bits at all ports and between units, whatever the size.

Data flow and pipeline
----------------------

Draws and programs share one AXI4 read port. The scanner reads the draw list
in bursts of 16 beats on ID 1 and issues a burst only when the lookahead
buffer has room for all of its beats, so at most 128 draw-list beats are in
flight. That sustains a beat a cycle for an L2 round trip of up to 110 cycles,
which Gerenuk-PPS interface, L2 read master, states as an assumption. The
scanner reads two entries a cycle out of the buffer into the directory. The
directory looks up the four handles of the pair, allocates a
slot for each new handle, and passes the pair on to the release queue with
its slot numbers. New slots go to the fetch sequencer in order of first use.
The fetch sequencer loads each program as one 32-beat burst on ID 0 from
``PROG_BASE + handle * 512``, because the handle carries no length, and
writes each beat into the store. When the last beat is written, the slot
becomes resident. The release unit sends a draw to the renderer once both of
its programs are resident, and the renderer's completion credit for the draw
drops its two references.

.. list-table:: Path of a draw
   :header-rows: 1
   :widths: 25 20 55

   * - Stage
     - Unit
     - Work
   * - R register
     - ``pps_axi_master``
     - The R inputs are registered next to their pins.
   * - R broadcast
     - ``pps_axi_master``
     - The beat goes to the scanner and the fetch sequencer, and its ID
       selects the one that takes it.
   * - Buffer write
     - ``pps_scanner``
     - The lower entry of the beat is written into the even SRAM and the upper
       entry into the odd SRAM, at the same row.
   * - Buffer read
     - ``pps_scanner``
     - Two entries are read out and held on a valid/ready pair to the
       directory.
   * - Lookup
     - ``pps_directory``
     - Match, merge and candidate pick in one cycle. The result register
       updates the counts, the allocation stream and the release queue.
   * - Tag write
     - ``pps_directory``
     - The tags of new slots are written from the result register.
   * - Release queue
     - ``pps_release``
     - The head pair waits for its resident bits.
   * - Skid register
     - ``pps_release``
     - One or two draws are offered on ``ren_valid``.

Two draws a cycle are sustained on hits. A miss costs a 32-beat program load
on the one R channel, so misses are limited by the L2 bandwidth and not by
the directory.

Residency directory
-------------------

The directory is held in flops, because all four handles of a cycle compare
against all entries at once.

.. list-table:: Directory entry
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - tag
     - 24
     - Program handle held in the slot.
   * - valid
     - 1
     - The slot holds a handle.
   * - resident
     - 1
     - The program's last beat has been written into the store.
   * - count
     - 10
     - References held by looked-up draws that are not yet credited.
   * - age
     - 8
     - Allocation age, kept by ``pps_victim`` in the base revision only.

The directory takes one pair a cycle from the scanner when the release unit
has room for it. Its four handle positions are taken in this order: entry 0
vertex, entry 0 fragment, entry 1 vertex, entry 1 fragment. Each position is
compared against all valid tags and against the earlier positions of the
pair. A position whose handle is found hits. The first position of a new
handle takes a candidate from the ready list, and later positions of the same
handle resolve to the same slot. A hit on a slot that is not yet resident is
an ordinary hit, and release waits for the load.

The result is registered. From that register, the counts are updated, the
pair is written into the release queue with its slots, and the new slots are
sent to the fetch sequencer, one position per new slot in first-use order. An
allocated slot is marked valid and not resident. Its tag
is written from the same register one cycle later. Until then, a four-entry
bypass holds the last cycle's allocations and takes part in the match, and
the old tags of the slots that it names are masked out. The next pair
therefore sees this cycle's allocations, while the tag write and its
broadcast to all entries stay out of the loop.

The loop that remains is the match, the merge, the candidate pick and the
bypass register. It cannot be pipelined, because the next pair must see this
cycle's allocations. It must close in LVT, with SLVT only on the cells that
need it.

Victim select
-------------

A miss takes its slot from a ready list of four candidates, which the victim
select keeps filled. The base revision builds it in ``pps_victim`` and ranks
the candidates by the age of their allocation. The final revision builds it in
``pps_victim_lru`` and ranks them by their last use. Both modules have the
same ports and the same list rules, and only one of them is built (see
Revisions).

The cycles below are counted from the lookup of one pair in cycle ``c``.

.. list-table:: Timing of one lookup
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Directory
   * - ``c``
     - The pair is looked up. Its misses take list entries, and the list
       entries whose slots it hits are skipped.
   * - ``c+1``
     - The registered hit and allocation vectors hold the pair's four slots.
       The counts and valid bits are updated at the end of the cycle.
   * - ``c+2``
     - The counts include the pair.

A credit that is at the pins in cycle ``p`` is registered twice and lowers
the count at the end of cycle ``p+2``. When this section says that a count
reaches zero at the end of cycle 0, the slot reads as unreferenced from
cycle 1.

Rules of the list
~~~~~~~~~~~~~~~~~

Both revisions follow these rules:

1. A slot is eligible when it is free (not valid), or resident with a count
   of zero. Each revision excludes more slots, as given below.
2. The list entries are ranked oldest first in the revision's order. The
   misses of the pair under lookup take the usable entries oldest first, one
   per miss. An entry whose slot the pair hits is not usable, whether the
   pair commits or waits. A pair whose misses outnumber the usable entries
   takes nothing and waits.
3. A free slot ranks older than any valid slot, and of two free slots the
   lower slot number is older. A core reset (``rst_n``) or an invalidation
   empties the list, clears the select's registered exclusions and restarts
   the order, so the first four new programs take slots 0 to 3. The reset of
   the registers alone (``cfg_rst_n``) leaves the list as it is.
4. The select runs on the directory's gated clock. The gate is open while a
   pair waits or is under lookup, in every cycle in which a pair, a credit, a
   load completion or an invalidation arrives at the directory, for 15 cycles
   after the last of these, and while the list has an empty entry. Every
   use and every change of a count or a valid bit therefore reaches the
   select, and the list that it last built stays current while the gate is
   closed.

The base revision fills the list with one pick a cycle, which is enough for
its order because every miss is followed by a 32-beat load. The final
revision rebuilds the whole list in every cycle, so that every slot reaches
it one cycle after it becomes eligible.

Base revision
~~~~~~~~~~~~~

Each slot has an 8-bit age. In every cycle in which the registered allocation
vector holds a slot, which is the cycle after a lookup with a miss, the age of
every valid slot rises by one up to 255 and the ages of the allocated slots
clear to zero. A reset or an invalidation clears every age. Hits do not change
the ages. The order is therefore the order of allocation, counted in cycles
that allocate. A free slot is older than a valid one, a higher age is older,
and of two equal ages the lower slot number is older, so slots whose ages have
both reached 255 are taken lowest first.

The base revision keeps the list entries in registers and adds at most one
pick a cycle. A slot held in the list is not eligible. An entry that is taken
or hit is emptied at the end of the cycle. The pick goes into the lowest
entry that is empty at the start of the cycle. When all four entries are held
at the start of the cycle, the pick replaces the youngest entry if it is
older than that entry, and it is dropped otherwise. Entries that are taken or
hit are not refilled in the cycle in which they are emptied, except that a
pick which replaces the youngest entry is written even when that entry is
taken or hit in the same cycle. After a reset or an invalidation the list
fills with slots 0 to 3, one a cycle, starting at the end of the third cycle.

The oldest eligible slot is found by a comparator tree in two stages over
eight groups of eight slots, the group being the slot number divided by 8.
With 48 entries, groups 6 and 7 are empty. Stage 1 registers the oldest
eligible slot of each group, stage 2 registers the oldest of the eight group
winners as the pick, and the pick enters the list as above in the next
cycle. The ages of the pick and of the list entries move on with the
allocating cycles in between, so the pick is compared with current ages.

Besides rule 1, stage 1 does not see these slots:

* the slots held in the list or in the pick register in the previous cycle,
* the slots now held in a stage-1 register or in the pick register, so a
  group's runner-up waits until the winner has left the tree, and
* the slots of the registered hit and allocation vectors of the previous
  cycle, which belong to the pair looked up two cycles earlier.

When a pick reaches the list, the counts that stage 1 read do not yet show
the pairs looked up since. A pick is therefore cancelled when its slot is hit
by the pair under lookup, or was hit or allocated by one of the pairs looked
up in the three cycles before. A cancelled pick leaves the tree, and the list
takes no pick in that cycle.

Besides rule 1, the base revision after its ECO (release 1.2) keeps out of
stage 1 the slots that the pair under lookup in the previous cycle hit,
whether that pair committed or waited. The mask is a register of 48 bits
loaded with the pair's hit vector, so it reaches stage 1 from a register and
adds no path from the pair under lookup to the tree. In a cycle with no pair
under lookup the mask is loaded with zeros. The mask has no reset. It loads
in every cycle in which the select's clock runs, which includes every cycle
of a core reset, so it is clear from the second cycle of the reset, as rule
3 requires. A waiting pair's hit slots therefore leave the tree within three
cycles of its first lookup, and the slots that it can take then reach the
list at least every other cycle, and one a cycle when they share a group.
The mask also covers a pair that commits, one cycle before its counts do, so
after a pair hits a slot whose count has just reached zero, another slot can
reach the list one cycle earlier than in release 1.1.

The base revision after its ECO also keeps valid slots out of the list while
a free slot lies outside it. A flag register is set when some free slot is
neither in the list, nor in the pick register, nor in the registered
allocation vector, or when the pick register holds a free slot. It loads in
every cycle in which the select's clock runs, and it is set through a core
reset and an invalidation, when no slot is valid. While the flag is set,
stage 2 registers a valid group winner as the pick only if it is free, and
otherwise leaves the pick register empty. A free slot leaves the list only
when a miss takes it or a free pick replaces it, so once the flag is clear it
stays clear until the next reset or invalidation, and a valid slot enters the
list only when every free slot is in the list or taken. Because free slots
rank oldest, a new program never takes a slot that holds a program while a
free slot remains.

Each case below also holds for the base before its ECO, except Waiting pair
and Free slots outside the list.

The base revision's RTL is frozen, and its behaviour in the following cases is
part of its specification.

.. list-table:: Cases of the base revision
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Behaviour
   * - Release lag
     - A slot whose count reaches zero at the end of cycle 0 reaches stage 1
       in cycle 1 and stage 2 in cycle 2, and enters the list at the end of
       cycle 3. The earliest miss that can take it is in cycle 4. With slot 5
       older than the list's slots 20 to 23, misses in cycles 2 and 3 take 20
       and 21, and a miss in cycle 4 takes 5.
   * - Group runner-up
     - The list holds the free slots 40 to 43. The counts of slots 0, 1 and 8
       (ages 100, 50 and 90) reach zero at the end of cycle 0. Stage 1
       registers 0 and 8 at the end of cycle 1. In cycle 2, stage 2 picks 0,
       stage 1 registers 1 because 0 and 8 are still in the tree, and a pair
       takes 40 to 43. Slots 0, 1 and 8 enter the list at the ends of cycles
       3, 4 and 5. Misses in cycles 4 and 5 take 0 and 1, so slot 1 is taken
       before the older slot 8. With other alignments of the releases
       against the tree's stages, the two misses can take any two of the
       three slots, the oldest included or not.
   * - Free rotation
     - After a reset, a pair takes slots 0 to 3 and the list refills with 4
       to 7. While the frame runs on hits, every pick from group 1 has the
       same age (zero) as the youngest entry and a higher slot number, so it
       is dropped, and because each pick is also kept
       out of stage 1 in the next cycle, the group's winner goes round slots
       8 to 11. When a pair takes 4 to 7 in cycle ``t``, pick 11 can enter
       the empty list at the end of ``t+1``, and a miss in ``t+2`` then takes
       slot 11 with slots 8, 9 and 10 still free. A new program passes over at most
       three lower free slots.
   * - Hits
     - Hits do not change the ages. Of two list entries, a miss takes the
       one allocated longer ago, or the lower one if both ages have reached
       255, however recently either was hit. Which slots reach the list
       follows the tree as above.
   * - Waiting pair
     - A pair that waits for a candidate hits at most three slots, and from
       the cycle after its first lookup none of them enters stage 1. Picks
       of these slots are cancelled within the first three cycles of the
       wait. After that every pick is a slot that the pair does not hit, and
       each one enters an empty list entry, because the pair's hit entries
       are emptied and it waits only while it has fewer usable entries than
       misses. While a free slot lies outside the list, picks of valid slots
       are refused, and the free slots still reach the list at least every
       other cycle. The first valid pick enters the list at most four cycles
       after the last free slot has, against two without the flag. With
       enough candidates at its first lookup, a pair with one, two, three or
       four new programs waits at most 5, 7, 9 or 10 cycles, and two cycles
       more when it takes a valid slot while a free slot lay outside the
       list. Both are within the bound that Gerenuk-PPS interface gives under
       Program slots.
   * - Free slots outside the list
     - The list holds the free slots 42 to 45, and 46 and 47 are free. Picks
       of 46 and 47 tie with the youngest entry on age and lose on slot
       number, so they are dropped, and while one of them is kept out of
       stage 1 group 5's winner can be a valid slot. That pick is refused,
       because the flag is set. A pair that takes 42 and 43 is followed by
       one that takes 44 and 45, and the next takes 46 and 47.
   * - Waiting pair, release 1.1 (erratum)
     - Release 1.1's base has no hit mask. A pair that waits for a candidate
       can keep hitting the picks that the tree delivers, which are then
       cancelled. With three eligible slots in three groups, two of them
       hit by the waiting pair, the two hit slots take turns in the tree so
       that the third never reaches the list, and the pair waits until a
       credit frees a slot that breaks the cycle, which a younger slot in a
       fourth group need not do. A renderer that credits at tile end can
       leave no such credit to come, and the frame then never completes. The testbench's scenario
       ``victim_r3_waiting_pair`` shows the hang at the ports (design
       review, R-3).

Final revision
~~~~~~~~~~~~~~

A slot is used when a pair that the directory commits hits it or allocates it.
The order of last use is kept exactly, in one flop for each pair of slots
(1,128 flops at 48 entries), so it holds however long a slot stays unused. The
uses of a pair are recorded together at the end of the cycle after its lookup,
from the registered hit and allocation vectors. Of the slots that one pair
uses, the lower slot number counts as used first. A reset or an invalidation
orders every slot by slot number, lower first. A free slot has not been used
since then, so free slots are the oldest, lowest first, which is rule 3.

The list lags the directory by one cycle. The directory as it stood in cycle
``c-1`` means the counts, valid bits, resident bits and order of use as read
in cycle ``c-1``, with the hits and allocations of the pair committed in
cycle ``c-2`` added. A count lowered at the end of cycle ``c-2`` or earlier is
included, and a later one is not. A slot is eligible in cycle ``c-1`` when it
is free, or resident with a count of zero, in the directory as it stood then,
and the pair under lookup in cycle ``c-2`` did not hit it, whether that pair
committed or waited. In cycle ``c``:

1. The list holds the (up to four) least recently used slots that were
   eligible in cycle ``c-1``, oldest first. With fewer than four such slots
   the list holds all of them, and the other entries are empty. An empty
   entry is not usable.
2. An entry is not usable when the pair under lookup in cycle ``c-1`` hit its
   slot or took it, whether that pair committed or waited, or when the pair
   under lookup in cycle ``c`` hits it (rule 2).
3. The misses take the usable entries oldest first. A pair whose misses
   outnumber the usable entries waits, and the list is built again for the
   next cycle.

A miss therefore never takes a slot while a less recently used slot
qualifies, that is, a slot that was eligible in cycle ``c-1`` and has been
neither hit nor allocated in cycle ``c-1`` or ``c``. A qualifying slot that is
not in the list is younger than every entry. A miss can still wait while a
qualifying slot stands outside the list, when the previous cycle's pair used
some of the four entries.

The list is built in one cycle from registers. The counts and valid bits at
the start of cycle ``c-1`` do not yet include the pair looked up in cycle
``c-2``, so the select masks the slots that that pair hit or took, whether it
committed or waited, from registers of its own. It ranks every remaining
eligible slot by the number of remaining eligible slots used before it, and
the slots of rank 0 to 3 form the list at the end of the cycle. The list is
empty in the first cycle after the directory's reset ends, or in the first
cycle in which the directory reads empty after an invalidation, and holds
slots 0 to 3 from the next cycle.

.. list-table:: Cases of the final revision
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Behaviour
   * - Zero to four eligible slots
     - The list of cycle ``c`` holds every slot that was eligible in cycle
       ``c-1``, oldest first, and its other entries are empty. A slot taken
       in cycle ``c-1`` is still listed in cycle ``c`` but not usable. A pair
       with more misses than usable entries waits until a count reaches
       zero.
   * - Release lag
     - A slot whose count reaches zero at the end of cycle 0 is eligible in
       cycle 1 and is listed in cycle 2 when fewer than four eligible slots
       are older. A miss can take it from cycle 2. When one credit brings
       four counts to zero together, all four slots can be taken from cycle
       2 when no other eligible slot is older than the youngest of them.
   * - List taken
     - A pair that takes all four entries in cycle ``c-1`` leaves usable in
       cycle ``c`` only the slots that became eligible in cycle ``c-1`` and
       rank among the four, because the list of cycle ``c`` was built before
       the allocations were known. A pair in cycle ``c`` with more misses
       than those waits one cycle and takes the least recently used of the
       remaining eligible slots in cycle ``c+1``.
   * - Waiting pair
     - The slots that a waiting pair hits are masked in every cycle after
       the first, so they leave the list and the next least recently used
       eligible slots take their places. The pair has at most four
       positions, so it can take its misses once enough slots are eligible.
   * - Hit and release together
     - A pair that hits a slot in cycle 0, while a credit brings its count to
       zero at the end of cycle 0, adds its reference at the end of cycle 1.
       The slot is not usable in cycles 1 and 2, is not listed until that
       draw is credited, and then ranks younger than every slot not used
       since.
   * - New programs
     - While free slots remain, a new program takes exactly the lowest free
       slot.

The table compares the two revisions for a slot that wins every comparison on
its way, so its cycles are the earliest.

.. list-table:: Slot whose count reaches zero at the end of cycle 0
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Base revision
     - Final revision
   * - 1
     - Stage 1 registers it as its group's winner.
     - It is eligible and enters the list at the end of the cycle.
   * - 2
     - Stage 2 registers it as the pick.
     - A miss can take it.
   * - 3
     - It enters the list at the end of the cycle.
     -
   * - 4
     - A miss can take it.
     -

Reference counts
----------------

A slot's count rises by the number of the four lookup positions that resolve
to it (0 to 4) and falls by the number of the four credit fields that name it
(0 to 4), in one update a cycle. A draw whose two handles are equal therefore
adds two references and returns two. The exact rule, including the error for
a credit beyond the count, is given in Gerenuk-PPS interface, Renderer.

Counts are 10 bits. A draw holds at most two references to one slot, and the
draws that can hold references are these:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Draws holding references
     - Most
   * - Taken by the renderer and not yet credited
     - 256
   * - In the release queue (16 pairs)
     - 32
   * - In the skid register
     - 2
   * - Total
     - 290

A count therefore never passes 2 x (256 + 34) = 580. That is more than 9 bits
hold (511), and it fits in 10 bits (1023). The directory also keeps a registered
flag that says all counts are zero, for invalidation.

Release
-------

The release queue holds 16 pairs of looked-up draws (draw index, tile end,
vertex slot and fragment slot) in flops. The release unit checks the resident
bits of the head pair and offers one or two draws a cycle, in draw-list order,
through a skid register, so that ``ren_ready`` drives only a mux. When the
programs of the first draw are resident and those of the second are not, the
first draw goes alone.

The unit counts the draws that the renderer has taken and not yet credited.
It offers draws only while that count plus the lanes offered stays at or below
256. Credits are registered at the pins and then go both to the directory and
to this count, which is held at zero against surplus credits. The frame ends
when the renderer has taken the frame's draw count (at once for a count of
zero).

Fetch sequencer
---------------

The fetch sequencer queues the directory's new slots with their handles, up to
four a cycle, and issues one program load at a time from the queue head, with
up to 16 loads outstanding. The queue holds ``DIR_ENTRIES`` entries and cannot
overflow, because a slot is queued once per allocation and cannot be
allocated again before its load completes. Beats of ID 0 return in order, so
the sequencer knows the slot and line of each beat. A fill write always wins
its bank. A program beat that arrives at the pins in cycle ``p`` takes its
bank in the arbitration of the fetch requests taken in cycle ``p + 2``. After
the 32nd beat the slot is marked resident.

``m_axi_rready`` is high whenever the core is out of reset. This rule keeps
the block free of deadlock. If a draw-list beat could wait for a directory
slot, the program beats that would free that slot could queue behind it on the
one R channel. A draw-list burst is issued only with room for all of its
beats, and fill writes win their banks, so no beat on the R channel ever
waits.

Program store and fetch ports
-----------------------------

Slot ``s`` holds 32 lines of 16 bytes. Line ``L = s * 32 + line`` lives in bank
``L mod BANKS`` at row ``L div BANKS``, so consecutive lines fall in
consecutive banks for any bank count, and a program's 32 lines spread evenly
over the banks. The store has ``DIR_ENTRIES * 32`` lines over
``DIR_ENTRIES / 8`` banks, which is 256 rows at each size, the depth of one
macro.

In each bank, a fill write wins. Among the fetch ports, the bank goes
round-robin, and the loser keeps its request and tries again in the next
cycle. Each port has a two-entry request queue, and ``req_ready`` is
registered as "the second entry will be free in the next cycle", so a request
that loses its bank is never dropped and a port that moves each cycle keeps
``req_ready`` high. Each port returns data in request order.

A read without a conflict takes 5 cycles from the request handshake to
``rsp_valid``, one stage a cycle.

.. list-table:: Fetch read pipeline
   :header-rows: 1
   :widths: 12 35 53

   * - Cycle
     - Stage
     - Place
   * - 0
     - Handshake, request enters the queue
     - Port registers in the south band
   * - 1
     - Bank arbitration, address register
     - Bank pair's channel
   * - 2
     - SRAM access
     - Bank
   * - 3
     - First crossbar stage
     - Bank pair's channel
   * - 4
     - Crossbar tail, output register
     - South band
   * - 5
     - ``rsp_valid`` and data at the port
     - Pins

The clusters' fetch pipeline allows 6 cycles, so one cycle is left for a
retiming stage on the 128-bit path from the channels to the south band.

Frames and invalidation
-----------------------

The core takes START when it is idle, with no frame or invalidation running.
It captures DRAW_BASE, DRAW_COUNT and PROG_BASE, clears the performance
counters and runs the frame with the captured values. The directory keeps
its programs from one frame to the next, and a handle that hits is never
loaded again.

An invalidation empties the directory. It is started in two ways:

* by the INVALIDATE command (CTRL.INVALIDATE), and
* on its own when START is taken with a PROG_BASE that differs from the one
  that the previous frame captured.

Like START, INVALIDATE is taken only when no frame is running. An
invalidation waits until all counts are zero and no program load is in
flight, then clears all valid and resident bits in one cycle. A START that
is pending when the core takes INVALIDATE starts after the invalidation. The
driver must write INVALIDATE before it changes any program at the current
PROG_BASE, because the block cannot see such a change.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 18 32

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Use
   * - Lookahead
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - One write and one read a cycle each
   * - Program store
     - ``fakeram_256x128``
     - 6 (6 to 12 by size)
     - 16.72 x 84.0
     - One access a cycle each

Both macros have typical views only, so all SRAM timing arcs are derated by
10%, and any figure that rests on these views is an estimate. The kit's model
of ``fakeregfile_128x64`` has the wrong ports, and its model of
``fakeram_256x128`` ORs each write into the old word. The project therefore
uses its own plain model of each macro in all simulations. Neither macro has
a GDS, so both are black boxes in LVS. The SRAM clock pins take the register
clock of their unit.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Clock
     - Source
     - Functional mode
     - Shift mode
   * - ``clk``
     - port ``clk``
     - 1.176 ns (850.3 MHz)
     - 10 ns
   * - ``cfg_clk``
     - port ``cfg_clk``
     - 2.352 ns, rising with every other rising edge of ``clk``
     - 10 ns, in phase with ``clk``

Both clocks come from the SoC clock generator and are synchronous, so the
paths between them are timed as ordinary paths at one ``clk`` period, without
synchronizers. The two trees are balanced to each other at the crossing
registers. Integration must keep the skew between the rising edges at the
``clk`` and ``cfg_clk`` pins within 20 ps. The constraints add that 20 ps to the
uncertainty of all paths between the two clocks.

.. list-table:: Uncertainty
   :header-rows: 1
   :widths: 50 25 25

   * - Paths
     - Setup
     - Hold
   * - Within one clock
     - 35 ps
     - 8 ps
   * - Between ``clk`` and ``cfg_clk``
     - 55 ps
     - 28 ps

Because ``clk`` runs at twice the rate, nothing crosses as a one-cycle pulse.
A command from the registers is a level that the core acknowledges when it
takes it, and the register side then drops it. An event from the core is a
sticky level in the ``clk`` domain until the register side clears it. The
performance counters count in the ``clk`` domain and are read from there.

Resets
------

Each clock domain has its own active-low reset (``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``), asynchronous at the pin. ``pps_reset_sync``
passes both assertion and release through two flops of the receiving clock
before any logic uses them, so no register sees a reset edge that is not
aligned to its clock. The top registers the synchronized reset once more per
unit as a fan-out stage. All other flops reset synchronously, because the
ASAP7 scan flop has no asynchronous clear, and the reset is ORed into every
clock-gate enable so that gated registers see their reset edges.

A reset's state that the other domain needs is taken from a register of the
reset's own domain, as a timed path between the synchronous clocks, and never
from the pin. The register side learns that the core is in reset from a
``clk`` register, and the core learns that the registers are in reset from a
``cfg_clk`` register that holds all event clears high.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``clk`` cycles
     - ``cfg_clk`` cycles
   * - Two-flop synchronizer
     - 2
     - 2
   * - Fan-out stage
     - 1
     - 1
   * - Clock-gate enable flop
     - 1
     - 1
   * - Clearing edges, with margin
     - 12
     - 4
   * - Minimum length
     - 16
     - 8

Hold each reset low for at least 16 ``clk`` cycles (8 ``cfg_clk`` cycles),
with both clocks running. Each control register has a reset, so one clearing
edge clears all pipelines, and the rest is margin. The core's reset state
stays high for at least 15 ``clk`` cycles after synchronization, so the
register side, which samples every other ``clk`` edge, always sees it.

.. list-table:: Each reset alone and together
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Core (``clk``)
     - Registers (``cfg_clk``)
   * - ``rst_n`` alone
     - All units clear. The directory is empty, and reads in flight are
       forgotten, so the L2 port, the renderer and the clusters must be reset
       with the core. No core port accepts a transfer.
     - Reads are answered and STATUS.CORE_RESET reads 1. Writes wait until the
       core is out of reset. A command posted in CTRL stays posted and is
       taken after the reset. A command that the core took just before the
       reset, before the register side saw it taken, is taken again.
   * - ``cfg_rst_n`` alone
     - The running frame goes on with the values captured at its start.
       Events raised during the reset are cleared, and no new command
       arrives.
     - CTRL, IRQ_STATUS, IRQ_ENABLE, DRAW_BASE, DRAW_COUNT and PROG_BASE
       return to their reset values, and STATUS and the performance counters
       show the core. The AXI4-Lite port accepts nothing and ``irq`` is low.
   * - Both
     - As ``rst_n`` alone.
     - As ``cfg_rst_n`` alone.

The port timing at each reset edge is given in Gerenuk-PPS interface, Clocks
and resets. In the first cycle after a reset ends, the readies of that
domain's ports are still low. A transfer offered then waits with its valid
held and is taken when ready rises, within 8 cycles of the domain's clock. A
write to CTRL in the first ``cfg_clk`` cycle after a core reset waits in the
same way until the core is out of reset, and is then taken. A credit on
``ren_done`` before the core is out of reset is ignored, which is harmless
because no draw can be outstanding after the renderer's reset.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Mode
     - Clocks
     - ``scan_en``
     - Clock gates
   * - ``func``
     - 850 MHz and 425 MHz
     - low (case analysis)
     - Open only for units with work
   * - ``shift``
     - both 100 MHz, in phase
     - high
     - All gates open

The design has full scan with 16 chains. Chain 0 holds the ``cfg_clk``
registers and chains 1 to 15 the ``clk`` registers. The chains do not mix
clock domains, so no lockup latch is needed. The flow replaces each flop by a
scan flop and stitches the chains by placement. The two flops of each reset
synchronizer are the only flops outside the chains.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Error
     - What the block does
     - Status
   * - AXI4 read response other than OKAY, on either ID
     - Issues no new reads and takes every beat still due. It drops the
       failed beat and every later draw-list beat. After an error on a
       program load, it drops every later program beat. After an error on a
       draw-list read, every program load that it issues completes, and its
       program becomes resident.
     - IRQ_STATUS.READ_ERROR, STATUS.STOPPED
   * - Credit beyond a slot's count, or for a slot at or beyond
       ``DIR_ENTRIES``
     - Drops the surplus credits.
     - IRQ_STATUS.CREDIT_ERROR
   * - AXI4-Lite access outside the register map
     - Answers SLVERR, reads 0 and writes nothing.
     - none

READ_ERROR and CREDIT_ERROR are sticky and raise ``irq`` when enabled. After a
read error, the frame never completes, and you recover with a core reset. A
fetch-port read of a slot that no held draw names returns undefined data but
completes in order, so it is not an error.

Clock gating and idle power
---------------------------

The clock enters on the west edge and is buffered to a root near the core
center. Each unit's registers sit behind one or a few clock gates placed near
the root. A gate's enable comes straight from a flop on the free-running
clock that knows a cycle ahead whether the unit may have work, ORed with the
unit's reset. An enable computed in the same cycle would lie on the directory
loop or on the port paths. The flops that watch a unit's inputs stay on the
free-running clock, and an enable may stay high a few cycles longer than
needed, but never drops while work remains.

The block is idle when no frame runs, no draws are held and no fetch-port
reads arrive, with both clocks running. Then all gates are closed, and only
the trunk of the tree, the gates and the watching flops are clocked. The
standard-cell power in that state must be at most 15% of the power at
sustained full load, because the GPU keeps the command processor clocked
between frames.

Timing budgets
--------------

Each input is registered next to its pin and each output comes from a
register, with no path from an input to an output. The port budgets count from
the mean clock arrival at the registers. What a budget leaves inside the block
is the period less the budget and the 35 ps uncertainty, and the port
register's setup or clock-to-output still comes off it.

.. list-table:: Port budgets in func mode
   :header-rows: 1
   :widths: 14 36 14 16 20

   * - Edge
     - Ports
     - Budget
     - Clock
     - Left inside
   * - North
     - ``m_axi_``
     - 600 ps
     - ``clk``
     - 541 ps
   * - South
     - ``fp0_`` to ``fp3_``
     - 470 ps
     - ``clk``
     - 671 ps
   * - East
     - ``ren_``
     - 530 ps
     - ``clk``
     - 611 ps
   * - West
     - ``s_axil_``, ``irq``
     - 1.2 ns
     - ``cfg_clk``
     - 1117 ps
   * - West
     - resets and scan
     - 1.2 ns
     - both
     - by mode, below

The 1.2 ns west budget is longer than the ``clk`` period, so the reset and
scan ports are constrained by mode. In ``func``, ``scan_in`` is cut by the case
analysis on ``scan_en``, and ``scan_out`` has a false path from the last chain
flop because nothing samples it in that mode. The two resets are asynchronous
at their pins and are bounded by a maximum delay to the first synchronizer
flop, without a hold check. In ``shift``, the 10 ns period leaves at least
8765 ps inside at each edge.

.. list-table:: Register-to-register budget at SS
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1176
   * - Setup uncertainty
     - 35
   * - Flop clock-to-output and setup (estimate)
     - about 80
   * - 5% OCV on the path (estimate)
     - about 55
   * - Logic left
     - about 1000

About 1000 ps is roughly 20 to 25 levels of simple gates. A 64-entry 24-bit
compare with a 64-way reduction already takes most of it, which is why the
directory loop keeps only the match, merge, pick and bypass.

Floorplan
---------

Utilization is the standard-cell area, with taps, ties and buffers and
without fill and decap, over the core area less the macro footprints. The
outline is a rectangle of about 2:1 with the long edges north and south. The
drawing shows the floorplan as built, with 48 entries and six store banks.

.. code-block:: text

                      north: m_axi_ (AR, R) on M5, above the store row
    +----------------------------------------------------------------+
    |   | scanner, fetch sequencer, fill bus            | LA0 ch LA1 |
    |   |                                               | MY     R0  |
    |   +-------------------------------------+         +------------|
    |cfg| B0 |ch| B1 B2 |ch| B3 B4 |ch| B5    |                      |
    |   | MY      R0 MY      R0 MY      R0    | directory, victim    |
    |   |                                     | select, release      |  east: ren_ on M4
    |   +-------------------------------------+                      |
    |    crossbar tail, port registers                               |
    +----------------------------------------------------------------+
           fp0_     fp1_      fp2_     fp3_
         south: on M5, in four equal segments under the store row
    west: s_axil_, irq, clocks, resets and scan on M4

The six store banks stand in one row on top of the south band, in three
mirrored pairs. The first bank of each pair is placed MY and the second R0,
so their pin edges face a shared channel, and the back of each pair abuts the
back of the next. Each channel holds its pair's address and data registers,
the first crossbar stage and room for the hold buffers that the SRAM pins
need. The crossbar tail and the 512 output registers sit in the south band.
There are three bank pairs for four fetch ports, so the south pins are spread
in four equal segments under the row rather than one under each pair. Wide
buses cross the banks on M5 to M7, above the macros' M1 to M4 obstructions.

The two lookahead register files stand in the north-east corner, with their
pins facing each other across a channel. The scanner and fetch sequencer sit
in the north band under the AXI4 pins, and the fill bus runs along it with a
drop into each channel. The directory, victim select and release unit fill
the east region between the store row and the renderer pins. The
configuration registers sit in the west strip by their pins.

.. list-table:: Floorplan as built
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Core
     - 237.6 x 118.8 um (28,227 um2), 2.16 um inside the die
   * - Die
     - 241.92 x 123.12 um
   * - South band, under the store row
     - 8.64 um high
   * - West strip
     - 10.8 um wide
   * - Store row
     - 124.4 x 84.0 um, from 10.8 um east of the core's west edge
   * - Channel in each bank pair
     - 8.032 um (8.036 um in the first pair, whose second bank snaps to the
       tracks)
   * - North band, over the store row
     - 26.16 um high
   * - Lookahead register files
     - In the top corner, 6.024 um apart, the east one 0.048 um from the
       core's east edge
   * - East region, from the store row to the east edge
     - 102.4 um wide

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 40 10 26 12

   * - Edge
     - Ports
     - Layer
     - Place
     - Pins
   * - North
     - ``m_axi_`` AR and R channels
     - M5
     - Over the store row
     - 185
   * - South
     - ``fp0_`` to ``fp3_``
     - M5
     - Under the store row, one quarter of its width for each port, ``fp0_``
       at the west end
     - 572
   * - East
     - ``ren_``
     - M4
     - From the south edge up to the lookahead register files
     - 93
   * - West
     - ``s_axil_``, ``irq``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,
       ``scan_en``, ``scan_in[0]``, ``scan_out[0]``
     - M4
     - Between 15% and 85% of the core height
     - 114
   * - West
     - ``scan_in[15:1]``, ``scan_out[15:1]``
     - M4
     - Each chain's pair of pins at the height of the chain's band
     - 30

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps that also feed the SRAM supply pins on M4, and M7 to M9 straps with
the block's supply pins on the top straps. The static IR drop limit is 3% per
rail, with 4 mW for each store bank and 2 mW for each lookahead bank
(estimates, because the SRAM macros have estimated power only).

The outline was derived in two steps. Before synthesis, the plan's 64 entries
gave eight banks, and the estimate was 50,000 cells of about 0.14 um2 each,
so about 7,000 um2 of standard cells and 11,798 um2 of macros. At 51% this
asked for a core of about 25,500 um2, or 226 x 113 um at 2:1, with a bank row
of about 166 um at 8 um channels. With 12 banks it would have been about
30,000 um2, or 245 x 123 um. Trial synthesis then chose 48 entries (see
Sizing), and the outline was fixed from the base netlist (run r03). Its cells
after the scan swap, taps and ties included, cover 9,769 um2, and the six
banks and two register files 8,989 um2. At 51% this asks for 28,144 um2, or
237.2 x 118.6 um at 2:1, which the floorplan rounds up to the site, track and
row pitches. The numbers are frozen in the floorplan script, which builds
both revisions.

.. list-table:: Base revision after placement
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Utilization after placement (run r05)
     - 51.8%
   * - East region after placement (run r05)
     - 56.1%

With 10 or 12 banks the row would take nearly the whole width, so the
channels would narrow to about 5 um and keep only the pin escape and hold
buffers, and the directory would move to the east end of the north band next
to the lookahead register files. The macros would stay in one row, placed R0
or MY only, so that the south band and the pin plan do not change.

Revisions
---------

The two revisions differ only in the victim select, as described in Victim
select. The base revision ranks candidates by the age of their allocation in
``pps_victim``, and the final revision ranks them by their last use in
``pps_victim_lru``. The define ``PPS_FINAL`` selects the final revision: with
it, ``pps_directory`` instantiates ``pps_victim_lru`` in place of
``pps_victim``, and without it you get the base revision. The choice is made
by a define rather than a parameter, because the scope of a generate block
would rename the base revision's registers and so change its frozen netlist.
Release 1.2 replaces the base by the base after its ECO, which adds the hit
mask and the free-slot flag of Victim select to the base's routed database
and changes nothing else (see RTL freeze).

The statement of work describes the final revision's order as an age per
slot that every hit updates. The final keeps the order of last use as one
bit for each pair of slots instead, because an age of a few bits that clears
on use and rises with every use saturates: at two draws a cycle nearly every
cycle has a use, so an 8-bit age ties every slot unused for 255 cycles, and
the choice among them would not be the least recently used.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Item
     - Base revision
     - Base revision after its ECO
     - Final revision
   * - Victim select
     - ``pps_victim``, oldest allocation
     - ``pps_victim`` with the hit mask and the free-slot flag of
       ``eco/pps_victim.patch``
     - ``pps_victim_lru``, least recently used
   * - Define, for the RTL and the testbench
     - none
     - none
     - ``PPS_FINAL``
   * - Design description
     - ``design.json``
     - ``design-base_eco.json``, with the patched copy that make writes to
       ``build/eco/rtl/pps_victim.sv``
     - ``design-final.json``, with the base's files and
       ``pps_victim_lru.sv``
   * - Build
     - ``make`` (``VARIANT=base``)
     - ``make VARIANT=base_eco final``, a functional ECO of the base's
       routed database
     - ``make VARIANT=final``
   * - Sign-off
     - ``signoff run signoff/gerenuk_pps.toml -D variant=base``
     - ``signoff run signoff/gerenuk_pps.toml -D variant=base_eco``
     - ``signoff run signoff/gerenuk_pps.toml -D variant=final``
   * - Delivered
     - release 1.1 only, as the ECO's start since
     - from release 1.2
     - every release

Both revisions share everything else: the other units, the ports and
registers, the constraints, the testbench and its model, and the flow. The
final revision is built with the same floorplan script, whose numbers are
frozen, so it has the base revision's outline, pin placement, macro placement
and power grid. This is required because the SoC floorplan and the
neighbours' pin orders are frozen on the base. The final revision's sign-off
compares its outline, pins, pin order, macros and taps with those of the base
revision's routed database. Both revisions are delivered, and each must pass
sign-off at the same targets.

Release 1.0's final select added one pick a cycle to a list of registered
entries, so slots that became eligible together reached the list one a cycle
(design review, R-1). Two designs meet the one-cycle lag. A list rebuilt in
every cycle ranks every eligible slot by the eligible slots used before it,
which is a count up to four over 47 order bits for each of the 48 slots,
about 14 levels of logic from registers to registers, off the directory's
loop. A list kept in registers that compares up to four newly eligible slots
with its entries in one cycle needs each new slot's order against every
entry and against the other new slots (muxes of 48 bits and of the 1,128
order bits for each pair), a sort of up to five entrants into four places,
and still refills one slot a cycle after a pair takes entries, so it would
leave the list short for three cycles after a pair takes all four. A count
of gates puts both at several thousand gates. The rebuilt list was chosen,
because it is exact in every cycle, needs no insertion rules and has a fixed
depth.

The final revision's victim select holds 1,128 order flops, 192 flops of
listed slots in one-hot form, 24 of slot numbers, 4 valid flops and 48 flops
of registered exclusions, where the base holds 384 age flops and its tree
registers. Synthesis of the final in run r15 gave 85,127 cells
and 10,048 um2 of standard cells, against 74,832 cells and 8,997 um2 for the
base (run r12): 10,295 cells (13.8%) and 1,051 um2 (11.7%) more, all of it in
the directory. That is more than the 8% that the statement of work
estimates, because of the 48 rank counts. In the base outline it placed at
57.4% utilization with an east region of 60.5% (run r15). The select runs
from registers to the list within one cycle, and the directory's one-cycle
loop sees the list through the same ports as in the base revision.

950 MHz grade
-------------

Release 1.3 adds a speed grade of the final revision for the SoC's faster bin:
variant ``final_950``, signed off as ``gerenuk_pps-final_950``. It is the
final's RTL as released (``PPS_FINAL``), built from synthesis at a shorter
core clock in the floorplan that is frozen on the base. The function, the
testbench and its model are those of release 1.2, unchanged; the bench runs at
the grade's clock with ``+period_ns=1.052``.

.. list-table:: Targets of the grade
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - ``clk``
     - 1.052 ns (950.6 MHz) at SS, 0.63 V, 100 C, in ``func``; the goal
       ``period_ns`` at most 1.052 in ``signoff/gerenuk_pps.final_950.toml``
   * - ``cfg_clk``
     - 2.104 ns, divided by two from ``clk``, synchronous
   * - Scan shift
     - 10 ns, as for the other revisions
   * - Port budgets, uncertainty, derates
     - unchanged in ns: north 600 ps, south 470 ps, east 530 ps, west
       1.2 ns; 35 ps setup and 8 ps hold; 5%
   * - Floorplan
     - the base's outline, pins, pin order, ports, macros and taps, held by
       the sign-off's frozen check against the base's routed database, as
       for the final
   * - Bounds
     - SLVT at most 35% of cells; idle power at most 15% of full load at
       950 MHz; static drop within 3% per rail; signal layers M1 to M7

The period comes from one place a variant. ``design-final_950.json`` gives
``clk`` 1.052 ns; the flow takes ``PPS_CLK_PERIOD_NS`` from the variant's
design description (``flow/gerenuk_pps/config.mk``), which also sets
synthesis's clock, and the sign-off takes it from the variant's configuration
(``[vars] clk_period_ns``). ``constraints/gerenuk_pps.period.sdc`` reads it
for both modes, and stops without it. Every bound that is written in periods
follows it: ``cfg_clk`` is twice the period, and the reset bound is 1200 ps
outside plus one period inside (2252 ps at 1.052 ns). No constraint file is
copied for the grade.

.. list-table:: Budgets at SS in func
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Budget
     - Left at 1.176 ns
     - Left at 1.052 ns
   * - North, ``m_axi_``
     - 600 ps
     - 541 ps
     - 417 ps
   * - South, ``fp0_`` to ``fp3_``
     - 470 ps
     - 671 ps
     - 547 ps
   * - East, ``ren_``
     - 530 ps
     - 611 ps
     - 487 ps
   * - West, ``s_axil_`` and ``irq`` on ``cfg_clk``
     - 1.2 ns
     - 1117 ps
     - 869 ps
   * - Register to register, logic left (estimate, as in Timing budgets)
     - period
     - about 1000 ps
     - about 880 ps

Timed under these constraints, the final's routed database of release 1.2
(run r22) misses setup at 455 endpoints, by 104.0 ps at worst, in seven
classes:

.. list-table:: Path classes at 1.052 ns on the final's routed database (run r22)
   :header-rows: 1
   :widths: 22 48 12 18

   * - Class
     - Launch to endpoint
     - Endpoints
     - Worst (ps)
   * - Fetch-port inputs
     - ``fpN_req_slot`` and ``fpN_req_valid`` to the port queue's
       ``head_bank``, ``bank_q``, ``slot_q`` and ``line_q``
     - 53
     - -104.0
   * - Renderer inputs
     - ``ren_ready`` to the release unit's ``skid_draw_q``, ``ren_draw``,
       ``ren_vslot`` and ``ren_fslot``
     - 95
     - -98.8
   * - Directory loop
     - ``alloc_slot`` to ``handle``, ``miss_count``, ``stage_entry_q`` and
       the other loop registers; ``handle`` to ``rel_draw``; ``rel_valid`` to
       ``unreferenced_q``
     - 188
     - -92.1
   * - Rank select
     - ``valid_q`` to ``u_victim.cand_slot`` and ``list_valid_q``
     - 22
     - -89.6
   * - LRU order
     - ``alloc_slot`` to ``u_victim.prior_q``
     - 48
     - -88.7
   * - Bank address
     - the port queue's ``slot_q`` to the bank's ``addr_q``
     - 23
     - -62.7
   * - Fetch
     - ``fetch.head_row_q`` to ``ar_block_q``; ``alloc_valid_q`` to
       ``queue_word_q``
     - 26
     - -18.8

None of them can take a register stage:

* The directory loop must close in one cycle, because the next pair must see
  this cycle's allocations (Residency directory).
* The rank select already uses the final's one cycle of lag: the list of
  cycle ``c`` holds the slots that were eligible in cycle ``c-1`` (Final
  revision), and the bench's victim check holds every miss to those rules, so
  a second stage would change which slot a miss takes. The LRU order's
  ``prior_q`` records a pair's uses at the end of the cycle after its lookup,
  from the registered hit and allocation vectors, and a stage there would
  make the list rank by an order one cycle old.
* A fetch-port read takes exactly 5 cycles at the interface, and the bench
  checks that count in its workload and fetch runs, so the bank map cannot
  take a register behind the pins.
* A draw is taken in the cycle in which ``ren_ready`` is high, and the
  output holds until then (Gerenuk-PPS interface, Renderer), so ``ren_ready``
  selects hold or load at the output and skid registers in its own cycle; a
  register on it would take every draw a cycle late.
* The bank address and fetch classes start at registers that already follow
  the port queues and the fetch sequencer's cycle counts.

So the grade closes physically: placement, Vt assignment of the failing
classes first (an SLVT swap cuts a cell's delay by about 18 to 20% at SS,
within the 35% share), sizing and buffering, and the clock arrival at the
port registers. The port budgets count from the mean clock arrival over all
registers, while each register on a port path may lie within 5% of the period
(52.6 ps) of the mean of those registers; in run r22 the fetch ports' queue
registers were clocked 65 ps before the budget's reference register and 40 ps
before the port registers' mean, so a later clock there is worth most of that
class's miss.

Two attempts have run. With the final's flow unchanged (run r23), the
repairs at the clock trees closed every class but port 3's fetch-port
inputs, whose request cone the placer spread up to 180 um from its pins. The
second attempt (run r24) fences each port's request cone at its request pins
(``PPS_PORT_REGIONS``, ``flow/lib/regions.tcl``) and clocks the registers
that late inputs reach up to 52.6 ps less 15 ps after the port registers'
mean (``PPS_PORT_SKEW_PS``, ``clock_port_inputs_delay``). It closed the
fetch-port inputs at placement, reached -3.8 ps after the clock trees' repair
and, after detailed routing and the ECO's SLVT swaps, +2.4 ps in sign-off
with every class closed. Its sign-off failed on one hold endpoint at FF
(0.09 ps), one slew pin (3.9 ps over), the port-register skew of the routed
tree (64.5 ps on 8 of 991 registers) and the clock-pin slew at TT (60.7 ps on
4 pins), and its ECO's patch route left 246 router violations, so the grade
is not signed off (README, Open).

RTL freeze
----------

The RTL of the base revision is frozen at commit ``12fd5aa``, the RTL that
the first full pass (run r11) takes from synthesis to GDS and sign-off. A
later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit and in the run record that rebuilds it.
The final revision adds ``pps_victim_lru.sv`` and, in ``pps_directory.sv``,
the branch under ``PPS_FINAL`` that instantiates it, so without the define the
base revision's logic is unchanged. The bench, the model and the flow may
still change.

The base revision's ECO, the fix for review finding R-3 and the free-slot
flag, leaves ``rtl/`` as it is. It is a patch, ``eco/pps_victim.patch``, that make applies to a copy of
``pps_victim.sv``, and a scripted ECO on the base's signed-off routed
database (``flow/gerenuk_pps/base_eco.tcl``). ``make`` still rebuilds release
1.1's base from the frozen RTL, and that database is the ECO's start.

Sizing
------

``DIR_ENTRIES`` sets the size. The plan had 64, and 48, 64, 80 or 96 are
accepted, in steps of 16, so that the store's ``BANKS = DIR_ENTRIES / 8``
banks (6, 8, 10 or 12) always form mirrored pairs. Macro area and row width
follow from the macro sizes, with 8 um channels at 6 and 8 banks and 5 um
channels at 10 and 12. Trial synthesis (run r01) gave the counts below, so
the block is built with DIR_ENTRIES = 48 and 6 banks, the setting nearest the
planned 50,000 cells. The sizes 80 and 96 were not synthesized whole, since
the directory alone grows by about 7,500 cells for every 16 entries.

.. list-table:: Cells at each setting
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - DIR_ENTRIES
     - Banks
     - Macro area (um2)
     - Bank row (um)
     - Cells
   * - 48
     - 6
     - 8,989
     - 124
     - 74,746
   * - 64
     - 8
     - 11,798
     - 166
     - 87,991
   * - 80
     - 10
     - 14,607
     - 192
     - not synthesized
   * - 96
     - 12
     - 17,416
     - 231
     - not synthesized
