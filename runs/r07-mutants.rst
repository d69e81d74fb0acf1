Run r07: mutants on the bench
=============================

``signoff run signoff/gerenuk_pps.toml --only mutants`` ran the twelve bench
runs against 50 drawn mutants of the RTL at DIR_ENTRIES = 48 in 279 s, and
passed both bars (all modules and control logic). CI runs it from here on.

A later bench (commit after this record) added tests for evictions looked up
in the next cycle in each lookup position, ages past the 8-bit limit, every
tag bit, back-to-back AXI4-Lite accesses, merged STARTs and each credit
position beyond DIR_ENTRIES. With it the default draw caught 28 of 30 mutants
over all modules and 17 of 20 in control logic (333 s), and draws with
``--seed 2`` and ``--seed 3`` passed too. The survivors of the default draw
were read against the specification:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reading
   * - 7
     - ``pps_port_queue.sv`` line 80, ``line_q[5]`` bit 0 of port 0 stuck at 1
     - no effect at 6 banks: an even line and the next share a row, and the
       bank comes from the pins
   * - 23
     - ``pps_release.sv`` line 259, the underflow guard stuck true
     - the release unit never offers more draws than remain
   * - 91, 102
     - ``pps_scanner.sv`` lines 100 and 107, the scanner's gate enable
     - keep the gate open longer, which changes power and no output
   * - 110
     - ``pps_store_bank.sv`` line 57, a bank's ``ce_q`` reset value
     - a read during reset whose data nothing uses

These are not proved equivalent, so they stay listed as survivors. The idle
power check is the test that can see 91 and 102, and it has not run yet.
