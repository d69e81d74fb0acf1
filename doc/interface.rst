Gerenuk-PPS interface
=====================

Gerenuk-PPS sits in the GPU command processor between the L2 cache, the
renderer and the four shader clusters. It reads the binned draw list of a
frame, loads every vertex and fragment program that the draws need into its
program store, and passes the draws to the renderer in order once their
programs are resident. The clusters read instructions out of the store through
four fetch ports. This page gives what you see at the ports and registers, and
it is the reference that the testbench checks against.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns); 950 MHz (1.052 ns) in the 950 MHz grade.
   * - ``cfg_clk``
     - in
     - Configuration clock, half the rate of ``clk``: 425 MHz (2.352 ns), or
       475 MHz (2.104 ns) in the 950 MHz grade. It must rise with every other
       rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low. Asynchronous to ``clk`` at the pin.
   * - ``cfg_rst_n``
     - in
     - Configuration reset, active low. Asynchronous to ``cfg_clk`` at the pin.

Both clocks come from one clock generator, and the paths between them are
timed as synchronous paths. The skew between the rising edges of ``clk`` and
``cfg_clk`` at the block's pins must stay within 20 ps. The block's timing
constraints add that 20 ps to the uncertainty of every path between the two
clocks.

Each reset is sampled by two flip-flops of its own clock, for assertion as
well as for release, so that no logic sees a reset edge that is not aligned to
its clock. Hold each reset low for at least 16 ``clk`` cycles (8 ``cfg_clk``
cycles), with both clocks running.

.. list-table::
   :header-rows: 1

   * - Event
     - What you see
   * - ``rst_n`` falls
     - Within 4 ``clk`` cycles, ``m_axi_arvalid``, ``m_axi_rready``,
       ``fpN_req_ready``, ``fpN_rsp_valid`` and ``ren_valid`` are low, and they
       stay low until the reset ends. A transfer accepted in those 4 cycles is
       lost. Every AXI4 read in flight is forgotten, so the L2 port, the
       renderer and the clusters must be reset together with the core.
   * - ``rst_n`` rises
     - Within 8 ``clk`` cycles, ``m_axi_rready`` and ``fpN_req_ready`` are
       high. The directory is empty, every counter and event bit is clear,
       and the core waits for a START command.
   * - ``cfg_rst_n`` falls
     - Within 4 ``cfg_clk`` cycles, the AXI4-Lite port accepts nothing and
       ``irq`` is low. A read that has not completed is lost. A write whose
       address and data have been taken may still take effect, and its
       response is lost.
   * - ``cfg_rst_n`` rises
     - Within 8 ``cfg_clk`` cycles, the AXI4-Lite port accepts transfers.
       CTRL, IRQ_STATUS, IRQ_ENABLE, DRAW_BASE, DRAW_COUNT and PROG_BASE are
       at their reset values. STATUS and the performance counters show the
       core. A frame that the core was running goes on with the addresses
       and count that it captured at its start.
   * - Core in reset, configuration out of reset
     - Reads are answered. Writes wait (``s_axil_awready`` and
       ``s_axil_wready`` stay low) until the core is out of reset, so that no
       command or event clear is lost. STATUS.CORE_RESET reads 1.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional operation. While it is
       high, every clock gate is open.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Chain outputs. Chain 0 holds the ``cfg_clk`` registers and chains 1 to
       15 the ``clk`` registers. The two reset synchronizers are in no chain.

In the RTL the chains are not stitched yet and ``scan_out`` is tied low. The
flow replaces every flip-flop by a scan flip-flop and stitches the chains by
placement.

L2 read master (``m_axi_``, north edge)
---------------------------------------

