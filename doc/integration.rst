Gerenuk-PPS integration notes
=============================

Gerenuk-PPS is the program prefetch scheduler of the GPU command processor,
delivered as one hard block, ``gerenuk_pps``, built flat in ASAP7 for 850 MHz.
Its die is 241.92 x 123.12 um, with the long edges north and south. It holds
six 256x128 store banks and two 128x64 lookahead register files. Every input
is registered next to its pin, and every output comes from a register. This
page is for you if you place the block in the SoC floorplan, connect its
supplies and clocks, and time it at the top. The ports and registers are specified in Gerenuk-PPS interface, and
the design behind them in Gerenuk-PPS specification.

Revisions
---------

The revisions differ only in how a victim slot is chosen. Every revision
keeps the base revision's outline, site, pin placement and macro placement
exactly, so each drops into the same place in the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Revision
     - Victim choice
     - Run
     - State
   * - ``base``
     - Oldest allocation
     - r18 (release 1.1)
     - Signed off in release 1.1, no longer delivered: it can hang a frame
       (design review, R-3)
   * - ``base_eco``
     - Oldest allocation, with the hit mask of the ECO
     - r20 (release 1.2)
     - Signed off (SIGNOFF PASS with the release bars); built by run r19
       first, with the same database
   * - ``final``
     - Least recently used
     - r20 (release 1.2)
     - Signed off (SIGNOFF PASS with the release bars), as in release 1.1

The ECO'd base is release 1.1's routed base with 146 cells added and none
moved or removed (run r19). Its victim select keeps the slots that the pair
under lookup hit out of the victim tree, so a waiting pair can no longer
starve a candidate (Gerenuk-PPS specification, Victim select). The final
revision is the one to take for new work: its victim select rebuilds its
list in every cycle, so that every slot can be taken one cycle after it
becomes eligible (run r15). All revisions have the same place and pin
order, so one can replace another without a change to the floorplan.

Views
-----

You build the views of one revision from its routed database with
``make views VARIANT=REVISION`` (``base_eco`` or ``final``), and make writes
them to ``build/flow/views/REVISION/``. ``make handoff`` builds the views of
the base, the ECO'd base and the final and compares the ECO'd base's and the
final's abstracts with the base's (``scripts/compare_lef.py``), which fails
on any difference in size, site, pin name, direction, use, layer or shape.
The views are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``gerenuk_pps.gds``
     - Layout with the filler, decap and tap cells. The SRAMs are empty cells,
       because the kit has no layout for them, and the layout has no metal
       density fill.
   * - ``gerenuk_pps.lef``
     - Abstract: CLASS BLOCK, SIZE 241.92 BY 123.12, SITE ``asap7sc7p5t``,
       every signal pin with its direction, layer and shape, ``clk`` and
       ``cfg_clk`` with USE CLOCK, the supply pins on the M9 straps, and
       obstructions over the whole outline on M1 to M9.
   * - ``gerenuk_pps_slow.lib``, ``gerenuk_pps_typical.lib``,
       ``gerenuk_pps_fast.lib``
     - Timing models of the ``func`` mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C). Each is written in an OpenROAD session of
       its own, with the internal clock latency inside each arc and without
       the constraints' port driver.
   * - ``gerenuk_pps.v``
     - Netlist without physical cells.
   * - ``gerenuk_pps_physical.v``
     - Netlist with the filler, decap and tap cells and the supply connection
       of every cell.
   * - ``gerenuk_pps_slow.spef``, ``gerenuk_pps_typical.spef``,
       ``gerenuk_pps_fast.spef``
     - Parasitics, extracted once for each corner. The kit has one set of
       extraction rules, so the three files hold the same values.
   * - ``gerenuk_pps_func.sdc``, ``gerenuk_pps_shift.sdc``
     - Constraints of each mode as read on the routed block, with every port
       budget referred to a register clock pin. They need no other file.
   * - ``constraints/``
     - The mode constraints as the project keeps them. They compute the mean
       clock arrival with the sign-off command's SDC procedures
       (``/opt/signoff/sdc.tcl``), so read the written SDC where that command
       is not installed.
   * - ``gerenuk_pps_clock_tree.txt``
     - Insertion delay and skew of each clock tree at each corner and mode.
   * - ``gerenuk_pps_scan_chains.txt``
     - Order of every scan chain, one flop a line.

Pins
----

