====================================================================
pass-8: delay cells at the lane inputs, split long wires, wider M5
====================================================================

1 Runs
======

The lane was not rebuilt: its pass-7 build and sign-off stand (its
stages were held by ``make -o`` while the top's changes went in, and none
of the changes below reaches the lane's stages). The top was built from
synthesis with ``make NUM_THREADS=8 grt-top`` and then ``make
NUM_THREADS=12 gds-top`` for detailed routing onwards, on pass-7's lane
views.

Figures at SS are with 5% OCV and setup uncertainty 3% of the period.

2 Changes in the flow for this pass
===================================

The changes answer the causes that pass-7 found (``runs/pass-7.rst``,
sections 4 and 8). Before the build, pass-7's routed top was read again
at FF and TT in both modes, with its extracted parasitics, to place each
miss (probes beside the flow, not committed):

- Of the 621 endpoints under hold at FF in the functional mode, 617 are
  lane pins fed straight from the top's inputs (worst -6.0 ps,
  ``sr5_rsp_data``), 3 are the round controller's command register fed by
  the divider and 1 a register of the AXI port. In shift mode the same
  3,336 input-to-lane paths are the misses (worst -20.2 ps at FF,
  -10.2 ps at TT).
- The setup slack of those paths at SS is 370 ps or more, but for
  ``sr*_rsp_valid`` (60 to 69 ps).
- The 11 pins over the slew limit after routing read 380 to 490 ps on the
  final global routes, behind the BUFx6f that the slew step had put
  beside their drivers, on nets of about 140 um between pins.
- At the worst VDD pin, 11.4 of its 14.1 mV of drop lie in the M6 and M7
  mesh (``scripts/ir_layers.py``).
- The divider path's hold slack was +36.1 ps on placement estimates at FF
  after the hold repair and -16.1 ps routed: its capture clock came 29 ps
  later, its data 25 ps earlier.

The changes are given in the following table.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The top's inputs that run straight into one lane pin take a hold
       buffer (HB4xp67, RVT) as their port buffer, 3,376 of them
       (``block_input_buffer`` and ``block_input_ports`` in
       ``flow/snap_top.config.tcl``, applied in ``flow/place.tcl``);
       ``sr*_rsp_valid`` keeps its BUFx2
     - The hold misses above. The cell adds about 27 ps at FF and 60 ps
       at SS and no cell, where hold buffers beside the lane pins crowded
       the 4 um strip below the lanes and stalled pass-7's first global
       route. A first placement of this pass with the cell on
       ``sr*_rsp_valid`` too missed setup there by 30 ps after the tree,
       so the cell was taken off those eight inputs and the top was
       placed again.
   * - ``repair_design -max_wire_length 100`` at placement and global
       route (top)
     - 764 nets of pass-7's final top spanned more than 100 um between
       pins; on ASAP7's lower metals such a wire breaks the slew limit
       behind any driver.
   * - A second round of the slew step at global route, with its buffer
       midway between the driver and its loads' centre (top)
     - The 35 pins that the first round left over the limit on pass-7's
       global routes, 11 of which broke it after routing.
   * - The top's M5 straps are 0.216 um wide (0.12 before), the next
       width of the kit's table
     - The IR drop figures above: M5 runs parallel to M7 and is the only
       layer that crosses the band above the lanes at full width.
   * - The hold repair after the tree takes 70 ps of hold uncertainty at
       the clock pins of the round controller's command register
     - The divider's path into it lost 52 ps between placement estimates
       and routing; 70 ps covers that and keeps the flow's 10 ps margin.

3 Lane
======

The lane was not rebuilt. Its pass-7 database, views and sign-off
(**SIGNOFF PASS**, 27 checks; ``runs/pass-7.rst``, section 3) stand for
this pass, and the top was built on its views.

4 Top
=====

4.1 Flow figures
----------------

The top's figures by stage, with pass-7's beside them, are given in the
following table (SS, placement estimates up to the tree, global-route
estimates at global route).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - pass-7
   * - placement with scan
     - 45,478
     - -9.9 (1 endpoint)
     - +11.3 (44,720 cells)
   * - clock tree, SS repair
     - 48,448
     - +1.8
     - +0.4 (47,733)
   * - hold repair at TT, then FF
     - 52,557 (+1,900, +2,209)
     - hold +4.6 at FF
     - 51,871 (+1,893, +2,245)
   * - global route, repair and slew buffers
     - 54,987
     - -34.9, 471 endpoints, TNS -5,341.5
     - -35.3, 405 endpoints (54,684)