An AXI4 read master with a 128-bit data bus. ARSIZE is 16 bytes, ARBURST is
INCR, and ARCACHE and ARPROT are fixed; the SoC ties these, so they are not
ports. Addresses are 40 bits and wrap past the top of the space.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axi_arvalid``
     - out
     - Read address valid.
   * - ``m_axi_arready``
     - in
     - Read address ready.
   * - ``m_axi_araddr[39:0]``
     - out
     - Byte address of the first beat.
   * - ``m_axi_arlen[7:0]``
     - out
     - Beats less one: 31 for a program, 15 or fewer for the draw list.
   * - ``m_axi_arid``
     - out
     - 0 for a program load, 1 for a draw-list read.
   * - ``m_axi_rvalid``
     - in
     - Read data valid.
   * - ``m_axi_rready``
     - out
     - High in every cycle in which the core is out of reset.
   * - ``m_axi_rdata[127:0]``
     - in
     - Read data.
   * - ``m_axi_rid``
     - in
     - ID of the beat.
   * - ``m_axi_rresp[1:0]``
     - in
     - Response. Anything but OKAY (0) is an error.
   * - ``m_axi_rlast``
     - in
     - Last beat of a burst.

The block keeps the AXI4 rules: ``arvalid`` and the address stay stable until
``arready``, and beats of one ID return in the order of their requests. Beats
of the two IDs may be interleaved in any way. ``m_axi_rready`` never falls
outside reset, so the L2 side must not expect to be held off. This is what
keeps the block free of deadlock: a draw-list beat can never wait behind a
program beat that it depends on.

Program loads
   A program with handle ``h`` is read from ``PROG_BASE + h * 512`` as one
   burst of 32 beats (ARLEN 31, ID 0). At most 16 program loads are
   outstanding. Loads are issued in the order in which their handles are
   first used by the draw list.

Draw-list reads
   The draw list is read from DRAW_BASE in bursts of 16 beats (256 bytes,
   32 draws, ID 1), and the last burst is shorter when DRAW_COUNT calls for
   it. A burst is issued only when the lookahead buffer has room for all of
   its beats, so at most 128 draw-list beats are outstanding.

Throughput assumption
   The draw-list reads sustain one beat (two draws) a cycle as long as the L2
   round trip, from ``arvalid`` and ``arready`` to the last beat, stays within
   110 cycles: 129.4 ns at 850 MHz, and 115.7 ns in the 950 MHz grade. A
   longer round trip lowers the rate in proportion; an L2 with a fixed
   round trip of 120 ns, for example, gives 1.93 draws a cycle in the grade.
   The testbench's L2 model uses a round trip of 40 cycles.

Errors
   A beat with a response other than OKAY sets IRQ_STATUS.READ_ERROR. The
   block issues no read address later than 4 cycles after that beat. It
   takes every beat that is still due, and it drops the failed beat. After an
   error on a program load, every later program beat is dropped. After an
   error on a draw-list read, every program load that the block issues
   completes, and its program becomes resident. In both cases every later
   draw-list beat is dropped. The frame then never completes, and
   STATUS.STOPPED reads 1. Recover with a core reset.

Draw entries
------------