The abstract gives no SYMMETRY, so a placer keeps the block in R0. Every
signal pin is a 0.024 x 0.2 um rectangle that touches the die edge, on the
tracks of its layer. The pin plan is fixed by the floorplan script, which
places each group between coordinates that it derives from the macro
placement. Coordinates count from the lower-left corner of the die.

.. list-table:: Pin plan, run r12
   :header-rows: 1
   :widths: 10 8 42 10 30

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - North
     - M5
     - ``m_axi_``, above the store row
     - 185
     - x = 13.308 to 137.052
   * - South
     - M5
     - ``fp0_`` to ``fp3_``, each port in one quarter of the store row's
       width
     - 572
     - x = 13.068 to 137.292
   * - East
     - M4
     - ``ren_``, below the lookahead register files
     - 93
     - y = 2.604 to 86.892
   * - West
     - M4
     - ``s_axil_``, ``irq``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 144
     - y = 5.532 to 117.612

On the south edge, ``fp0_`` spans x = 13.068 to 43.932, ``fp1_`` 44.172 to
75.084, ``fp2_`` 75.276 to 106.188 and ``fp3_`` 106.380 to 137.292. Within
each group the pins follow the dictionary order of their names, with buses in
bit order, from west to east or from south to north. On the west edge,
``irq`` and the configuration port take y = 20.4 to 97.7 um, and the scan
controls, resets and clocks follow at y = 98.4 to 102.8 um (``cfg_clk`` at
100.620 and ``clk`` at 101.292). The pins of scan chains 1 to 15 stand apart
at the height of their chain's band, so ``scan_in[k]`` and ``scan_out[k]`` are
1.2 um apart around y = 2.16 + (k - 0.5) x 7.92 um.

The obstructions cover every metal layer over the whole outline, so you
cannot route across the block. Buses that pass it must go around.

Supplies and IR drop
--------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Each pin is 22
vertical straps on M9, 1.6 um wide and 10.8 um apart, from y = 2.151 to
120.969 um. The ``VDD`` straps start at x = 8.88 um and the ``VSS`` straps at
x = 5.68 um. Your grid must connect to every strap of both pins.

The static IR drop limit of 3% of the supply is split between the block and
the SoC grid, because their drops add. Sign-off fed the block at all 22
straps of each pin with an ideal supply, with the sustained full-load activity
of the workload run and 4 mW for each store bank and 2 mW for each lookahead
bank. Your grid must therefore keep its own drop, measured at the straps,
within what the block leaves. The macro powers are assumed values, since the
SRAM macros have estimated power only, so the drops and shares in the table
are estimates.

.. list-table:: Static IR drop, 0.70 V supply
   :header-rows: 1
   :widths: 28 24 24 24

   * - Quantity
     - ``VDD``
     - ``VSS``
     - Final
   * - The block's own drop (run r12)
     - 1.36% (9.52 mV)
     - 1.60% (11.2 mV)
     - 1.36% (9.54 mV) VDD, 1.60% (11.2 mV) VSS (r16)
   * - Left for the SoC grid
     - 1.64% (11.5 mV)
     - 1.40% (9.8 mV)
     - 1.64% VDD, 1.40% VSS (r16)

Clocks
------

``clk`` is the core clock at 1.176 ns (850.3 MHz), and at 1.052 ns
(950.6 MHz) in the 950 MHz grade, ``final_950``. ``cfg_clk`` is divided from
it at the SoC clock generator, at 2.352 ns (2.104 ns in the grade), and must
rise with every other rising edge of ``clk``. The two are synchronous, and the paths between them
are timed without synchronizers. The constraints allow 20 ps between the
rising edges of the two clocks at the block's pins, and add that 20 ps to the
uncertainty of every path between them (55 ps for setup and 28 ps for hold,
against 35 ps and 8 ps within one clock), so you must deliver the two edges
within 20 ps of each other at the pins. In ``shift`` both clocks run at 10 ns
and rise together. The constraints take the core period from
``PPS_CLK_PERIOD_NS`` (``constraints/gerenuk_pps.period.sdc``): set it to
the revision's period, 1.176 or 1.052, when you read them at the top; the
written constraints of ``make views`` carry the numbers.

The draw-list reads sustain two draws a cycle for an L2 round trip of up to
110 cycles (Gerenuk-PPS interface, L2 read master): 129.4 ns at 850 MHz and
115.7 ns in the 950 MHz grade. Place the block so that the L2's round trip
stays within the grade's figure where the grade is used.

