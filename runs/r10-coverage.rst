Run r10: coverage and the mutant survivors
==========================================

``signoff run signoff/gerenuk_pps.toml --only coverage`` ran the twelve
bench runs with line coverage on the RTL at DIR_ENTRIES = 48. Every line and
every branch of the RTL was reached, so no exclusion was written. The check
fails on an exclusion that matches nothing, so none can stand while nothing is
left uncovered::

    PASS  coverage     3 of 3 items passed, 101 s
    lines      100 % (at least 90), 1060 of 1060 covered
    branches   100 % (at least 90), 385 of 385 covered

Line and branch coverage do not show which data bits the runs exercise, so the
same runs were also built with Verilator's toggle coverage, outside sign-off.
Of the 14,671 signal bits of the RTL, 89.6% rose and fell. Most of the rest
are the upper bits of the performance counters, DRAW_COUNT bits 13 to 19 and
the top bit of slot numbers, which stays 0 at 48 entries. Four gaps had an
effect that the ports show:

- Only 6 of the 31 PROG_BASE bits toggled, because both program bases of the
  bench leave most bits low. A program address bit stuck at 0 went unseen.
- Only 17 of the 32 DRAW_BASE bits toggled, for the same reason.
- ``m_axi_rresp`` bit 0 never rose. Every injected error was SLVERR, while
  the interface treats any response but OKAY as an error.
- Draw index bit 14 never rose, and bit 13 never fell.

The register run now runs a frame at DRAW_BASE ``0x3C_789A_BC00`` and
PROG_BASE ``0xA5_BFFF_FC00``, which invert every base bit of its neighbour
frame, with handles near the top of their 24 bits. It then changes the
programs at the old base before the next frame returns to it, so that frame
must load them again. The error run answers its three errors DECERR, EXOKAY
and SLVERR. The workload run starts its draw indices 600 below the wrap. Each
case was checked against a fault in a scratch copy of the RTL. The earlier
bench could not see these faults, because none of its runs set the bit. With them every
PROG_BASE and DRAW_BASE bit, both ``m_axi_rresp`` bits and every draw index
bit rise and fall:

.. list-table::
   :header-rows: 1

   * - Fault in a scratch copy
     - Run
     - Earlier bench
     - This bench
   * - read error decoded from ``rresp`` bit 1 alone
     - errors
     - not seen
     - fails: ``irq is 0, expected 1`` after the EXOKAY beat
   * - PROG_BASE bit 21 stuck at 0
     - regs
     - not seen
     - fails: ``program load at a7bfdfec00, first use order wants a7bfffec00``
   * - ``ren_draw`` index bit 14 stuck at 0
     - workload
     - not seen
     - fails: ``lane 0 carries 3da8, list has 7da8``

Mutant survivors
----------------

``signoff run signoff/gerenuk_pps.toml --only mutants`` gave the same figures
and the same five survivors as run r07, both before and after the cases above.
None of the five changes what the ports show under any stimulus that the
interface allows, so no test was added for them. The readings are these.

Mutant 7 (``pps_port_queue.sv`` line 80, bit 0 of a queued line stuck at 1)
is equivalent, and this was proved. The queued line feeds only the row lookup
of the head entry, because the bank is mapped from the pins when the request is
taken. The row is ``(32 * slot) div BANKS`` plus ``(first bank + line) div
BANKS``, and the first bank ``(32 * slot) mod BANKS`` is even for every even
bank count, so setting bit 0 of an even line never carries into the row. A
Yosys ``sat -prove`` on two ``pps_line_map`` instances, one with line bit 0
forced to 1, found no slot and line with different rows at 6, 8, 10 and 12
banks. The same miter with line bit 1 inverted finds a counterexample (line
14), so the proof is not empty. The register bit is therefore redundant at
every accepted size.

Correction, added when the proofs were committed under ``tests/proofs/``:
inverting line bit 1 changes the row at 6 and 10 banks only. At 8 and 12
banks, line bits 1 and 2 never change it either, so the committed control
inverts line bit 3, which is refuted at every bank count. The miter script of
this run was not committed; ``tests/proofs/run`` repeats the proof.

Mutant 23 (``pps_release.sv`` line 259, the guard of the remaining draw count
stuck true) changes the count only when the renderer takes more draws in one
cycle than remain in the frame. The release unit offers only draws of the
running frame, which are exactly DRAW_COUNT because the upper entry of an odd
count's last beat is masked before lookup, and the next frame starts only
after the renderer has taken all of them. No port sequence reaches the
guarded case. This is not proved, because a proof needs invariants across the
scanner, directory and release unit.

Mutants 91 and 102 (``pps_scanner.sv`` lines 100 and 107) act on the enable of
the scanner's clock gate. Mutant 91 keeps the gate open. Mutant 102 can hold it
open a cycle longer at a stop, and closes it for one cycle after the first
draw-list burst of a frame is raised. A lost cycle there would matter only if the AXI4 arbiter
accepted the burst in that cycle, and the arbiter's own gate is still closed
then, because a frame starts only after every program load and draw-list beat
of the previous frame has arrived. Both therefore change idle power and
nothing at the ports. The specification requires the gates to be closed when
the block is idle, but the bench may not look inside the design (the bench
check fails on any reference into ``dut``), and the mutants and gate-level
runs simulate a flattened netlist in which the gate has no such name. The
idle power script is the check that sees them.

Mutant 110 (``pps_store_bank.sv`` line 57, ``ce_q`` reset to 1) makes each
bank read its macro during reset and at the first edge after it, and keeps
the store's gate open for one more cycle. Nothing uses the read data, because
the bank's port register and the crossbar's stage registers reset to zero and
mask it, so the ports see no difference. The interface does not specify the
macro pins after reset. Sign-off sets such a read aside when its analysis
finishes, and on this design it does not.

A draw with ``--seed 4`` also passed both bars, with four survivors, all on
clock-gate enables: mutant 5 keeps the store's gate open, mutant 13 holds the
AXI4 arbiter's gate test pin high, mutant 93 inverts the request term of the
scanner's enable (the same single cycle as mutant 102, and an open gate
otherwise) and mutant 105 keeps the register block's gate open. As for 91 and
102, only the idle power script can see them.

.. list-table::
   :header-rows: 1

   * - Check
     - Earlier bench
     - This bench
   * - RTL lines
     - 100% (1060 of 1060)
     - 100% (1060 of 1060)
   * - RTL branches
     - 100% (385 of 385)
     - 100% (385 of 385)
   * - RTL bits toggled, outside sign-off
     - 89.6% (13,139 of 14,671)
     - 92.5% (13,566 of 14,671)
   * - mutants, all modules (default draw)
     - 28 of 30
     - 28 of 30, the same survivors
   * - mutants, control logic (default draw)
     - 17 of 20
     - 17 of 20, the same survivors
   * - mutants with ``--seed 4``, all modules and control
     - 28 of 30, 18 of 20
     - not repeated
   * - twelve bench runs, simulation wall time
     - 11.4 s
     - 13.2 s

Not checked
-----------

The idle power script has not run on a routed database, so nothing has yet
seen mutants 5, 13, 91, 93, 102 and 105. Mutants 23 and 110 are not proved
equivalent and stay listed as survivors. DRAW_COUNT bits 13 to 19 are set by no
run, because a frame that long takes more than the bench's time allows. Such a
bit stuck at 0 shortens a frame by at least 8192 draws, which only a frame that
long can show.