A draw entry is 64 bits, and a beat carries two of them, the lower address in
``rdata[63:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:40
     - Fragment program handle
   * - 39:16
     - Vertex program handle
   * - 15
     - Tile end
   * - 14:0
     - Draw index

Vertex and fragment handles share one directory. A draw whose two handles are
equal uses one slot for both.

Renderer (``ren_``, east edge)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ren_valid[1:0]``
     - out
     - Draws offered: ``01`` one draw (lane 0), ``11`` two. ``10`` never
       occurs.
   * - ``ren_ready``
     - in
     - The renderer takes the offered draws in this cycle.
   * - ``ren_draw[31:0]``
     - out
     - Lane ``i`` in bits ``16i+15:16i``: tile end in the top bit, draw
       index below it, as in the draw entry.
   * - ``ren_vslot[13:0]``
     - out
     - Lane ``i`` in bits ``7i+6:7i``: slot of the vertex program.
   * - ``ren_fslot[13:0]``
     - out
     - Lane ``i`` in bits ``7i+6:7i``: slot of the fragment program.
   * - ``ren_done[1:0]``
     - in
     - Completion credits in this cycle, one per lane.
   * - ``ren_done_vslot[13:0]``
     - in
     - Lane ``i``: vertex slot of the finished draw.
   * - ``ren_done_fslot[13:0]``
     - in
     - Lane ``i``: fragment slot of the finished draw.

Draws leave in draw-list order, lane 0 before lane 1. Once ``ren_valid`` is
non-zero, it and the draw fields hold until ``ren_ready`` is high. A draw is
offered only when both of its programs are resident, and its programs stay
resident, at the same slots, until its credit arrives.

A credit lane whose ``ren_done`` bit is low may carry any slot values. Send
exactly one credit for every draw taken, naming the two slots that the
draw carried, at any later time and in any order; up to two credits fit in one
cycle. A credit is accepted whenever the core is out of reset. The block stops
offering draws while 256 draws are taken and not yet credited.

A credit that names a slot at or beyond DIR_ENTRIES, or more references to a
slot than the slot holds, is an error. The surplus is dropped and
IRQ_STATUS.CREDIT_ERROR is set. In exact terms, for each slot in each cycle,
with ``c`` the references held at the start of the cycle, ``u`` the lookup
positions that resolve to the slot and ``d`` the credit positions (of the four
``ren_done_vslot`` and ``ren_done_fslot`` fields) that name it, the new count
is ``c - min(c, d) + u``, and ``d > c`` is the error. The lookups in a cycle
and the credits that arrive in it meet only in this sum, so their order
within the cycle does not matter.

Fetch ports (``fp0_`` to ``fp3_``, south edge)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fpN_req_valid``
     - in
     - Read request.
   * - ``fpN_req_ready``
     - out
     - The port accepts a request in this cycle. It is a register output.
   * - ``fpN_req_slot[6:0]``
     - in
     - Program slot.
   * - ``fpN_req_line[4:0]``
     - in
     - 16-byte line within the slot's 512 bytes.
   * - ``fpN_rsp_valid``
     - out
     - Read data valid, for one cycle. There is no ready: take it.
   * - ``fpN_rsp_data[127:0]``
     - out
     - The 16 bytes of the line, the lower address in bits 7:0.

A request is taken in a cycle in which ``req_valid`` and ``req_ready`` are both
high. Its data arrives with ``rsp_valid`` exactly 5 cycles later when it meets
no bank conflict, and each port returns its data in request order. Line ``L =
slot * 32 + line`` lives in bank ``L mod BANKS`` (8 banks at DIR_ENTRIES = 64),
so the 32 lines of a program spread evenly over the banks.

Two requests meet on a bank when they reach the head of their ports' queues in
the same cycle with the same bank. A request also meets a program beat that is
written into its bank. A program beat that arrives at the pins in cycle ``p``
takes its bank in the arbitration of the requests taken in cycle ``p + 2``.
The outcome is fixed:

- A program write always wins the bank.
- Among fetch ports, the bank goes round-robin. Each bank keeps its own
  order. Every grant makes its winner the lowest, and after a core reset
  port 0 ranks first, then 1, 2 and 3.
- The loser keeps its request and tries again in the next cycle. Nothing is
  dropped, and the port's later requests wait behind it.

The head of a queue therefore waits at most 5 cycles for its bank: 3 for
the other ports and 2 for program writes, which can meet one bank twice in a
short time where the end of one program and the start of the next fall
together (at 6, 10 or 12 banks; at 8 banks the bound is 4). Each port
holds two requests, and ``req_ready`` stays high while a port's requests move
on every cycle, so four ports reading different banks return four lines a
cycle. Read only slots of draws that you hold. The data of any other slot, or
of a slot that is being loaded, is undefined, but the request still completes
in order.

Configuration port (``s_axil_``, west edge)
-------------------------------------------

An AXI4-Lite slave on ``cfg_clk`` with a 12-bit address and 32-bit data:
``awvalid``, ``awready``, ``awaddr[11:0]``, ``wvalid``, ``wready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``,
``arvalid``, ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``,
``rdata[31:0]`` and ``rresp[1:0]``. It takes one write and one read at a
time: a second write address is not accepted before the first write's
response, and likewise for reads. Address bits 1:0 are ignored, and a byte lane with its strobe low is
not written. A read issued after a write's response sees that write. A write
and a read that are in flight together may be served in either order.

An address outside the map answers SLVERR (2), reads 0 and writes nothing.
A write to a read-only register is ignored and answered OKAY.

``irq`` is a register output on ``cfg_clk``, high while any bit of
IRQ_STATUS is set together with its IRQ_ENABLE bit.

A read shows every change in the core (an event, a command taken, the end of a
frame or an invalidation, a counter step) made 8 or more ``clk`` cycles before
its address is accepted, and ``irq`` follows IRQ_STATUS within 8 ``clk``
cycles. An idle core offers a START's first draw-list read within 16 ``clk``
cycles of the write's response, when no invalidation runs first.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] START, [1] INVALIDATE. Writing 1 posts the command; a read shows
       the commands that the core has not yet taken. Writing 0 does not
       withdraw a command.
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] BUSY: a command is pending, or a frame or invalidation is running.
       [1] STOPPED: a read error has stopped the core. [2] CORE_RESET: the
       core is in reset.
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0
     - [0] DONE: a frame has completed. [1] READ_ERROR. [2] CREDIT_ERROR.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0] enables for the IRQ_STATUS bits.
   * - 0x010
     - DRAW_BASE_LO
     - RW
     - 0
     - [31:8] draw-list address bits 31:8.
   * - 0x014
     - DRAW_BASE_HI
     - RW
     - 0
     - [7:0] draw-list address bits 39:32.
   * - 0x018
     - DRAW_COUNT
     - RW
     - 0
     - [19:0] draws in the frame.
   * - 0x020
     - PROG_BASE_LO
     - RW
     - 0
     - [31:9] program base bits 31:9.
   * - 0x024
     - PROG_BASE_HI
     - RW
     - 0
     - [7:0] program base bits 39:32.
   * - 0x030
     - PERF_DRAWS
     - RO
     - 0
     - Draws taken by the renderer in this frame.
   * - 0x034
     - PERF_HITS
     - RO
     - 0
     - Handle lookups that found their program in the directory.
   * - 0x038
     - PERF_MISSES
     - RO
     - 0
     - Handle lookups that allocated a slot.
   * - 0x03C
     - PERF_READS
     - RO
     - 0
     - Fetch-port reads completed.
   * - 0x040
     - CONFIG
     - RO
     - build
     - [7:0] DIR_ENTRIES, [15:8] store banks.