Each clock enters on the west edge and is buffered to a root near the core
center, with clock gates near the root. The two trees are balanced to each
other at the registers that cross between them. The table gives each tree's
insertion delay and skew over its flops and SRAM clock pins, from
``scripts/clock_tree_report.tcl`` on the routed database of run r12 with its
extracted parasitics, one OpenROAD session for each corner and mode. The
latency at each sink is taken midway between its early and late arrival, so
that the 5% derates cancel, and it counts from the edge of the constraints'
port driver (``BUFx4_ASAP7_75t_R``) at the clock pin, as in sign-off. The
``func`` and ``shift`` modes give the same figures.

.. list-table:: Insertion delay and skew at the registers (ps), base run r12
   :header-rows: 1
   :widths: 14 10 12 12 12 12 28

   * - Clock
     - Corner
     - Min
     - Max
     - Mean
     - Skew
     - Final
   * - ``clk``
     - SS
     - 352.4
     - 399.1
     - 371.1
     - 46.7
     - 346.2 to 405.5, mean 368.0, skew 59.3 (r16)
   * - ``clk``
     - TT
     - 262.1
     - 307.6
     - 277.6
     - 45.6
     - 258.9 to 310.2, mean 275.7, skew 51.3 (r16)
   * - ``clk``
     - FF
     - 211.5
     - 256.0
     - 225.3
     - 44.5
     - 209.3 to 256.7, mean 224.2, skew 47.4 (r16)
   * - ``cfg_clk``
     - SS
     - 400.8
     - 409.7
     - 405.2
     - 8.8
     - 405.9 to 413.8, mean 409.7, skew 7.8 (r16)
   * - ``cfg_clk``
     - TT
     - 293.3
     - 301.4
     - 297.3
     - 8.1
     - 297.6 to 303.8, mean 300.8, skew 6.2 (r16)
   * - ``cfg_clk``
     - FF
     - 230.9
     - 238.8
     - 234.7
     - 7.9
     - 234.9 to 240.6, mean 237.6, skew 5.7 (r16)

The ``clk`` figures cover 9,121 flops and the 10 clock pins of the SRAMs, and
the ``cfg_clk`` figures 284 flops. The ``clk`` figures are estimates, because
they include the SRAM clock pins, whose models have typical views only. The
mean arrivals equal the clock-arrival figures of the sign-off command on run
r12. The clock gates sit higher in the trees, at 139 to 280 ps on ``clk`` and
296 ps on ``cfg_clk`` at SS.

With an ideal edge at the pin, which the timing models assume, every arrival
at SS is 34.8 ps earlier on ``clk`` and 20.7 ps earlier on ``cfg_clk`` (run
r12, the same script on constraints without the port driver). The skew does
not change. The port budgets count from the mean arrival at the registers, so
balance your tree to the mean insertion delay of the table, and the budgets
below then hold as they are stated.

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``. Each is asynchronous at its pin, and the block
passes both assertion and release through two flops of the domain's clock.
You may assert either reset alone or both together, in any cycle. Hold each
one low for at least 16 ``clk`` cycles (8 ``cfg_clk`` cycles) with both clocks
running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What you must do
   * - ``rst_n``
     - Reset the L2 port, the renderer and the shader clusters together with
       the core, because the core forgets every AXI4 read in flight and
       empties its directory. The register side answers reads during the core
       reset and holds writes until it ends.
   * - ``cfg_rst_n``
     - Nothing else needs a reset. The registers return to their reset
       values, and a frame that the core is running goes on with the values
       that it captured at its start.
   * - Both
     - As for ``rst_n``.

In the first cycle after a reset ends, the readies of that domain's ports are
still low. A transfer that you offer then waits with its valid held and is
taken within 8 cycles of the domain's clock. A write to CTRL in the first
``cfg_clk`` cycle after a core reset waits in the same way until the core is
out of reset. The timing at each reset edge is given in Gerenuk-PPS
interface, Clocks and resets, and the behaviour of each reset in
Gerenuk-PPS specification, Resets.

The constraints bound the path from each reset pin to its first synchronizer
flop to 2376 ps, of which 1200 ps are outside the block, and check no hold
there.

Scan
----

The block has full scan in 16 chains. Chain 0 holds the ``cfg_clk`` flops and
chains 1 to 15 the ``clk`` flops, so no chain mixes clock domains and no
lockup latch is needed. The four reset synchronizer flops are the only flops
outside the chains. ``gerenuk_pps_scan_chains.txt`` gives each chain's flops
in shift order. The scan flop has an inverting output only, so each position
inverts the data, and ``scan_out`` gives the last position's output.

