Run r01: trial synthesis and the choice of DIR_ENTRIES
======================================================

The RTL of every unit was synthesized flat with the project flow's synthesis
settings (slang front end, ABC area script at 1176 ps, LVT only, DFFHQx4 and
RVT on the don't-use list) at two sizes, before scan insertion. The counts
come from the mapped netlists, ``1_2_yosys.v``, with a script that sorts the
cells by kind.

.. list-table::
   :header-rows: 1

   * - DIR_ENTRIES
     - Store banks
     - Cells
     - Buffers
     - Flops
     - Cells without buffers and ties
   * - 48
     - 6
     - 74,746
     - 5,608
     - 9,367
     - 69,136
   * - 64
     - 8
     - 87,991
     - 7,073
     - 11,111
     - 80,916

The specification plans about 50,000 cells and accepts 48 to 96 entries. The
smallest setting, 48, comes nearest, so DIR_ENTRIES is 48 and the store has
6 banks. The sizes 80 and 96 were not synthesized whole, because the unit
counts below already put them further away.

Unit syntheses (yosys ``synth -flatten`` and ABC to the LVT library, macros
and clock gates as black boxes) gave these counts at 64 entries. They show
where the cells are.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 64 entries
     - Flops
   * - Directory and victim select
     - about 4,760 um2 of cells, the largest unit
     - 3,697
   * - Fetch sequencer
     - 9,147
     - 2,305
   * - Program store and crossbar
     - 7,311
     - 2,546
   * - Scanner and lookahead
     - 2,279
     - 504
   * - AXI4 arbiter
     - 527
     - 325

The fetch sequencer's allocation queue keeps the 24-bit handle of each of its
DIR_ENTRIES entries, about 2,000 flops at 64 entries. Reading the handle from
the directory's tags at issue would save an estimated 4,000 cells. This was
not done, because it changes the contract between directory and fetch
sequencer, and the size is decided by DIR_ENTRIES either way.

The size bar of the sign-off limits is 1.5 times the planned 50,000 cells,
buffers and ties aside, so 75,000. At 48 entries the netlist holds 69,136
such cells before scan.
