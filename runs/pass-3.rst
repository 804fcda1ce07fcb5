=========================================
pass-3: Third full pass of both levels
=========================================

1 Runs
======

Both levels were built from synthesis to GDS in one build folder from the
committed files alone, the lane with ``make NUM_THREADS=8 -j2 lane
synth-top`` on commit 7900d23 ("Walk the ECOs back from register, memory
and output endpoints only"). The top went to global route with
``make NUM_THREADS=6 grt-top`` and to its GDS with ``make NUM_THREADS=12
gds-top`` on the same commit, and its ECO, final and GDS stages were run
again on commit 860ba20 ("Expand each ECO round's paths into pin names
before the first swap"), whose ECO change the routed database needed
(section 4.2). Sign-off ran with ``signoff run signoff/snap_lane.toml -j 3
--record`` and ``signoff run signoff/snap_top.toml -j 6 --record``.

The lane's figures at every stage equal those of the signed-off lane of
pass-2 (``runs/pass-2.rst``, section 3): the same 19,314 cells, -4.8 ps at
global route, the hold ECO from -0.3 to +0.6 ps at FF and +1.2 ps at SS on
the final database. The lane's flow is unchanged since pass-2 but for the
ECO scripts (section 2), and the run shows that the repository rebuilds
it.

The lane was then built once more from nothing on commit 860ba20, with
``make BUILD=build/verify NUM_THREADS=8 lane``: its netlist, DEF, LEF and
three Liberty views equal those of the lane that was signed off byte for
byte, its SPEF differs only in the date line, and ``strmcmp`` finds its
GDS equal in layout.

An earlier build of this pass on commit 6d9fc9c, whose machine was
replaced before its ECO stage ended, first routed the top without a
violation; its databases and logs were lost with that machine, so the
figures of this record are all from the rebuild.

Figures at SS are with 5% OCV and setup uncertainty 3% of the period.

2 Changes in the flow for this pass
===================================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason and effect
   * - Every macro at the top moved by the smallest shift that puts all
       its signal pins on the routing tracks (commit 6d9fc9c); the lane
       pitch rounded down to whole periods of the M3 and M5 track grids
     - The cause of pass-2's DRT-0255 stops: the bank memories' M4 pins
       stood 8 nm off the M4 tracks and lanes 1 to 7 off the M3 and M5
       grids, since the pitch of 62.38 um is no multiple of 0.144 um, so
       the router had no on-grid access to any of their pins. Banks move
       by -8 nm in y, journals by +8 nm, lanes not at all; the channels are
       9.972 um. The top then routed with no violation (section 4.2).
       The floorplan stops (FLW-6) on a macro that no shift aligns, and
       lists every shift in ``reports/floorplan/macros.txt``.
   * - The ECOs expand each round's failing paths into pin names before
       the first swap (commit 860ba20), in place of the interim filter of
       commit 7900d23, which left paths into the lanes' pins out
     - ``replace_cell`` rebuilds the timing graph around a swapped cell,
       and paths found before it stopped the timer (section 4.2). The
       top's hold ECO now runs three rounds and its setup ECO one. The
       lane, built with the interim filter, has one hold path and no
       setup path, and swaps the same cell either way.

3 Lane
======

The lane's flow figures, its own checks and its sign-off are those of
pass-2 (``runs/pass-2.rst``, sections 3.1 to 3.3), figure for figure. On
the rebuilt lane, ``make DATABASE=build/snap_lane/6_final.odb checks-lane``
gave utilization 58.3%, the outline 52.380 x 104.760 um (2.0000:1), an
SLVT share of 16.9% and the clock-tree figures of pass-2 (clk_core sinks
357.9 ps against the lane's share of 330 ps, divided roots 200.7 and
234.0 ps against 120 ps, crossing spreads 0.5 to 22.0 ps against 80 ps);
``make SCAN_LANE_DB=build/snap_lane/6_final.odb scan-sim-lane`` shifted
all eight chains of 420 flops and 3 lockup latches correctly in 557
cycles.

``signoff run signoff/snap_lane.toml -j 3 --record`` ended as follows
(excerpt of its last lines):

.. code-block:: text

   figures: ... synth_cells=16481 die_area_um2=5487.3 core_area_um2=5152.6
   cell_area_um2=3002.4 wire_length_um=1.3761e+05 power_mw=9.2113
   period_ns=0.8333 setup_slack_ns=0.001237 hold_slack_ns=0.000583 ...
   SIGNOFF PASS snap_lane: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

4 Top
=====

4.1 Flow figures
----------------

The top was built on the lane's views of this pass with the flow of commit
7900d23. Its stages up to global routing ran with ``NUM_THREADS=6``,
detailed routing and the later stages with ``NUM_THREADS=12``, the thread
count of the earlier build that first routed it. Its figures by stage, at
SS with the flow's parasitics, are given in the following table; the
placed slack, the global-route slack and the cell count equal those that
the earlier build's logs gave.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - Note
   * - synthesis
     - 39,736
     -
     - SLVT 9.4%
   * - placement with scan
     - 44,708
     - +3.0
     - pass-2: -21.8
   * - clock tree, SS repair
     - 47,726
     - -21.8
     - sinks at 664 ps mean; lanes' clock pins at 310 to 362 ps
   * - FF hold repair
     - 51,067
     -
     - hold met at FF
   * - global route and repair
     - 53,335
     - -0.2
     - hold +9.6 ps at SS; no overflow; one failing endpoint
       (``jn_ready`` into the journal port's output register)
   * - detailed route
     - 53,335
     - -8.4
     - 0 violations, 0 pins unrouted, 28 minutes at 12 threads;
       720,370 um of wire
   * - ECO
     - 53,335
     - +2.9
     - hold at FF -8.4 to -6.4 ps (23 slower twins; 22 endpoints left
       with no swappable cell); setup 7 failing endpoints, 39 SLVT twins
   * - final
     - 53,335
     - +2.9
     - hold +7.9 ps at SS; 75 pins over the 320 ps slew limit
       (section 4.2)

The die is 609.120 x 203.040 um, 3.0000:1, with the channels between
lanes at 9.972 um and the one east of lane 7 at 10.260 um (sections 2
and 7).

At READ_BUFFER_DEPTH = 2 the routed block holds 207,847 placed cells
(8 x 19,314 + 53,335), 7.7% above the specification's 193,000. A slot of
the read buffer costs about 11,000 cells over the eight lanes at placement
(run place-2), so depth 1 would bring the routed block near 196,600
(estimate, not built). The specification sets the depth once, and it was
set from the placed counts of run place-2, which estimated depth 2 near
190,000 and depth 3 near 200,000 once the trees and repair were in; the
growth after placement came out larger than that estimate. The depth
stays as set, with the RTL frozen.

At global route the ``clk_test`` net already reads 1,889 ps of slew at
``u_core_mux.u_cell/A2``, and 26 pins of the scan-enable network up to
352 ps (``reports/grt/electrical.txt``).

4.2 Detailed routing, ECO and final views
-----------------------------------------

With every macro pin on the tracks the router reached all pins and ended
with no violation after seven iterations (17,439, 2,063, 1,042, 15, 2, 2
and 0 violations), where pass-2 stopped in its first with DRT-0255. The ECO stage first stopped in the hold session with
an assertion in the timer's path properties; the cause is that
``replace_cell`` rebuilds the timing graph around a swapped cell, so the
paths that a round found before the swap point at vertices that are gone.
The earlier build of this pass had met the same stop (signal 11 in
``PathExpanded``) and had been answered by leaving paths into the lanes'
pins out of the ECO, which did not address it. Both ECOs now expand each
round's paths into pin names before the first swap (commit 860ba20), and
the ECO, final and GDS stages ran on the routed database with
``make NUM_THREADS=12 -o ... -o build/snap_top/6_route.odb gds-top``, the
route stage's inputs being unchanged in content.

The final database holds 75 pins over the 320 ps slew limit
(``reports/final/electrical.txt``). The worst is ``u_core_mux.u_cell/A2``
at 1,640 ps, on the ``clk_test`` net, which runs from its port buffer
along the die to the eight lanes' ``clk_test`` pins and both muxes with no
repeater: the flow repairs in the functional mode, where ``test_mode``
holds the muxes on ``clk_core`` and ``clk_test`` is no clock, and the
repair of the global-route stage did not buffer it as a signal net
either. The rest are data and scan nets of
the collection tree and the lane ports at up to 451 ps, which global-route
repair had met on its estimates.

4.3 Clock trunk
---------------

The top's ``clk_core`` trunk is not the spine of the plan. The flow puts
a root buffer beside the west pin and hands its net to the tree builder,
which takes the buffer as the net's own (CTS-0105, "net already has clock
buffer"), builds nothing below it and moves it to the middle of its sinks:
on this top 253 um east of the pin. ``repair_clock_nets`` then buffers the
wire from the pin to it with three repeaters, so the falling edge reaches
the root buffer's output 210 ps after the pin, and lane 0 gets its clock by
way of the die's middle (a probe on ``5_cts.odb`` with placement
parasitics). ``make DATABASE=build/snap_top/5_cts.odb check-clock-tree-top``
gave the following figures against the plan's budget.

.. list-table::
   :header-rows: 1

   * - Item
     - This pass
     - Trial, root at the pin
     - Budget
   * - trunk to the last lane pin (``u_lane7``)
     - 361.8 ps
     - 356.4 ps
     - 250 ps
   * - spread of the eight lane pins
     - 51.5 ps
     - 29.8 ps
     - 20 ps
   * - clk_core sinks, greatest
     - 717.1 ps
     - 703.2 ps
     - 595 ps
   * - clk_core sinks, mean
     - 663.7 ps
     - 658.1 ps
     -
   * - divider flop's clock pin
     - 333.4 ps
     - 47.2 ps
     -

The trial, kept out of the flow, put the root buffer back beside its pin
after the tree builder, gave the clock nets that clock no register M6 and
M7 in routing (and M6's resistance in the estimates), and balanced the
divided tree ahead of the divider's clock pin. The lanes' pins then
arrive 192 ps after the pin on average before balancing, against 288 ps in
this pass, but the top's own tree, 12 buffer levels of about 35 ps below a
mux (``AO22x2``, 100 ps) that sits 158 ps down the trunk, puts its sinks
at 660 ps mean, and the lanes are delayed to meet it. The divider's
phase outputs are data into ``u_round``'s ``clk_core`` registers: with the
divider clocked 600 ps (later 420 ps) ahead of them, hold repair at FF
padded the logic that those paths share with the reset synchronizer's
paths, and setup at SS fell to -780 ps (and -330 ps with the divider
delayed) at global route before repair. The trial was stopped there.

The insertion budget therefore needs two things that this pass does not
have: a shallower top tree (sink clustering and a stronger mux drive), and
the divider's phase paths into the ``clk_core`` registers at a matched
clock depth. Both are for the next pass.

5 Sign-off of the top
=====================

``signoff run signoff/snap_top.toml -j 6 --record`` on the routed top,
with ``patience = 4`` for the flat layout of eight lanes, ran every check
for 66 minutes and ended as follows:

.. code-block:: text

   SIGNOFF FAIL snap_top (not signed off): 12 passed; failed: macros, grid,
   routing, power, drc, lvs, corners, parasitics, constrained, exceptions,
   levels, record; open: crossings, ir, slack, clocks, electrical, sdc;
   not applicable: frozen, antenna, rebuilt, faults

Each of the twelve failed checks failed only on its pending row, which
named the missing routed database of pass-2 and now had nothing under it
("nothing fails under the pending row ...: remove the row"): routing, DRC,
LVS, the grid, parasitics, corners, power, macros, constraints,
exceptions, levels and the record pass on the routed top. Those rows are
gone from ``signoff/pending``, and the misses of the open checks and of
``sdc`` and ``clocks`` are listed there with this pass's figures. The
checks that the list touches were then run again on the same layout with
``signoff run signoff/snap_top.toml --only grid,crossings,parasitics,
electrical,slack,corners,lvs,power,ir,routing,macros,exceptions,clocks,
constrained,sdc,levels,record -j 8 --out build/signoff/snap_top_recheck``,
which ended as follows:

.. code-block:: text

   SIGNOFF PARTIAL snap_top (not signed off): 11 passed; open: crossings,
   ir, slack, clocks, electrical, sdc; not run: lock, design, bench,
   coverage, mutants, gatesim, size, equiv, rtl, structure, frozen,
   placement, antenna, drc, rebuilt, goals, faults

The checks left out of it passed in the full run, and DRC's only failure
there was its stale row.

The figures of the full run, written to ``runs/signoff.csv``, and the
misses are given in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - routing, DRC, LVS
     - 0 router violations; the deck ran on 257 of the die's 1,281 windows
       (110,220 markers in 16 rules that stock blocks break too are not
       judged); the GDS's metal and vias traced to every pin (ASAP7 has no
       LVS deck)
     - pass
   * - grid, macros, levels
     - supply nets joined; the lane's GDS and views match its PASS run
     - pass
   * - power
     - 235.0 mW at TT in the workload, each lane at its own 9.21 mW
     - pass
   * - bench, coverage, mutants, equivalence, gate-level simulation
     - journal 18 cycles per 8 segments, stall 8.46%; mutant survivors are
       those of ``runs/mutants-3.rst``
     - pass
   * - setup, func
     - met in every corner
     - pass
   * - hold, func, FF
     - -6.4 ps, 22 of 30,862 endpoints, all at bitmap memory address pins
       (``u_bitmap0.u_merge.walk_active_q_reg`` to
       ``u_bitmap0.u_bank0.u_macro/addr_in[6]`` the worst)
     - open
   * - setup and hold, shift
     - setup -522 ps at SS (``u_port7.sg_ready_q_reg`` to
       ``u_lane7/sg_ready``), hold -848 ps at SS inside the top
       (``u_register_port.read_select_q[2]_reg`` to
       ``u_round.read_value_q[7]_reg``), output hold -979 ps
     - open
   * - electrical
     - 75 pins over the 320 ps slew limit at SS, 1.64 ns at
       ``u_core_mux.u_cell/A2`` on ``clk_test``
     - open
   * - clocks
     - clock-pin slew at TT up to 126.6 ps (60) on 11 pins of the raw
       trunk; shift-mode port skew up to 0.92 ns (0.5)
     - open
   * - IR drop
     - 5.40% VDD (37.8 mV at ``u_journal_buffer.u_journal3``), 5.05% VSS
       (35.4 mV at ``u_lane4``), against 2.0%
     - open
   * - crossings, sdc
     - 136 crossings and 128 instance-pin input delays at the lanes'
       divided-clock pins (DR-9)
     - open

The worst drop per 50 um tile, in mV, from sign-off's VDD voltages
(``ir/VDD.voltage.csv`` of the run), is given below: rows from the north
edge down, the first being the 3 um strip along that edge, the last two
holding the lane row and the one above them the banks; columns from the
west edge, the last being the 9 um strip along the east edge.

.. code-block:: text

    7.9  7.4  7.3  7.5  7.6  8.1  8.8  9.0 12.0 20.9 26.9 30.1
   17.6 17.6 17.7 19.5 20.0 19.9 20.9 21.1 22.4 25.4 28.8 37.8
   25.5 28.7 28.0 30.4 30.9 28.9 32.2 29.7 32.0 33.6 30.4 33.8 30.7
   34.3 35.1 22.6 34.0 34.8 35.6 36.2 23.3 34.1 35.0 29.6 22.2 22.6
   20.7 22.3 21.3 23.1 12.5 22.5 23.2 21.9 24.6 12.2 19.3  9.8  9.4

6 Flat timing and crossing report
=================================

``make -o build/snap_lane/6_final.odb -o build/snap_top/6_final.odb
FLAT_TOP_SPEF=build/snap_top/6_final.spef
FLAT_LANE_SPEF=build/snap_lane/6_final.spef flat`` timed the routed top's
netlist with all eight lanes linked to the lane's netlist, each lane
instance with the lane's SPEF (``read_spef -path``) and the top with its
own, one corner a session. This is the first flat run with the top's
parasitics. 24 of 116 rows miss (``build/flat/summary.txt``); the main
rows are given in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ps)
     - Hold (ps)
     - Skew (ps)
     - Target
   * - lane crossings, clk_half and clk_core, each lane, SS
     - +386.9 to +387.4
     - +47.8 to +48.3
     - 22.3 to 22.6
     - 80, met
   * - lane crossings, clk_qtr and clk_core, each lane, SS
     - +532.6 to +533.2
     - +37.5 to +38.0
     - 26.7 to 27.1
     - 80, met
   * - top crossing, clk_half and clk_core, SS
     - +105.6
     - +43.6
     - 37.7
     - 80, met
   * - lane crossings at FF
     - +568.5 to +624.0
     - +0.3 to +7.9
     - 21.6 to 27.8
     - 80, met
   * - lane interfaces, func, SS
     - +21.3 to +174.2
     - +9.5 to +78.5
     - 41.6 to 53.6
     - 100, met
   * - lane interfaces, func, FF
     - +304.1 to +431.1
     - -12.1 to +31.0 (lanes 4 and 5 miss)
     - 29.7 to 45.4
     - 100, met
   * - top's clk_core group, func, FF
     - +171.8
     - -12.1
     -
     -
   * - ``u_lane0``'s clk_half group, func, SS and FF
     - +10.0, +228.5
     - -1.0, -13.4
     -
     -
   * - path-delay group (set_max_delay), func, SS
     - -3.9
     -
     -
     -
   * - the top's clk_test group, shift, SS
     - +2,502.0
     - -847.9
     -
     -
   * - lane interfaces, shift, SS
     - +4,147.5 to +4,425.9
     - -609.0 to -48.1
     - -128.1 to 631.3
     - 100, lanes 0 to 5 missed

In the functional mode every ratio crossing inside a level meets the
80 ps skew target and every lane interface the 100 ps target, which
pass-2 missed by up to 35 ps at lanes 3 to 5 with the top unextracted. The
lanes' divided-clock pins meet setup against the real divided clocks,
which supports the multicycle treatment in the top's constraints (DR-9).
The functional misses are hold at FF of up to 13.4 ps, flat only (the
top alone reads -6.4 ps, the lane alone +0.6 ps), and one path-delay
path of -3.9 ps at SS. The shift-mode rows show the unbuffered
``clk_test`` net: lane 0's pin is reached first and the skew shrinks
towards lane 7 and the muxes, the far end of the net.

7 Own checks and scan simulation of the top
===========================================

``make DATABASE=build/snap_top/6_final.odb checks-top`` on the final top
gave the following results (clock figures with placement parasitics, SS).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - utilization
     - 53.3% on sign-off's basis; no planned figure for the top
     - pass
   * - outline and channels
     - 609.120 x 203.040 um, 3.0000:1; lane channels 9.972 um, lane to
       bank 9.992 um, lane 7 to the journal column 10.260 um
     - fail, listed
   * - SLVT share
     - 5.6% (at most 28%)
     - pass
   * - clock tree
     - trunk to ``u_lane7`` 306.8 ps (250), lane pins spread 32.5 ps
       (20), clk_core sinks up to 693.6 ps (595), mean 640.1 ps; crossing
       spreads 39.3 and 40.0 ps (80)
     - fail, listed

The channel east of lane 7 grew when the lane pitch was rounded down to
the track grid (section 2): lane 7 moved 0.196 um west, and the journal
column stands where the plan puts it. The next floorplan places the
column from lane 7's edge.

``make SCAN_LANE_DB=build/snap_lane/6_final.odb
SCAN_TOP_DB=build/snap_top/6_final.odb scan-sim-top`` on the final top
with the final lane passed all eight chains of 4,925 flops and 26 lockup
latches, shifted for 5,070 cycles with a 128-bit pattern in Verilator.

8 Plan for the next pass
========================

The misses of this pass come from a few causes, each of which the next
pass takes on in the top's stages; the lane stands signed off.

.. list-table::
   :header-rows: 1

   * - Cause
     - Misses
     - Next step
   * - ``clk_test`` is one unbuffered net from its port buffer to the
       eight lanes and both muxes, outside every repair of the functional
       mode
     - slew 1.64 ns; shift hold -848 ps and lane-interface skew up to
       631 ps (flat); sign-off shift setup and hold
     - a ``clk_test`` trunk of its own, repaired and balanced in the
       shift mode against the top's trees and the lanes' own insertion
   * - the lane's one timing view a corner is written in the functional
       mode
     - the top's shift-mode sign-off times lane pins against ``clk_core``
     - a view written with both clocks declared, or the shift mode judged
       by flat timing alone with the reason in the configuration
   * - the tree builder moves the spine's root buffer; the top's tree is
       about 400 ps deep below a weak mux
     - trunk 307 ps of 250, sinks 694 ps of 595, lane pins spread 32.5 ps
     - the root kept at the pin (section 4.3), the divider's phase paths
       at a matched clock depth, a stronger mux drive and sink clustering
       for the top's tree
   * - the top's grid drops 20 to 38 mV over the lane row and the banks
     - IR drop 5.40% and 5.05% of 2.0%
     - the drop per layer; the M7 straps, 0.544 um wide at a 10.8 um
       pitch, carry each feed point's current along the die and are the
       first suspect, then the M6 straps' joins to the lanes' M5 straps
   * - the last hold misses lie at memory address pins, where the routed
       ECO, which only swaps cells, finds no slower twin
     - hold -6.4 ps at FF on 22 endpoints
     - more hold margin at those pins before routing, or an ECO that
       inserts delay cells and routes them
   * - the lane pitch rounding moved lane 7 west
     - channel 10.260 um east of lane 7
     - the journal column placed from lane 7's edge