The placement's ``repair_design`` split 753 nets longer than 100 um with
977 buffers, and the 3,376 port buffers into the lanes became HB4xp67.
The hold repair after the tree added as many buffers as pass-7's
(1,900 at TT, 2,209 at FF): the port delay cells did not take the place
of hold buffers, which lie elsewhere. The first slew round at global route
buffered 443 nets over 272 ps (pass-7: 837), the second 2, and 7 pins
stay over the limit on the final global route (pass-7: 35), the worst the
header store's ``wd_in[62]`` and ``wd_in[63]`` (1.83 ns on a four-load
net; pass-7: 3.07 ns).

The first placement of this pass put the delay cell on ``sr*_rsp_valid``
as well, and its clock tree stage read -29.9 ps of setup on those eight
inputs; it was stopped at global route, the inputs were left out
(section 2) and the top was placed again.

4.2 Routing and ECO
-------------------

The route stage read the grt stage's global routes of 62,259 nets and
routed them with no violation in 36 iterations (59 minutes at 12
threads, peak 30.1 GB; pass-7: one violation left after 64).

The ECO's hold session at FF started from -41.4 ps, swapped 19 cells in
three rounds and left three endpoints at -30.6 ps: the round controller's
command register, on its path from the divider. The hold uncertainty of
70 ps at those clock pins had not moved them in the hold repair after the
tree; the repair added no cell on that branch, whose other inputs carry
the command path with 65 ps of setup at SS. The ECO therefore gained a
step (``flow/eco_insert.tcl``) that puts delay cells on the hold path's
own branch and routes them on the routed database. Its first trial stopped on signal 11 inside the swap session and
a second on RSZ-3017 (the divider's output net is kept from repair);
the third put two HB4xp67 at ``_62000_/B``, the AND-OR gate's input from
the divider, and routed them.

The main ECO session then swapped 668 cells for like footprints (its
setup rounds 659 for SLVT, and 9 drivers of nets over the slew limit),
and setup met on the routed extraction (+0.4 ps at SS). The final top
holds 54,989 cells (10.0% SLVT), so the block holds 207,293
(8 x 19,038 + 54,989).

4.3 Sign-off
------------

``signoff run signoff/snap_top.toml -j 6 --only slack,electrical,ir --out
build/signoff/snap_top_p8q`` on the final top gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 219 s
   OPEN  slack        34 of 36 items passed, 219 s
         fail hold/func/FF: -0.022437 ns, u_register_port.command_q[0]_reg/QN
         to u_round.command_q[0]_reg/D; 3 of 30814 endpoints miss
         fail hold/shift/FF: -0.000941 ns, u_bitmap5.u_merge.g_bank[0].
         write_mask_q[7]_reg/QN to u_bitmap4.u_merge.g_bank[1].
         write_mask_q[2]_reg/SI; 3 of 30876 endpoints miss
   IR drop: 1.90% VDD (13.3 mV), 1.85% VSS (12.9 mV), against 2.0%

The IR check failed there only on its pending row, which was then
removed with the electrical and clocks rows (the clocks check passed on
pass-7's layout: ``--only clocks``, 13 of 14 items and its pending row).
The full run is given in section 6.

The misses have the following causes.

- Func hold at FF. The three endpoints are the round controller's command
  register. Its D pin takes the divider's phase (now behind two delay
  cells) and the register port's command, a ``clk_half`` to ``clk_core``
  crossing; once the divider's branch met hold, the crossing's path became
  the worst there (-22.4 ps, skew 72.6 ps in flat timing). The ECO's
  insertion step saw only the worst path of each endpoint, so it did not
  treat the second branch; a second round of that step is the next change.
- Shift hold at FF. Three scan paths between two bitmap merges miss by
  0.9 ps at most; no hold repair at the top times the shift mode.

``make checks-top`` on the final database passed utilization, outline,
threshold share and the four-state simulation; its clock-tree check read
the top's ``clk_core`` sinks at 587.9 ps at the latest (595, met; pass-6:
629.9 ps) and the lane pins at 234.8 to 237.3 ps, and missed the core
tree's spread (88.6 ps against 80), which stays pending.

5 Flat timing, insertion and lane views
=======================================

``make flat`` ran on the final layouts with both levels' SPEF (stages held
by ``make -o``). 9 of its 116 rows miss (pass-7: 6):

