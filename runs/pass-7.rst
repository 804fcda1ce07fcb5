====================================================================
pass-7: shift balance in the lane, routes kept from the grt stage
====================================================================

1 Runs
======

Both levels were rebuilt from nothing in an empty build folder. The lane
was built three times with ``make NUM_THREADS=8 lane`` (section 3), the
last time from its ``cts_fast`` stage on, and signed off with ``signoff
run signoff/snap_lane.toml -j 3 --record``.
The top was built with ``make NUM_THREADS=8 grt-top`` and then ``make
NUM_THREADS=12 gds-top`` for detailed routing onwards, and signed off with
``signoff run signoff/snap_top.toml -j 8 --record``.

Figures at SS are with 5% OCV and setup uncertainty 3% of the period.

2 Changes in the flow for this pass
===================================

The changes answer the causes that pass-6 found (``runs/pass-6.rst``,
sections 4.3, 5 and 8). They are given in the following table.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The route stage keeps the global routes that the grt stage saved
       with its database, and routes globally again only for a block
       that the router could not reach (``flow/route.tcl``)
     - Pass-6's route stage routed the top globally again from scratch.
       That route detoured nets which the grt stage had kept short: the
       two-load net ``net6978`` has a bounding box of 53 x 2 um in the
       grt stage's guides and of 84 x 95 um in the route stage's, and its
       routed slew was 750 ps against 80 ps on the grt stage's estimate.
       Most of pass-6's 579 slew misses were such nets.
   * - The lane's ``clk_test`` input of each test mux is delayed to the
       arrival at the mux's functional input, as the top's are
       (``match_test_pins``)
     - In shift mode the lane's registers ran ahead of their functional
       timing by the core tree's delay buffers, and the top's port
       registers missed hold by up to 45.3 ps.
   * - The clock cells that the RTL instantiates (test mux AO22x2,
       divided-clock BUFx6f) are SLVT, and the lane's divider flops are
       swapped for DFFHQNx3 SLVT before placement
     - The divided path sets the lane's insertion, since the core tree is
       delayed to it. In pass-6 the divider took 68 ps from clock to QN
       at SS and the lane's divided roots stood at 162 and 189 ps.
   * - Each memory clock pin hangs on a buffer of its own, driven from
       the input net of the nearest leaf buffer, in the cts stage
     - In pass-6 two journal memories and twelve registers shared one
       leaf net, whose sinks lay 55 to 70 ps behind the leaf's input: the
       top's latest sinks (629.5 ps) and the clock-pin slew over 60 ps at
       TT on eleven registers.
   * - Hold is repaired at TT and then at FF after the tree, each corner
       in a session of its own, and the top's repair takes 40 ps of hold
       uncertainty on its ``clk_half`` to ``clk_core`` crossing
     - Pass-6 repaired at FF only, and its routed top missed hold at TT
       by 9.1 ps on ``jn_ready`` and at FF by 26.3 ps at that crossing
       (and by 22.6 ps at ``scan_out[1]``, whose chain ends on
       ``clk_half``).
   * - At global route the held inputs (``test_mode``, ``scan_en``) are
       repaired free of their case analysis, the slew step buffers every
       net over 85% of the limit, and the lanes' ``rst_half_n`` and
       ``rst_qtr_n`` pins get a buffer beside them
     - Pass-6 read 676 ps of slew on ``test_mode`` at the core mux, which
       no repair saw. The lane view times its divided-clock reset pins
       with one slew, and flat timing read 54 to 86 ps less slack than the
       view at the eastern lanes' ``rst_qtr_n``.
   * - The back channel between the two journal pairs holds no cells
     - Pass-6's worst drop (16.2 mV, 18 terminals over 14 mV) lay in that
       6 um channel, on clock buffers between two rows of feed points.

A trial on pass-6's placement (beside the flow) tried a move of the top's
divider, its buffer and its test mux beside the core mux, so that both
trees would share the spine's tap. It put the divided sinks at 1,079 ps:
the divider's QN net also carries its feedback and phase logic, which
stayed at the west edge, and that net is kept free of repair. The move is
not in the flow.

3 Lane
======