Bits that the table does not list read 0, and writes to them are ignored.

The performance counters are 32 bits wide and wrap. They count in the
``clk`` domain and clear when a frame starts and at a core reset. Between
frames they hold, except PERF_READS, which goes on counting the fetch-port
reads that complete after the frame ends. A lookup is a handle position of a draw. When
one handle appears twice in a pair of draws, the first position counts as a
miss or a hit as found, and the later positions count as hits.

Frames
------

To run a frame, write DRAW_BASE, DRAW_COUNT and PROG_BASE, then write START.
The write of START copies the three values as they stand, and the core runs
the frame with that copy when it takes the command, which it does when it is
idle. It clears the performance counters at that point. The registers may be
written again for the next frame at once. A second START written before the
core has taken the first merges with it, and the later values count. The frame completes when the renderer has taken DRAW_COUNT
draws, which sets IRQ_STATUS.DONE. A frame with DRAW_COUNT = 0 completes at
once. With an odd count, the last beat's upper entry is ignored. A START
written while a frame runs waits until the frame completes.

The directory keeps programs from one frame to the next, and a handle that
hits is never read again. Before any program at the current PROG_BASE is
changed in memory, write INVALIDATE. When START is taken with a PROG_BASE that
differs from the one that the previous frame captured, the core invalidates
on its own. An invalidation waits until every slot's reference count is zero
and no program load is in flight, then empties the directory. A START that is
pending when the core takes INVALIDATE, whether written with it or before it,
starts after the invalidation. An invalidation alone does not set DONE;
watch STATUS.BUSY.

Commands are levels. The register side holds a command until the core takes
it, and the core holds each event until the register side clears it, so no
command or event is lost or doubled by the 2:1 clock ratio. A core reset
does not clear a posted command: the core takes it once the reset ends. A
START that the core took in the last few cycles before a core reset can
therefore run again after it. A configuration reset clears posted commands
and the event bits, and an event that arrives while the configuration side
is in reset is lost.

