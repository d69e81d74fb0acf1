Run r12: denser upper grid, hold swaps and one sign-off invocation
==================================================================

Run r11 missed three sign-off checks: the static drop (5.38% on VDD and 5.47%
on VSS against 3%), hold (-0.12 ps in func and -2.6 ps in shift at FF) and
the input slew of three pins (346.6 ps against 320 ps). Run r12 rebuilt the
frozen RTL (commit ``12fd5aa``) from the floorplan with these changes:

- The M7, M8 and M9 straps went from a 21.6 um to a 10.8 um pitch (commit
  ``5acf4df``).
- Repair at global route keeps 10 ps of hold margin and a 15% slew margin
  (commits ``5acf4df`` and ``babe9fb``). Routing runs on 12 threads.
- The ECO swaps LVT buffers and inverters on hold paths for their RVT twins,
  and fill and GDS take the RVT cells (commit ``3ad7f55``).
- ``make signoff`` runs the sign-off command and the own checks side by side
  (commit ``3cdd858``), and the idle-power check counts the edges that each
  clock gate passes at idle (commit ``97fd5b3``).

Cause of the drop
-----------------

The drop analysis of run r11 fed the grid from its eleven M9 straps. Every
pin under 97% of the supply lay between x = 227 and 240 um, around the east
lookahead register file (``scanner.u_lookahead.g_bank[1]``, x 231.4 to
239.7 um). The last M7 strap stood at x = 223.3 um, and M7 took its current
from M8 only where the two crossed, every 21.6 um. Cells at x = 227 um, 4 um
from that strap, already read 3.7%, so the loss was in the upper straps and
their vias rather than in M5 and M6. The rest of the die read under 1.7%.

The grid was rebuilt on r11's routed database in a separate OpenROAD session
(its power grid removed, ``pdngen`` run again), and OpenROAD's drop analysis
ran with sign-off's own script, instance powers and resistances:

.. list-table::
   :header-rows: 1

   * - Grid on r11's routed database
     - Feed points
     - Worst VDD drop
   * - 21.6 um pitch (r11 as built)
     - 11 M9 straps
     - 5.38%
   * - 10.8 um pitch, M7 0.544 um wide
     - r11's 11 M9 straps
     - 1.80%
   * - 10.8 um pitch, M7 1.088 um wide
     - r11's 11 M9 straps
     - 1.50%
   * - 10.8 um pitch, M7 0.544 um wide
     - its own 22 M9 straps
     - 1.36%