.. list-table:: Scan chains, runs r12 (base), r19 (ECO'd base) and r16 (final)
   :header-rows: 1
   :widths: 16 14 20 25 25

   * - Chain
     - Clock
     - Flops (base)
     - Flops (ECO'd base)
     - Flops (final)
   * - 0
     - ``cfg_clk``
     - 282
     - 282
     - 282
   * - 1
     - ``clk``
     - 607
     - 611
     - 650
   * - 2 to 15
     - ``clk``
     - 608 each
     - 611 each, except 612 in chains 6 and 7
     - 651 each, except 650 in chains 4, 8 and 12
   * - Total
     -
     - 9,401
     - 9,449
     - 10,043

Shift both clocks at 100 MHz in phase, with ``scan_en`` high, which also opens
every clock gate. The shift constraints time both the scan and the
functional inputs of every flop at 10 ns, so a capture at that period is
covered as well. In ``shift``, ``scan_en``, ``scan_in`` and ``scan_out`` have the west
edge's budget of 1.2 ns in and out, with a minimum of 0, against ``clk``
(``scan_in[0]`` and ``scan_out[0]`` against ``cfg_clk``). In ``func``,
``scan_en`` must stay low, and the constraints hold it and ``scan_in`` at 0
and do not time ``scan_out``.

Port budgets
------------

The constraints leave each port a budget outside the block, counted from the
mean clock arrival at the block's registers. An input must arrive within its
budget after that edge, and an output leaves its budget for your path and
your register's setup. Both minimum delays are 0. An input must not change
before that edge, and an output can change right after it, so your
registers must meet their own hold on it. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every port carries 5 fF. These figures are the
specification's limits, and sign-off holds the constraints to them.

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 16 20

   * - Edge
     - Ports
     - Clock
     - Budget in and out
     - Left inside (func)
   * - North
     - ``m_axi_``
     - ``clk``
     - 600 ps
     - 541 ps
   * - South
     - ``fp0_`` to ``fp3_``
     - ``clk``
     - 470 ps
     - 671 ps
   * - East
     - ``ren_``
     - ``clk``
     - 530 ps
     - 611 ps
   * - West
     - ``s_axil_``, ``irq``
     - ``cfg_clk``
     - 1.2 ns
     - 1117 ps
   * - West
     - ``cfg_rst_n``, ``scan_in[0]``, ``scan_out[0]``
     - ``cfg_clk``
     - 1.2 ns
     - by mode (Scan, Resets)
   * - West
     - ``rst_n``, ``scan_en``, ``scan_in[15:1]``, ``scan_out[15:1]``
     - ``clk``
     - 1.2 ns
     - by mode (Scan, Resets)

The ARSIZE, ARBURST, ARCACHE and ARPROT signals of the L2 port are not ports
of the block, and you tie them as Gerenuk-PPS interface, L2 read master,
gives them.

SRAM models
-----------

The kit provides typical views only for both SRAM macros
(``fakeram_256x128`` and ``fakeregfile_128x64``). The same view is read at SS,
TT and FF, and the constraints derate the macros' own delays by 10% at every
corner. Every figure that rests on the macros is therefore an estimate: the
internal slack of the SRAM paths, the SRAM clock pins' part of the clock
figures, and the IR drop, which assumes the macro powers given above. The
macros have no layout, so they are empty cells in the GDS and black boxes of
their LEF pins in DRC and LVS. For a simulation of the netlist, use the
project's own models of both macros in ``tb/macros/``, because the kit's
model of ``fakeregfile_128x64`` has the wrong ports and its model of
``fakeram_256x128`` ORs each write into the old word.

What is not checked
-------------------

- The final revision's abstract equals the base's in size, site and every
  pin (``make handoff``, run r16). The comparison was also seen to
  fail on a copy with one pin moved by one track.
- The timing models were not compared with flat timing of the netlist and
  parasitics. They cover the ``func`` mode only, so time ``shift`` at the top
  from the netlist, the parasitics and ``gerenuk_pps_shift.sdc``.
- The parasitics have no RC corners, since the kit has one set of
  extraction rules.
- The abstract carries no antenna data, because the kit has no antenna rules.
- The IR-drop figure feeds every strap with an ideal supply. The drop of your
  grid and bumps up to the straps is yours to check against the share above.
- The physical netlist is written from the same database as the GDS, but it
  was not compared with the GDS.
- The GDS has no metal density fill, and DRC of run r12 ran the kit's deck on
  65 of the die's 325 windows.