The first build, on the files of commit 419b83a, routed with no violation
in three iterations. Its sign-off passed 26 checks and failed ``slack`` on
shift hold at FF alone:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 252 s
         fail hold/shift/FF: -0.001921 ns (at least 0), scan_in[7] to
         u_read_buffer.beat_q[500]_reg/SI; 12 of 6748 endpoints miss,
         by 0.0111 ns in all

The twelve endpoints are port inputs whose budget counts from the mean
arrival at the port registers of the core tree, captured by registers of
the half tree. With ``clk_test`` matched to each mux's functional input at
SS, the half tree's sinks come 20 ps after the reference register's at FF
in shift mode (176.8 against 196.6 ps). The flow repaired hold only in the
functional mode, where ``clk_test`` is held by case analysis, so
``flow/cts_fast.tcl`` gained a third session, shift mode at FF.

With the functional hold margin (10 ps) that session put 210 buffers at
the lane's port inputs for 553 endpoints, and the second build's detailed
route stalled at 103 violations from its tenth iteration on; it was
stopped at the seventeenth. The shift session's margin is now 4 ps, which
took 25 buffers for 62 endpoints (worst shift hold on placement estimates
+1.6 ps before, +4.0 ps after), and the third build went on from there.

The third build routed with no violation in 18 iterations. Its figures,
with pass-6's beside them, are given in the following table. The clock
figures are from the final report (extracted parasitics, SS), the rest
from sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - pass-7
     - pass-6
   * - cells (``placed_cells``)
     - 19,038
     - 19,362
   * - utilization (sign-off basis)
     - 58.6%
     - 58.4%
   * - SLVT share
     - 20.4%
     - 20.0%
   * - sign-off setup slack
     - +12.4 ps
     - +9.5 ps
   * - sign-off hold slack
     - +1.1 ps
     - +3.8 ps
   * - ``clk_core`` sinks behind the pin, mean and greatest
     - 292.6, 298.9 ps
     - 318.1, 324.3 ps
   * - IR drop
     - 0.32% (2.23 mV)
     - 0.27%
   * - power (workload, TT)
     - 10.17 mW
     - 10.26 mW

``signoff run signoff/snap_lane.toml -j 3 --record`` gave **SIGNOFF PASS**
with 27 checks passed and none open. Its mutant score is 93.3%.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 163 s
   PASS  clocks       16 of 16 items passed, 709 s
   PASS  drc          3 of 3 items passed, 2129 s
   PASS  mutants      2 of 2 items passed, 3086 s
   SIGNOFF PASS snap_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

The test muxes' ``clk_test`` inputs took 5, 5 and 6 delay buffers (the
core, half and quarter muxes). ``make checks-lane`` on the final database
passed utilization (57.9%, 58.6% on sign-off's basis), outline and SLVT
share. Its clock-tree check now meets the ``clk_core`` sinks' budget
(307.3 ps against 330 on placement parasitics) and the ``clk_qtr`` sinks'
(317.4 against 320), and still misses the divided roots' (179.7 and
209.0 ps against 120). The scan shift simulation shifted all eight chains
of the final lane (557 cycles).

4 Top
=====

4.1 Flow figures
----------------

The top was built from its floorplan on the third lane's views, with the
lane's later stages held by ``make -o`` once ``flow/cts_fast.tcl`` had
changed for the top (section 2). Its figures by stage, with pass-6's
beside them, are given in the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - pass-6
   * - placement with scan
     - 44,720
     - +11.3
     - -53.8 (44,700 cells)
   * - clock tree, SS repair
     - 47,733
     - +0.4
     - +4.3 (47,600)
   * - hold repair at TT, then FF
     - 51,871 (+1,893, +2,245)
     - hold +4.2 at FF
     - 51,372 (+3,772 at FF)
   * - global route, repair and slew buffers
     - 54,684
     - -35.3, 405 endpoints, TNS -5,064.3
     - -34.9, 462 endpoints

The first build of the top also ran the shift session of the hold repair,
which added 2,562 buffers (shift hold at FF -14.8 ps on placement
estimates before it). Its first global route then slowed to 40 s an
overflow round in its first nine rounds, and it was stopped; the top now
leaves that session out. The second build's first global route took
4 min 42 s with no overflow left (pass-6: 10 min).