Program slots
-------------

Each program that the draws name is held in one slot of the program store,
and the renderer and the fetch ports see that slot number. A slot is free from
a reset or an invalidation until a program is first loaded into it. A loaded
program stays in its slot, and later draws that name it hit there, until a new
program takes the slot.

A program holds one reference for each draw position that names it, from the
time the block looks the draw up until the draw's credit arrives. Draws are
looked up before they are offered on ``ren_valid``, so a draw that has not yet
been offered may already hold references. A slot whose program holds a
reference is never given to another program. The slots that a new program can
take are the candidates: the free slots, and the slots whose programs hold no
references.

The block looks the draws up in pairs, in draw-list order. A pair is the two
draws of one beat of the draw list (entries ``2k`` and ``2k+1`` counted from
DRAW_BASE), and with an odd DRAW_COUNT the last draw forms a pair alone. A
pair uses every program that its draws name, whether the program hits or is
new. Programs used by the same pair count as used together, and of these the
one in the lower slot counts as used first. A pair with at least one new
program is an allocating pair.

.. list-table:: Slot of a new program
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Base revision
     - Final revision
   * - First four new programs after a reset or an invalidation
     - Slots 0 to 3, in order.
     - Slots 0 to 3, in order.
   * - While free slots remain
     - The lowest free slot, or a higher free slot with at most three lower
       free slots passed over. No loaded program is evicted.
     - Exactly the lowest free slot. No loaded program is evicted.
   * - Order of the candidates
     - Oldest allocation first. A free slot is older than any loaded program.
       A program's age is the number of allocating pairs after the pair that
       brought it in, counted up to 255, and hits do not change it. Of two
       equal ages, the lower slot is older.
     - Least recently used first, in the order of use above. A free slot is
       older than any loaded program, and of two free slots the lower one is
       older.

The block takes its candidates from a ready list of four, which it refills one
slot a cycle, so the choice lags the ports. A program whose last credit
reaches the pins in cycle ``p`` is a candidate for every new program whose
draw-list beat arrives in cycle ``p + 16`` or later, until a draw names it
again. For a new program whose
beat arrives earlier, it is free whether that program is among the
candidates.

A pair can wait while its new programs outnumber the candidates that its
draws do not name. Once it is the next pair to be looked up and they do not,
counting as candidates only the programs whose last credit reached the pins
at least 16 cycles before, the pair is looked up within 16 cycles, in both
revisions. At the ports, a pair is looked up 6 or more cycles after its beat
arrives, and the load of its first new program is offered 5 or 6 cycles after
the lookup when fewer than 16 loads are outstanding and no other read address
waits ahead of it. The testbench checks the 16-cycle bound in every run.
Release 1.1's base revision has no such bound: a pair that names two
candidates and one new program can wait while a third candidate stands, and
later credits need not end the wait (Gerenuk-PPS specification, Victim
select, Waiting pair, release 1.1).

When every draw of the frames started so far has been offered, and no credit
has reached the pins in the last 16 cycles, the ready list holds the four
oldest candidates of the revision's order. The next four new programs then
take these four, oldest first, except a candidate that a pair hits before it
is taken.

In the final revision the choice is exact beyond these four. Every new
program takes the least recently used candidate, except that a program freed
less than 16 cycles before the new program's beat arrives may be taken first
if it was used earlier. In particular, of two programs that are both
candidates, the one whose last use lies further back in the draw list is
taken first, however long ago either was used.

In the base revision, a new program after those four may take a younger
candidate while an older one is still held in the victim tree (see
Gerenuk-PPS specification, Victim select), so beyond the four the order
among candidates is free, and only the free-slot rule above holds. The three
lower free slots are reached in this sequence: after a reset, a pair with four
new programs takes slots 0 to 3, and the frame goes on with hits while the
block refills the list with slots 4 to 7. A pair with four new programs then
takes 4 to 7, and the next new program can take slot 11 while slots 8, 9 and
10 are still free.
