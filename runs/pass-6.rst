====================================================================
pass-6: SLVT clock buffers, slew buffers at global route, routed top
====================================================================

1 Runs
======

The lane was rebuilt from nothing with ``make NUM_THREADS=6 lane`` on the
files of commit 527a744 and signed off with ``signoff run
signoff/snap_lane.toml -j 3 --record`` from a copy of that checkout, whose
``build`` pointed at the pass-6 folder (the lock check, which needs the
checkout beside the locked limits, ran from the main checkout).

The top took pass-5's placement (``make -o``), since nothing that
placement reads changed in content apart from the lane's views, which
timing-driven placement reads. Two clock-tree builds were made from it on
the pass-6 lane views, each from a copy of the checkout that carried a
setting for an offset of the top's balance target: 30 ps below the lanes'
sinks (build A) and 0 ps (build B, which balances as the committed flow
does; the setting is not committed, section 4.2). Build A was stopped in
its first global route. Build B was taken through ``make NUM_THREADS=6
build/snap_top/5_2_grt.odb`` and then, from the checkout with the flow
files of commit 527a744, through ``make NUM_THREADS=12
build/snap_top/6_final.gds``, the earlier stages held with ``-o``. The
top's sign-off ran with ``signoff run signoff/snap_top.toml -j 8
--record`` from the checkout, with the lane's sign-off run linked under
``build/signoff/snap_lane`` for its check of levels.

Figures at SS are with 5% OCV and setup uncertainty 3% of the period.

2 Changes in the flow for this pass
===================================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Every clock buffer that the flow adds is SLVT, at both levels: the
       tree builder's buffers and roots, the spines' buffers, the delay
       and tap buffers
     - A buffer's own delay sets most of the insertion (pass-4, section
       4.2). At SS an SLVT buffer is 13 to 15% faster than its LVT twin at
       the same load (BUFx12: 37.2 against 31.4 ps at the table's middle
       entry).
   * - After the global route of a level that repairs on placement
       estimates, each net still over the slew limit on the route's
       estimates gets a BUFx6f beside its driver, and the new nets are
       routed incrementally (``flow/grt.tcl``)
     - Pass-5's 1,142 pins over 320 ps were the two-load nets of x1 scan
       flops on 250 to 400 um of routed wire (pass-5, section 3).

3 Lane
======

The lane's figures, with pass-4's beside them, are given in the following
table. The clock figures are from the final report (extracted parasitics,
SS).

.. list-table::
   :header-rows: 1

   * - Item
     - pass-6
     - pass-4
   * - cells, routed
     - 19,362
     - 19,315
   * - ``clk_core`` sinks, mean and greatest
     - 318.1 and 324.3 ps
     - 352.5 and 357.7 ps (clock-tree stage)
   * - ``clk_half`` and ``clk_qtr`` sinks, greatest
     - 315.7 and 315.0 ps
     - 347.0 and 359.1 ps (clock-tree stage)
   * - sign-off setup and hold
     - +9.5 ps, +3.8 ps
     - +2.7 ps, +2.0 ps
   * - IR drop, VDD and VSS
     - 0.27% (1.87 mV), 0.20%
     - 0.24%, 0.20%
   * - power, workload at TT
     - 10.26 mW
     - 9.23 mW
   * - SLVT share
     - 20.0%
     - 17.2%
   * - utilization
     - 58.4%
     - 58.3%

``signoff run signoff/snap_lane.toml -j 3 --record`` ended as follows:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 758 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1891 s
   SIGNOFF PASS snap_lane: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

The SLVT buffers take 26 to 44 ps off the lane's sinks; the power rises by
1.0 mW, mostly the leakage of the SLVT clock buffers. The lane's own
clock-tree check (placement parasitics) still reads the divided roots at
195.9 and 223.9 ps against the plan's 120 ps, since the divider flop, its
clock buffer and the test mux stay LVT as the RTL instantiates them, and
the ``clk_core`` sinks at 331.8 ps against 330 ps; it stays in
``signoff/pending``.