.. code-block:: text

   func  SS  group  u_lane0/clk_half   setup  -42.4  (scan_in[1] to a scan flop's SI)
   func  SS  group  u_lane1/clk_half   setup   -5.2
   func  SS  group  u_lane3/clk_half   setup   -9.7
   func  SS  group  u_lane5/clk_half   setup  -14.8  (sr5_rsp_valid)
   func  SS  group  u_lane6/clk_half   setup  -10.0
   func  SS  group  u_lane7/clk_half   setup  -10.6
   func  FF  group  clk_core           hold   -22.4
   func  FF  crossing top clk_half / clk_core  hold -22.4, skew 72.6 (met)
   shift FF  group  clk_test           hold    -0.9

Every lane interface meets setup, hold and 100 ps of skew in both modes.
The ``scan_in`` ports lie on the west edge, so their delay cells drive
long nets to the lanes (172 ps at SS in the worst path): ``scan_in`` should
not have been among the inputs that take a delay cell. The worst paths of
lanes 1, 3, 6 and 7 are not in the list of 20 that the flat report
keeps; lane 5's is ``sr5_rsp_valid``, which has no delay cell, through the
lane's fan-out buffers into its ``clk_half`` registers, 46 ps worse than
pass-7's group figure; its cause was not found in this pass.

``make insertion`` on the same layouts: the top's ``clk_core`` sinks reach
612.0 ps at the latest (14 of 12,496 over 595 ps; pass-7: 620.1 ps, 296
over); lanes 0 to 3 reach 588.2 to 590.5 ps (met) and lanes 4 to 7 595.7
to 596.4 ps (37 to 114 sinks a lane over), with the trunk at 291.8 to
298.6 ps against 250; divided sinks reach 602.6 ps at most (715).

``make check-lane-views`` failed at SS: 132 lane input pins, the
``wd*_flop_dirty`` buses of all eight lanes, read up to 36.0 ps of
difference between the view's slack and flat timing's, outside 30 ps,
since the delay cells drive them with slower edges than the view's input
slew. FF was not compared. The row ``check_lane_views`` is back in
``signoff/pending``.

The crossing report (``doc/crossing_report.rst``) was regenerated from
this flat timing with ``scripts/crossing_report.py --run pass-8``: 50
rows, 1 missed (the top's crossing hold at FF).

Not run on this layout: ``make views``, the top's scan shift simulation,
the pictures (the committed ones are pass-7's).

6 Full sign-off of the top
==========================

``signoff run signoff/snap_top.toml -j 8 --record`` on the final top, with
the pending rows of section 4.3, gave **SIGNOFF OPEN**: 28 checks pass,
slack alone is open under its row, and drc, lvs, routing, clocks, sdc and
the function checks pass on this layout (pass-6's full run: 23 passed).
The top's power is 247.4 mW in the workload at TT.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  bench        16 of 16 items passed, 197 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  electrical   13 of 13 items passed, 277 s
   OPEN  slack        34 of 36 items passed, 280 s
   PASS  corners      11 of 11 items passed, 281 s
   PASS  crossings    5 of 5 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  power        3 of 3 items passed, 362 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  gatesim      24 of 24 items passed, 1451 s
   PASS  macros       19 of 19 items passed, 1572 s
   PASS  rtl          6 of 6 items passed, 1698 s
   PASS  routing      5 of 5 items passed, 1953 s
   PASS  clocks       13 of 13 items passed, 2783 s
   PASS  exceptions   3 of 3 items passed, 2784 s
   PASS  constrained  19 of 19 items passed, 2784 s
   PASS  sdc          21 of 21 items passed, 2793 s
   PASS  mutants      2 of 2 items passed, 2895 s
   PASS  drc          3 of 3 items passed, 3252 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN snap_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record


7 Next pass
===========

1. The ECO's insertion step in rounds, each treating every failing path
   of an endpoint, for the command register's crossing branch.
2. ``scan_in`` off the delay-cell inputs; its shift hold into the lanes by
   an ordinary hold buffer near the lane pin.
3. The lane view characterized with the delay cells' output slew at its
   data inputs, or a stronger delay cell there, for check-lane-views.
4. The cause of ``sr*_rsp_valid``'s flat setup miss into the lanes'
   ``clk_half`` registers.
5. The trunk to the eastern lanes (298 ps) and the top's latest sinks at
   the header store, for the insertion target.