The narrower M7 strap was kept: signals used 0.5% of M7 on r11's global
route, and the straps take about 12% of its tracks. On r12's placed database
(identical to r11's: 79,038 cells, 51.8%, WNS +15.5 ps), with r11's instance
powers, the same analysis read 1.36% on VDD and 1.60% on VSS.

Hold margin at global route
---------------------------

A first attempt raised the hold margin at global route from 15 to 25 ps. Hold
repair then found 9,104 endpoints under the margin, mostly scan-in pins that
only the shift mode uses, and worked through them at about 74 a minute. It
was stopped 47 minutes into global routing, with over 2,500 hold buffers
added, since it would have taken over two hours. At that rate, the 3,610
iterations of run r11's hold repair at 15 ps took most of its 44-minute
repair step. Run r12 uses 10 ps there (1,270
endpoints, global route 1,888 s) and leaves the last few ps of hold to the
ECO's threshold swaps.

The ECO's hold swaps were first tried on r11's routed database. 27 cells
went to RVT in two rounds: func hold at FF rose from -0.1 to +2.5 ps, the
scan_en paths from +0.5 to +12.0 ps, and setup stayed at +7.9 ps, all read in
a fresh session on the written database. Right after each round, the timer
of the ECO's own session read setup at -480 ps; a fresh session on the same
database read +7.9 ps, so the ECO now reports once, after its last round.
Fill and GDS of that database ran clean with the RVT cells streamed from the
kit's RVT layout.

Stages
------

Synthesis, placement and the clock trees kept their databases or came out
identical to run r11's, since the upper grid does not reach the rows. Timing
is the flow's own, on estimated parasitics up to global route and on the route
stage's extraction after it. A setup figure of "met" means no negative slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Setup (ps)
     - Worst hold (ps)
     - Cells
     - Cell area (um2)
     - Time
   * - placement, ideal clocks
     - SS
     - +15.5
     - +24.9
     - 79,038
     - 9,966.0 (51.8%)
     - 851 s with global placement
   * - tree, after repair
     - SS / FF
     - met / met
     - +7.2 / +1.2
     - 78,405
     - 10,263.0
     - as r11 (database kept)
   * - global route, after repair
     - SS / FF
     - met / met
     - +21.1 / +9.5
     - 79,614
     - 10,352.7
     - 1,888 s, overflow 0
   * - detailed route, extracted
     - SS / FF
     - +7.3 / met
     - +14.4 / +0.3
     - 79,614
     - 10,352.7
     - 4,667 s, 28.0 GB
   * - ECO, 64 RVT swaps
     - SS / FF
     - +7.3 / met
     - +14.4 / +1.9
     - 79,614
     - 10,352.7
     - 352 s
   * - fill, GDS
     -
     -
     -
     -
     -
     - 678 s, views 194 s

Global route reached setup closure this time (r11: -17.4 ps), with 2,176
fewer cells than r11 after repair, since the lower hold margin added fewer
buffers. The router's lines, one per iteration, on 12 threads::

    [INFO DRT-0199]   Number of violations = 23471.
    [INFO DRT-0199]   Number of violations = 3409.
    [INFO DRT-0199]   Number of violations = 2362.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:06:06, elapsed time = 01:05:02, memory = 22575.21 (MB), peak = 27346.69 (MB)

The ECO's lines::

    ECO: worst setup 7.3 ps, hold 0.3 ps, shift hold -0.9 ps
    ECO: hold round 1, 64 cells swapped to RVT
    ECO: hold round 2, 0 cells swapped to RVT
    ECO: 64 cells swapped to RVT; worst setup 7.3 ps, hold 1.9 ps, shift hold 1.9 ps

At FF the scan_en paths went from -0.9 to +10.6 ps and the scan_in paths from
+5.7 to +8.5 ps in the ECO's lifted case analysis. The worst hold left,
+1.9 ps, is a scan-in pin of ``store.pair_data_q[381]``, on which the
second round found no buffer or inverter left to swap.

Sign-off
--------

A first ``make signoff`` on this database found LVS failing: the GDS lacked
the RVT cells (``_073128_ (INVx1_ASAP7_75t_R) is not at its place in the
GDS`` and 573 more), because the GDS writer places cells from its LEF list,
which did not hold the RVT LEF, and skips the others without an error. It
was stopped; the final stage now puts that LEF on the list and writes the
writer's technology file afresh (commit ``15f12ae``). ``make signoff``
then ran once end to end: it kept every stage up to the ECO, ran fill, GDS
and the views again, and ran the sign-off command and the own checks side by
side. Before it, ``signoff run --only slack,electrical`` on the same routed
database had passed both checks, apart from the pending rows that they no
longer needed, so the pending list was emptied first.

Worst slack per mode and corner, read from sign-off's timing reports (ns)::

    func  SS setup 0.0073 hold 0.0144
    func  TT setup 0.2192 hold 0.0088
    func  FF setup 0.3203 hold 0.0019
    shift SS setup 0.6839 hold 0.0144
    shift TT setup 0.8195 hold 0.0088
    shift FF setup 0.8985 hold 0.0019

The worst input slew was 310.7 ps at ``_075215_/A`` (limit 320 ps). The drop
analysis fed the grid over its 22 M9 strap pins per net::

    PASS  ir           2 of 2 items passed, 1106 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    Worstcase IR drop: 9.52e-03 V    Percentage drop  : 1.36 %   (VDD)
    Worstcase IR drop: 1.12e-02 V    Percentage drop  : 1.60 %   (VSS)

DRC passed on the kit's deck, which ran on 65 of the die's 325 windows and
left 38,389 markers in 15 rules that stock blocks break too unjudged (r11:
26,249). LVS passed, traced through the GDS's metal and vias to the cells'
pins, since the kit has no LVS deck; both took the SRAMs as black boxes of
their LEF pins.

The own checks' verdicts::

    PASS scan_flush: 16 chains, 9401 flops, each in order and emerging after its length
    PASS reset_xcheck: 21 control outputs known for 8 cycles after a 16-cycle reset
    PASS idle_power: idle 2.658 mW is 12.4% of full load 21.501 mW (limit 15%, standard cells only), all 10 clock gates closed in the idle window
    PASS slvt_share: 0.2% of 79759 standard cells are SLVT (limit 35%, fill, decap and taps left out)
    PASS check_floorplan: utilization 54.6%, macros, pins, layers, regions and 16 scan chains
    PASS check_floorplan_placed: utilization 51.8%, macros, pins, layers, regions and 16 scan chains

Region densities on the routed database: east 57.8%, north 57.9%, south
52.8%, west 44.8%, channels 40.2 to 41.4%.

The sign-off command's verdict::

    PASS  faults       5 of 5 items passed, 4771 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gerenuk_pps-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Not done in this run: the ECO's routed repair (``ECO_ROUTED_REPAIR = 1``),
so hold at FF keeps only the 1.9 ps that the threshold swaps reached. The
gate-count part of the idle-power check was seen to fail on r11's database
with the scanner's gates tied open (``tests/faults/scanner_gate_open.tcl``)
in a separate run; that fault is not in the sign-off configuration's list.