4 Top
=====

4.1 Flow figures
----------------

Build B's figures by stage are given in the following table, with
pass-5's beside them (the same placement, LVT clock buffers).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - pass-5
   * - placement with scan
     - 44,700
     - -53.8
     - -53.8
   * - clock tree, SS repair
     - 47,600
     - +4.3
     - -5.8
   * - FF hold repair
     - 51,372 (+3,772)
     - hold met at FF
     - 52,148 (+4,225)
   * - global route, repair and slew buffers
     - 53,960
     - -34.9, 462 endpoints, TNS -6,479.8
     - -34.0, 522 endpoints

The first global route needed 51 overflow rounds and 10 minutes and ended
with no overflow. The repair on placement estimates met setup on those
estimates (+0.3 ps). The slew step then found 604 nets over the limit on
the route's estimates and buffered them; after the incremental route 12
pins stay over 320 ps (worst 406 ps), against 1,142 in pass-5:

.. code-block:: text

   [INFO FLW-0062] 604 nets over the slew limit on global-route estimates
   _62123_/A                             320.00  406.20  -86.20 (VIOLATED)
   u_core_mux.u_cell/A1                  320.00  399.41  -79.41 (VIOLATED)

4.2 Clock trees
---------------

``make DATABASE=.../5_cts.odb check-clock-tree-top`` (placement
parasitics, SS) gave the figures of the following table for the two
builds. The lanes' sinks lie 318.1 ps behind their pins (the lane's final
report), so they stand at about 554 ps in both.

.. list-table::
   :header-rows: 1

   * - Item
     - A: top 30 ps below the lanes
     - B: top at the lanes
     - pass-4
     - Budget
   * - trunk to the lane pins
     - 234.4 to 237.5 ps
     - 234.4 to 237.5 ps
     - 270.7 to 273.9 ps
     - 250 ps
   * - top ``clk_core`` sinks, mean
     - 515.3 ps
     - 559.5 ps
     - 626.4 ps
     -
   * - top ``clk_core`` sinks, greatest
     - 585.3 ps
     - 629.5 ps
     - 702.7 ps
     - 595 ps
   * - top ``clk_core`` tree spread
     - 99.9 ps
     - 99.9 ps
     - 110.0 ps
     - 80 ps
   * - hold cells of the FF repair
     - 5,944, 2,373 of them in the lane row
     - 3,772, 51 in the lane row
     - 3,112
     -

Build A meets the block's 595 ps at every sink on these estimates. Its
price is at the lanes' south ports: their budgets count from the top's
mean arrival (``at_mean_arrival clk_core``), which is then 40 ps ahead of
the lanes' capture, so the FF repair put 2,373 hold buffers into the lane
row's channels and the 4 um strip below the lanes. Its first global route
ran 31 overflow rounds in 64 minutes, each slower than the last, and was
stopped. Build B keeps the plain balance, so its top reaches 629.5 ps at a
journal memory's clock pin. The spread of 99.9 ps lies inside the top's
tree, from the port registers of lane 2 (529.6 ps) to the journal column
(up to 629.5 ps), whose sinks sit furthest from the tree's root.

4.3 Routing, ECO and sign-off
-----------------------------