At CTS on placement parasitics the top's ``clk_core`` sinks reach
588.1 ps at the latest (pass-6: 629.5 ps), with the lanes' sinks at
527.3 to 529.8 ps (pins at 234.7 to 237.2 ps plus the lane's 292.6 ps);
on the global route's estimates they reach 597.0 ps. The memory clock
pins hang on buffers of their own.

The slew step buffered 837 nets over 272 ps on the global routes, and 35
pins stay over 320 ps on the final global route (pass-6: 12). The worst
are of a kind that a buffer beside the driver does not mend: the two
``wd_in`` pins of the header store on a four-load net 618 um across
(3.07 ns), and ``test_mode`` at lanes 5 to 7 (0.72 to 1.01 ns). On
ASAP7's lower metals such nets need repeaters along their length, which a
repair on placement estimates does not see; ``repair_design
-max_wire_length`` at placement and global route is the next pass's
change.

4.2 Routing, ECO and sign-off
-----------------------------

The route stage read the grt stage's global routes of 61,947 nets and
routed them in 64 iterations (49 minutes at 12 threads, peak 30 GB). One
M2 spacing violation is left, beside the bitmap memory
``u_bitmap5.u_bank0`` on a net of ``u_bitmap5.u_scanner``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22447.
   [INFO DRT-0199]   Number of violations = 3122.
   [INFO DRT-0199]   Number of violations = 1926.
   [INFO DRT-0199]   Number of violations = 96.
   [INFO DRT-0199]   Number of violations = 1.

The ECO's hold session at FF started from -30.4 ps and swapped 372 cells
for slower twins in six rounds, leaving -16.1 ps with 200 or more
endpoints failing. Its setup rounds swapped 511 cells for SLVT and met
setup on the routed extraction (+1.4 ps), and 15 of the 17 drivers of
nets over the slew limit took their SLVT twin. The final top holds 54,684
cells (9.7% SLVT), so the block holds 206,988 (8 x 19,038 + 54,684).

The top was judged by ``signoff run signoff/snap_top.toml --only
slack,electrical,ir,macros -j 6 --out build/signoff/snap_top_p7`` only,
since a full run would not have ended within the session. Drc, lvs,
routing, clocks, the function checks and the rest were not run on this
layout.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 228 s
         fail slew/func/SS: 11 pins over; worst
         u_collection.u_quad0.out_payload_q[235]_reg/D 0.3787 ns
   OPEN  slack        33 of 36 items passed, 228 s
         fail hold/func/FF: -0.016138 ns, u_divider.half_q_reg/QN to
         u_round.command_q[2]_reg/D; 621 of 30814 endpoints miss
         fail hold/shift/TT: -0.010171 ns, sr2_rsp_data[200] to
         u_lane2/sr_rsp_data[200]; 562 of 30876 endpoints miss
         fail hold/shift/FF: -0.020166 ns, sr2_rsp_data[200] to
         u_lane2/sr_rsp_data[200]; 2771 of 30876 endpoints miss
   FAIL  macros       19 of 20 items passed, 293 s
         fail pending/*: nothing fails under the pending row
         snap_top:macros: remove the row

The results are the following.

- Slew. Keeping the grt stage's routes took the pins over the limit at SS
  from 579 to 11 (worst 378.7 ps). The rest are long nets of the
  collection tree.
- IR drop. 2.012% on VDD (14.1 mV, at a clock buffer at x 579.7 um,
  y 147.7 um) and 2.002% on VSS, against 2.0% (pass-6: 2.31% and 2.03%).
  With no cells in the journal back channel, pass-6's hot spot there is
  gone. The worst VDD point now lies in the pin channel between the third
  and fourth journal memories, midway between two rows of feed points,
  and the worst VSS point in the band above the lanes.
- Macros. The top was placed on the lane's final abstract and every item
  of the check passes; its pending row is removed.
- Func hold at FF. The worst paths start at the divider, which sits on the
  raw ``clk_core`` net ahead of the core tree, and end in the round
  controller late in the tree. The placement-stage repair met hold there
  at TT and FF, and the routed clock tree moved the capture later.
- Shift hold. The top's inputs that run straight into the lanes' pins
  (the ``sr*_rsp_data`` buses) miss hold in shift mode at TT and FF. No
  hold repair at the top times the shift mode since its shift session was
  left out (section 4.1).

5 Flat timing
=============

``make flat`` ran on the pass-7 layout with both levels' SPEF (the lane's
stages held by ``make -o``). 6 of its 116 rows miss their targets
(pass-6: 21), given in the following table.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Row
     - Setup (ps)
     - Hold (ps)
     - Skew (ps)
   * - func, SS
     - top's ``clk_core`` group
     - -1.4
     - +20.1
     -
   * - func, SS
     - ``u_lane7`` interface
     - -1.4
     - +63.3
     - -38.3 (100, met)
   * - func, FF
     - top's ``clk_core`` group
     - +165.7
     - -16.1
     -
   * - func, FF
     - ``u_lane0/clk_half`` group
     - +216.0
     - -1.4
     -
   * - func, FF
     - top crossing, ``clk_half`` and ``clk_core``
     - +165.7
     - -5.7
     - 75.5 (80, met)
   * - shift, FF
     - ``clk_test`` group
     - +1,571.5
     - -20.0
     -

Every lane interface meets 100 ps of skew with positive hold in shift mode
at SS and FF, where pass-6 missed hold at all eight (-22.7 to -53.8 ps)
and skew at seven (up to 132.6 ps). The top's crossing meets 80 ps of
skew at FF (75.5 ps, pass-6: 82.5 ps) and at SS (20.8 ps), and misses
hold at FF by 5.7 ps. The setup misses at SS (-1.4 ps) lie beside the
flow's own +1.4 ps on the views.

``make insertion`` on the same layout gave the block's insertion at SS in
the following table.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Greatest
     - Target
   * - top ``clk_core``
     - 12,496
     - 620.1 ps (header store clock pin), 296 sinks over
     - 595 ps, missed
   * - lanes ``clk_core``
     - 2,021 each
     - 583.6 (``u_lane1``) to 593.4 ps (``u_lane5``)
     - 595 ps, met
   * - top ``clk_half``
     - 69
     - 567.4 ps
     - 715 ps, met
   * - lanes ``clk_half`` and ``clk_qtr``
     -
     - up to 599.7 ps
     - 715 ps, met

The trunk reaches the lane pins at 286.6 to 295.6 ps routed (budget
250 ps), so the lanes meet 595 ps by the 27 ps that their own trees gave
up in this pass. Against pass-6 the lanes' sinks came 12 to 17 ps
earlier and the top's latest 29 ps earlier.

6 What was not run, and the next pass
=====================================

``make crossing-report CROSSING_RUN=pass-7`` wrote
``doc/crossing_report.rst`` from this flat summary (50 rows, 2 missed:
the top's crossing hold at FF and ``u_lane7``'s interface setup at SS).
``make check-lane-views`` passed at SS and FF: every lane pin's slack in
the view lies within its tolerance of flat timing, the reset pins within
5.8 ps (pass-6: up to 86.4 ps over at ``rst_qtr_n`` of lanes 5 to 7,
before the buffers beside those pins), and its pending row is removed.

The top's full sign-off run was not made on this layout: drc, lvs,
routing, clocks, crossings, the function checks and the check of levels
were not run, nor were the hand-off views and the top's scan shift
simulation. ``make insertion`` ran
on the flat layout (section 5 of this record gives its rows where it
ended in time). The top's own checks (``make checks-top``) were not run.
CI (``.ci/run`` in a fresh clone of commit 646b0b6, ``env -i``, empty
``HOME``) passed.

The next pass takes the following changes.

1. ``repair_design -max_wire_length`` at placement and global route, for
   the long nets of the collection tree that the slew step's buffer beside
   the driver does not mend.
2. Hold in shift mode at the top, at its inputs into the lanes, without
   the 2,562 buffers of a full shift session: the session restricted to
   the top's ports, or swaps in the routed ECO.
3. The divider's phase paths into the top's ``clk_core`` registers, which
   miss hold at FF after routing.
4. The last 0.01% of IR drop, in the pin channel between the third and
   fourth journal memories and in the band above the lanes.
