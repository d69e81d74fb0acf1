Run r07: mutants on the bench
=============================

``signoff run signoff/gerenuk_pps.toml --only mutants`` ran the twelve bench
runs against 50 drawn mutants of the RTL at DIR_ENTRIES = 48 in 279 s, and
passed both bars (all modules and control logic). CI runs it from here on.

Five mutants survived. Each still needs a better test, and none has one yet:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 7
     - ``pps_port_queue.sv`` line 80
     - ``line_q[5]`` bit 0 of port 0 stuck at 1
   * - 23
     - ``pps_release.sv`` line 259
     - the underflow guard of ``remaining_q`` stuck true
   * - 91
     - ``pps_scanner.sv`` line 100
     - the scanner's gate enable ``active_q`` stuck at 1
   * - 102
     - ``pps_scanner.sv`` line 107
     - ``~stop`` inverted in the scanner's gate enable
   * - 110
     - ``pps_store_bank.sv`` line 57
     - the reset value of a bank's ``ce_q`` inverted

Mutant 91 keeps the scanner's clock gate open in every cycle, which changes
no output, so only a check of idle activity can catch it. Mutant 102 changes
the same gate enable. The causes of the other three survivors were not
analysed in this run.