The route stage ran its global route again and then the detailed router,
which ended with no violation after seven iterations in 38 minutes (peak
28 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23760.
   [INFO DRT-0199]   Number of violations = 3558.
   [INFO DRT-0199]   Number of violations = 2171.
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 0.

On the routed extraction setup read -87.6 ps at SS on 479 endpoints (TNS
-8,462.5 ps), against -34.9 ps at global route. The like-footprint ECO
swapped 703 cells for their SLVT twins in two rounds and met setup
(+2.4 ps). Its hold session at FF swapped 68 cells for slower twins and
left 25 endpoints failing, the worst at -26.3 ps. The final top holds
53,960 cells, so the block holds 208,856 (8 x 19,362 + 53,960).

``signoff run signoff/snap_top.toml -j 8 --record`` on the final top gave
the following verdicts.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 93 s
   PASS  crossings    5 of 5 items passed, 194 s
   OPEN  electrical   7 of 13 items passed, 221 s
   OPEN  slack        29 of 36 items passed, 225 s
   PASS  power        3 of 3 items passed, 273 s
   OPEN  ir           0 of 2 items passed, 276 s
   FAIL  macros       18 of 19 items passed, 392 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  routing      5 of 5 items passed, 1592 s
   OPEN  clocks       11 of 13 items passed, 2360 s
   FAIL  sdc          21 of 22 items passed, 2363 s
   PASS  mutants      2 of 2 items passed, 2514 s
   PASS  drc          3 of 3 items passed, 2685 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL snap_top (not signed off): 23 passed; failed: macros, sdc;
   open: ir, slack, clocks, electrical

The sdc check failed only on its pending row, since nothing fails under
it any more (the lanes' views carry the divided-clock arcs); the row is
removed. The macros check failed on the lane abstract (below), which now
has a row of its own. ``signoff run signoff/snap_top.toml --only
macros,sdc`` with the rows changed gave PASS for sdc and OPEN for
macros. The top's power is 248.5 mW in the workload at TT
(pass-3: 235.0 mW), and its clock-pin slew at TT is 74.0 ps against 60 ps
on 11 registers of the journal buffer that hang on one leaf net.

The IR check of that run read the feed points of pass-4's grid, which no
longer lie on the M7 straps ("power.sources: ['M7', 30.78, 26.52] lies on
no wire of VDD"). The points of the banded grid were copied from the pdn
stage's ``power_sources.toml`` into ``signoff/snap_top.toml``, and
``signoff run signoff/snap_top.toml --only ir`` gave 2.31% on VDD
(16.2 mV at x 557.9 um, y 152.6 um) and 2.03% on VSS, against 2.0%. The
worst points lie in the journal column between two rows of feed points;
pass-3 read 5.40% and 5.05%.

The misses have the following causes.

- Slew. 579 pins at SS are over 320 ps (worst 759 ps), 119 of them in the
  collection tree and 191 at the lane ports, where the global route read
  12 after its slew buffers. The detailed router lengthens these nets in
  the band above the lanes past the global route's estimate, and the
  like-footprint ECO inserts no buffer.
- Func hold at FF. The 22 endpoints lie at the top's ``clk_half`` to
  ``clk_core`` crossing, from the register port's ``read_select_q`` and
  ``command_q`` to the round controller. At SS the two trees are
  balanced (crossing skew 46.0 ps), but the divided tree is delayed by
  eight BUFx4 ahead of the divider, whose delay shrinks from SS to FF far
  more than that of the wire-heavy ``clk_core`` spine and tree: at FF the
  register port's clock pin is reached at 284.6 ps and the round
  controller's at 401.7 ps.

  .. code-block:: text

     157.5 ^ u_divider.half_q_reg/CLK (DFFHQNx1_ASAP7_75t_L)
     284.6 ^ u_register_port.read_select_q[0]_reg/CLK (SDFHx1_ASAP7_75t_R)
     401.7 ^ u_round.read_value_q[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
     -26.3   slack (VIOLATED)

- Shift hold. 909 endpoints at SS miss by up to 45.3 ps, the lanes'
  outputs into the top's port registers (``u_lane6/sg_segment[1]`` to
  ``u_port6.beat_segment_q[1]_reg``). The top delays each lane's
  ``clk_test`` pin to its ``clk_core`` twin, but inside the lane
  ``clk_test`` reaches the test muxes without the delay buffers that
  balance the lane's ``clk_core`` ahead of its core mux, so a lane's
  registers launch early in shift mode. The flow repairs hold in the
  functional mode only.
- The lane abstract. The top's placement was held from pass-5, which was
  placed on pass-4's lane abstract; pass-6's abstract differs in the
  obstructions of the six threshold-implant layers only.

5 Flat timing and block insertion
=================================

``make flat``, ``make insertion`` and ``make check-lane-views`` ran on
the pass-6 layout with both levels' SPEF, and ``make crossing-report
CROSSING_RUN=pass-6`` wrote ``doc/crossing_report.rst`` from the flat
summary (50 rows, 1 missed). The flat figures are given in the following
table.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ps)
     - Hold (ps)
     - Skew (ps)
     - Target
   * - lane crossings, clk_half and clk_qtr against clk_core, SS
     - +398.4 to +528.4
     - +56.4 to +60.3
     - 16.0 to 20.0
     - 80, met
   * - lane crossings, FF
     - +567.2 to +621.2
     - +7.3 to +7.9
     - 25.1 to 28.2
     - 80, met
   * - top crossing, clk_half and clk_core, SS
     - +71.6
     - +48.2
     - 46.0
     - 80, met
   * - top crossing, FF
     - +162.2
     - -26.3
     - 82.5
     - 80, missed
   * - lane interfaces, func, SS
     - +5.2 to +174.7
     - +50.1 to +74.1
     - 29.5 to 40.2
     - 100, met
   * - lane interfaces, func, FF
     - +312.5 to +432.2
     - +10.6 to +30.8
     - 26.3 to 30.4
     - 100, met
   * - lane interfaces, shift, SS
     - +4,203.8 to +4,254.1
     - -53.8 to -22.7
     - 95.4 to 132.6
     - 100, missed
   * - top's clk_core group, func, SS
     - +2.4
     - -0.4 (``jn_ready``)
     -
     -

Pass-3's func hold misses at the interfaces of lanes 4 and 5 and in lane
0's ``clk_half`` group are gone: the spines deliver the same clock and slew
to every lane pin.

``make insertion`` gave the block's insertion at SS on the routed layout:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Greatest
     - Target
   * - top ``clk_core``
     - 12,496
     - 649.5 ps (journal memory clock pin)
     - 595 ps, missed
   * - lanes ``clk_core``
     - 2,021 each
     - 600.2 (``u_lane6``) to 605.7 ps (``u_lane4``)
     - 595 ps, missed
   * - top ``clk_half``
     - 69
     - 548.0 ps
     - 715 ps, met
   * - lanes ``clk_half`` and ``clk_qtr``
     -
     - up to 597.1 ps
     - 715 ps, met

The shares: the trunk reaches the lane pins at 278.4 to 282.7 ps on the
routed extraction (236 ps on placement estimates, budget 250 ps), the pins
within 4.3 ps of each other, and the lanes' own trees take up to 323.6 ps
(330). The lanes miss 595 ps by 5 to 11 ps, by the trunk's routed wire.
Against pass-3 the lanes' sinks came 50 ps earlier (655.6 ps) and the
top's 24 ps (673.0 ps).

``make check-lane-views`` compared the view's slack with flat timing at
the 3,520 lane pins at SS. The data pins agree within 8.3 ps (inputs) and
25.6 ps (outputs), but the reset pin ``rst_qtr_n`` of lanes 5 to 7 reads
54.0 to 86.4 ps more slack in the view than flat, outside the 45 ps
allowed for reset pins, and the check fails; it did not reach FF. The
view's reset arcs take one slew at the pin, and the top's ``rst_qtr_n``
net reaches the eastern lanes with slower edges than at pass-3. The flat
setup slack at those pins stays positive (64.7 ps at the least).

6 Routed ECO with inserted cells, a trial
=========================================

An ECO that inserts cells was tried on a copy of the routed top beside the
flow: the like-footprint swaps as in the flow, then a delay cell ahead of
each register endpoint that still missed hold at FF (22 cells), a buffer
beside the driver of each net over the slew limit (304 nets), an
incremental global route, and the detailed router on the 899 touched nets
only, with the nets that a DRT-1231 stop names stripped and routed again.
The stage's own estimates put the 22 endpoints at +10.2 to +19.4 ps of
hold; the three ``scan_out`` misses got no cell. The detailed router then
took memory as for a full route (22.8 GB at 10% of its first iteration)
while the sign-off run and the flat runs held about 20 GB, and the trial
was stopped when the free memory fell under 4 GB:

.. code-block:: text

   [INFO FLW-0049] 22 delay cells, 58 nets to route again
   [INFO FLW-0051] 0 nets left over the slew limit, 841 nets to route again
   [INFO FLW-0053] 899 nets to route, 0 wires removed, 60596 kept
       Completing 10% with 0 violations.
       elapsed time = 00:01:35, memory = 19485.16 (MB).

It was run again once the sign-off runs had ended, with 41 GB free. The
detailed router stopped twice on a pin that the ECO had not touched, each
time after the nets named before had been stripped and routed again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_port6.beat_data_q\[31\]_reg/SE does not have access point
   [INFO FLW-0054] detailed routing attempt 0 took 444 s
   [WARNING FLW-0065] net16064: no access point (DRT-1231), its wire removed and routed again
   [INFO DRT-0199]   Number of violations = 6582.
   [INFO DRT-0199]   Number of violations = 1219.
   [ERROR DRT-1231] Pin u_port4.beat_data_q\[44\]_reg/SI does not have access point
   [INFO FLW-0054] detailed routing attempt 1 took 2411 s

The second attempt routed the scan-enable net again in full and took
40 minutes for two iterations, and the trial was stopped at the start of
the third attempt. The ECO is therefore not in the flow, and the stops
on untouched pins of the lane ports' scan flops are its next question.

7 What was not run
==================

The scan shift simulation ran on both final databases and shifted all
eight chains of each level. ``make views VIEWS_RUN=pass-6`` wrote and read
back the hand-off views of this layout; its manifest (SHA-256 shortened
here, bytes) names commit 04be503 with uncommitted records beside it:

.. code-block:: text

   snap_lane.gds        7bad9fa5bc6ddf07   29,294,700
   snap_lane.v          839af8065fff7eba    2,231,275
   snap_lane.lvs.v      ebbdae813d422c2b    4,313,282
   snap_lane.spef       ee88ab5a586bab26   36,180,043
   snap_lane.func.sdc   d38797e98ec7d18c        6,701
   snap_lane.shift.sdc  e5fd7242939f6a28        5,485
   snap_top.gds         edc228397c31bc2e  152,519,258
   snap_top.v           37f862f0deb2cab5    7,359,940
   snap_top.lvs.v       017843928a32dd51   23,406,736
   snap_top.spef        1c96f86fefb4bc93  120,516,274
   snap_top.func.sdc    acd7e2be154d98fc       10,189
   snap_top.shift.sdc   a755335889e815a1        6,043
   snap_lane.lef        d74183f1ac6ca123    1,016,495
   snap_lane_SS.lib     13b54e98d8d71dbe    1,486,065
   snap_lane_TT.lib     b48545844229ad77    1,483,882
   snap_lane_FF.lib     1f66ea141c9fa79e    1,482,602

The top's bench, coverage and mutants ran inside its sign-off run.

8 Next pass
===========

1. The lane's ``clk_test`` gets the delay buffers of its ``clk_core``
   ahead of each test mux (as the top's ``test_clock_pairs`` do), so a
   lane launches in shift mode when the top expects it; this needs a lane
   rebuild and sign-off.
2. The top's divided tree is balanced at FF as well as SS: the delay ahead
   of the divider is to be made of the same mix of wire and buffer as the
   ``clk_core`` path, or measured at both corners.
3. A routed ECO that inserts buffers for slew and delay cells for hold,
   with the detailed router run again on the nets that DRT-1231 names.
4. The top is rebuilt from its floorplan on the lane's current abstract.
5. The journal column's drop: feed points or M7 density there.
6. The top's tree spread (99.9 ps) and the routed trunk (280 ps) stand
   between the block and 595 ps.
