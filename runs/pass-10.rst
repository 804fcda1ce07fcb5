==================================================================
pass-10: delay cells by the slow corner's slack, tabled lane views
==================================================================

1 Runs
======

Both levels were built from synthesis in an empty build folder on a new
machine, from commit ``0bdaeda``: ``make NUM_THREADS=8 route-lane`` and
``make NUM_THREADS=8 lane``, then ``make NUM_THREADS=8 grt-top`` and
``make NUM_THREADS=12 gds-top``. The build folder of pass-9 did not
survive the change of machine, and neither did the branch that held this
pass's changes (section 2), which were written again on ``main``.

Figures at SS are with 5% OCV and setup uncertainty 3% of the period.

2 Changes for this pass
=======================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The routed ECO writes its hold plans per mode in sessions of their
       own (``flow/eco_hold_plan.tcl``; the functional session extracts
       ``6_1_swap.spef`` for the steps after it), a session at SS writes
       the setup slack of every planned pin (``flow/eco_setup_slack.tcl``),
       and ``flow/eco_insert.tcl`` puts a path's delay cells at the pin
       with the most setup slack at SS among those that keep half a period
       of setup at FF and 60 ps a cell plus 20 ps at SS
     - Pass-9's lane took its 43 delay cells at the read buffer's data
       pins (201 ps of SS setup), which raised the lane view's setup arc
       at ``sr_rsp_valid`` from 418 to 439 ps; the gate inputs before them
       had 658 ps (trial on pass-9's lane, runs/pass-9.rst, section 5).
   * - The lane's state-read inputs take a 60 ps allowance for the top's
       port buffer in the lane's functional constraints (890 ps at the
       pin); flat timing sets it to 0, since it times the top's buffer
       itself (``top_port_allowance``)
     - Pass-8's flat timing missed setup by 5.2 to 14.8 ps from
       ``sr*_rsp_valid`` in five lanes: the lane counted its 830 ps from
       its own pin.
   * - The lane view's checks at the divided-clock inputs are tables over
       the pin's transition (5, 20, 40, 80 and 160 ps;
       ``scripts/lane_divided_arcs.tcl``, ``scripts/lane_view_arcs.py``);
       the failing case of check-lane-views (``tests/cases/
       lane_view_wrong_arc.py``) shifts the whole table of
       ``sr_rsp_data[3]``
     - Pass-8's check-lane-views read up to 36.0 ps between the scalar
       view and flat timing at the ``wd*_flop_dirty`` pins, which the
       top's delay cells drive with slow edges; tabled views passed in the
       A/B of runs/pass-9.rst, section 5.

3 Lane
======

Placement read -33.2 ps at SS (28 endpoints, ``clk_core``), global route
-2.5 ps (one endpoint), and detailed routing ended with no violation. The
ECO found setup met after routing (+4.6 ps), swapped no cell, found no
functional hold path under 3 ps at FF and 4 shift paths from
``sr_rsp_data[44]`` into the read buffer (1.5 to 1.9 ps), and put one
delay cell on each at the gate input before the data pin (``_22841_/A1``
and three more, 597 to 599 ps of setup at SS; pass-9 chose the data pins).
Its routing met DRT-1231 once (``u_coalescer.entry_mask_q[56]_reg/SE``),
cleared that net and routed again; the router then left 19 markers, all
between clock nets with a non-default rule at the roots of the lane's
trees (``clknet_0_*``, ``core_clock``) and the M1 and M2 rails, none on a
changed net. A second router session on the untouched ``6_route.odb``
(a probe, stopped part-way) reported 7 such markers by 30% of its first
sweep, where the route stage had ended with none, so the markers come
with a new router session on the clock nets' rule and not from the
delay cells. Sign-off's routing check (which holds such nets to the
LEF's spacing) and its DRC deck pass on the final lane (below).

The final lane holds 19,148 cells (pass-9: 19,081), 20.7% SLVT. The lane
view's setup arc at ``sr_rsp_valid`` at SS now reads 375.8 ps at a 5 ps
edge and 398.8 ps at 160 ps (pass-9: 439 ps, scalar).

``signoff run signoff/snap_lane.toml -j 3 --record`` gave **SIGNOFF
PASS**, 27 checks passed (not applicable: frozen, macros, antenna,
rebuilt, levels, faults, record):

.. code-block:: text

   setup_slack_ns=0.004556 hold_slack_ns=0.004074 cell_area_um2=2992.3
   power_mw=10.252 wire_length_um=1.3952e+05 die_area_um2=5487.3
   SIGNOFF PASS snap_lane: 27 passed

Setup +4.6 ps and hold +4.1 ps (pass-9: +12.5 and +3.1 ps); IR drop
0.39% VDD (2.76 mV), 0.23% VSS; mutants 28 of 30 (93.3%), 86.7% by the
bench that binds at a release (the same figures as pass-6).

``make checks-lane DATABASE=build/snap_lane/6_final.odb`` passed
utilization (58.1%; sign-off's figure 58.7%), outline (52.38 x 104.76 um)
and threshold share (20.7% SLVT); its clock-tree check read ``clk_core``
sinks to 304.8 ps, ``clk_qtr`` sinks to 318.8 ps, crossing spreads 6.4
to 22.4 ps, and the divided roots at 179.2 and 209.1 ps against 120
(pass-9: 179.7 and 209.0), which stay pending.

4 Top
=====

4.1 Flow figures
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS at SS (ps)
     - pass-9
   * - placement with scan
     - 45,493
     - +6.3
     - -9.9 (45,478 cells)
   * - clock tree, SS repair
     - 48,756
     - +2.1
     - +1.8 (48,426)
   * - hold repair at TT, then FF
     - 53,013 (+1,957, +2,300)
     - met
     - 52,535 (+1,900, +2,209)
   * - global route, repair and slew buffers
     - 55,768
     - -32.2, 610 endpoints
     - -34.9, 469 endpoints (54,988)

Global routing took 33 minutes in its first run (pass-9: about 18 for
the whole stage): it needed 50 extra iterations to clear its overflow and
gave up the clock rule of ``half_clock`` and ``clknet_0_half_clock`` to
do so (GRT-0273); its timing before repair read -419.9 ps on 254
endpoints, and -48.8 ps after repair. Its final congestion is 13% in all
(M2 16%, M3 17%), with no overflow. Detailed routing ended with no
violation after 16 iterations in 63 minutes at 12 threads (pass-9: 61
iterations, one violation left).

4.2 ECO
-------

The route left no violation, so the ECO's first step rerouted nothing.
The setup step read -83.9 ps at SS (425 endpoints) and swapped 607 cells
to SLVT (506, 98 and 3 for slew), after which 48 endpoints still failed
with no cell left to swap. The hold step swapped 35 cells for slower
twins at FF (30 instances). A first run of the ECO then read -12.2 ps at
SS at the round controller's ``read_value`` registers, from
``u_register_port.read_select_q[2]_reg``: the hold step had taken
``_54632_`` (AO221x1) from SLVT to RVT, with half a period of setup at FF
on its paths but not at SS. That run was stopped, and a step that takes
back such swaps (``flow/eco_hold_revert.tcl``, commit ``d52db7b``) was
added before the hold plans; the ECO ran again from the routed database.
It took back 4 of the 30 swaps (``_54632_``, ``_54545_``, ``_54549_``,
``_43564_``, all AO221x1 back to SLVT). The hold plans then held 20
functional and 49 shift paths under 3 ps at FF; 57 delay cells went to
53 pins (gate inputs and the output port buffers of the shift paths),
chosen by setup at SS; their routing met no DRT-1231 and ended with no
violation.

The final top holds 55,825 cells, 10.4% SLVT. The ECO's closing report
reads setup -16.2 ps at SS on 48 endpoints and hold +18.0 ps at SS; all
48 are ``u_journal_port.out_data_q[*]`` from the input ``jn_ready``:

.. code-block:: text

   jn_ready (in)          39.8  1015.9   port net of 10.1 fF to wire2331, 64 um north of the pin
   wire2331 ... _61521_  289.7  1305.6   13 SLVT stages to the journal port's 256 registers
   capture clock          1332.4        499 ps of latency, 57 ps before the mean arrival
                                        (556 ps) that the 420 ps port budget counts from
   slack                 -16.4

The pin lies at the die's south-east corner (607.8, 0) and the journal
port's ready logic at x = 530 um; the path's cells are all SLVT, so no
like-footprint swap is left. The miss comes from the layout of this pass
(pass-8's top met setup with the same constraints): the port net of
64 um behind the port's modelled BUFx2 driver, and the journal port's
registers early on the tree.

The lane's ECO was run by the scripts before ``eco_hold_revert.tcl``; its
hold step swapped no cell, so the new step has nothing to take back
there, and the lane's stages were held (``make -o
build/snap_lane/6_1_eco.odb``) while the top's ECO ran again.

4.3 Top checks and scan
-----------------------

``make checks-top DATABASE=build/snap_top/6_final.odb`` passed
utilization, outline, threshold share (10.4% SLVT) and the four-state
simulation; its clock-tree check missed both items (placement
parasitics, SS): the ``clk_core`` sinks reach 598.8 ps at the journal
memory ``u_journal_buffer.u_journal1.u_macro`` (595; pass-8: 587.9 ps),
and the core tree's spread is 104.6 ps, from a bitmap merge register at
494.2 ps to that memory (80; pass-8: 88.6 ps). The row stays pending.
The top's scan shift simulation on this pass's placement (``make
scan-sim-top``) shifts all 8 chains correctly over 5,070 cycles, and the
lane's on its final layout (``make scan-sim-lane
SCAN_LANE_DB=build/snap_lane/6_final.odb``) all 8 chains over 557.

5 Flat timing, insertion, lane views and crossings
==================================================

The flat runs stopped at first on the top's ``scan_in`` setup cut of
pass-9, for which flat timing had no written reason; the reason was
added (commit ``3280a6d``) and the runs repeated. ``make flat`` on the
final layouts with both levels' SPEF (stages held by ``make -o``): 3 of
116 rows miss (pass-8: 9), all func setup at SS:

.. code-block:: text

   func  SS  group      clk_core                               -29.7
   func  SS  interface  u_lane0  clk_core>u_lane1/clk_half     -29.7  skew 77.2 (met)
   func  SS  interface  u_lane7  clk_core>u_lane7/clk_half     -21.4  skew 67.1 (met)

The worst path runs from ``u_port0.sg_ready_q_reg`` through two long
wires of the top (``wire11604`` 99.4 ps, ``wire11603`` 108.2 ps, BUFx6f
LVT and BUFx16f RVT) into u_lane0's hold buffers at ``sg_ready``
(``hold2988`` 66.8 ps) and on to ``u_sender.sg_data[150]_reg``; lane 7's
is the same path from ``u_port7``. The top's own sign-off, which times
the lane by its view, does not list these paths among its misses; the
``sg_ready`` pins are on ``clk_core``, whose arcs are
write_timing_model's own, and check-lane-views compares only the
divided-clock pins. The top's group also holds the ``jn_ready`` paths of
section 4.2 at -17.0 ps. Func hold at FF now meets in every group and at
the top's ``clk_half`` to ``clk_core`` crossing (pass-8: -22.4 ps); shift
meets at SS and FF; every lane interface meets 100 ps of skew.

``make insertion`` on the same layouts: lanes 0 to 3 reach 592.5 to
594.2 ps and lanes 4 to 7 583.5 to 584.1 ps at their ``clk_core`` sinks
(met; pass-8: lanes 4 to 7 over by up to 1.4 ps), divided sinks 609.7 ps
at most (715, met), but the top's ``clk_core`` sinks miss: 258 of 12,496
over 595 ps, the latest the journal memory ``u_journal0`` at 626.0 ps
(pass-8: 14 over, 612.0 ps). The trunk reaches the lane pins at 288.5 to
299.6 ps (250; pin spread 11.0 ps, within 20). The row stays pending.

``make check-lane-views`` passes at SS and FF on this pass's layout with
the tabled views: inputs within -12.2 to +13.5 ps of flat timing at SS
and -6.8 to +6.8 ps at FF, outputs up to +20.6 ps (output hold allowed
35 ps), resets within 0.2 ps (pass-8, scalar views: +36.0 ps, FAIL).

The crossing report (``doc/crossing_report.rst``) was regenerated from
this flat timing (``scripts/crossing_report.py --run pass-10 --commit
3280a6d``): 50 rows, skew within target at all of them, setup missed at
2 (the two lane interfaces above).

6 Hand-off views
================

``make views VIEWS_RUN=pass-10`` wrote the hand-off of both levels from
the final databases at commit ``c05504e`` (clean checkout) and read each
view back; ``build/views/MANIFEST.csv`` lists 16 files.

7 Full sign-off of the top
==========================

``signoff run signoff/snap_top.toml -j 8 --record`` on the final top
(about 60 minutes) gave **SIGNOFF FAIL**: 27 checks passed (drc, lvs,
routing, grid, ir, power, electrical, clocks, crossings, sdc,
constrained, corners, parasitics, equiv, gatesim, bench, coverage,
mutants and the rest), slack open on its pending row, and the exceptions
check failed; not applicable: frozen, antenna, rebuilt, faults, record.

.. code-block:: text

   setup_slack_ns=-0.016243 hold_slack_ns=0.001238 power_mw=248.58
   cell_area_um2=8943.5 wire_length_um=7.3864e+05 timed_endpoints=62592
   FAIL  exceptions   fail paths: 1 of 29 exceptions match no path in any
         mode: set_false_path at constraints/snap_top.func.sdc:194
   SIGNOFF FAIL snap_top (not signed off): 27 passed; failed: exceptions;
   open: slack

The failed exception is the functional setup cut from ``scan_in[*]``
that pass-9 added for flat timing's -42.4 ps (pass-8) from ``scan_in``
into u_lane0's ``clk_half`` scan flops. The sign-off times each lane by
its view, which has no functional arc at ``scan_in`` (the lane's own
constraints hold ``scan_en`` at 0 there), so the cut matches nothing at
the top; pass-9's top never reached sign-off, so this was not seen
before. The path it cuts exists only in flat timing, which points at
flat timing not holding the lanes' scan enables at 0 in the functional
mode; that was not examined in this pass. The row ``snap_top:exceptions``
now stands in ``signoff/pending`` with this cause; the full run above was
made before it, so its verdict is FAIL and not OPEN.

IR drop at the 48 feed points: 1.91% VDD (13.4 mV), 1.83% VSS (12.8 mV),
within 2.0%. The slack-only run beforehand (``--only slack``, its own
``--out``) gave the same slack figures. ``runs/signoff.csv`` was written
by the ``--record`` runs of both levels.

Pictures: ``make pictures-top PICTURE_RUN=pass-10`` wrote the placement
by unit, clock trees, power grid and VDD IR map of this pass; its
global-route congestion map (an OpenROAD GUI session on
``5_2_grt.odb``) did not end within the 30 minutes given to it and was
stopped, so ``doc/images/snap_top_route_congestion.png`` is still
pass-8's.

8 Next pass
===========

1. ``jn_ready`` (sign-off setup -16.2 ps): a strong port buffer placed at
   the pin for this high-fan-out input, and the journal port's registers
   brought to the tree's mean arrival, which is also the top's tree spread
   (104.6 ps against 80) and insertion miss (journal memories to
   626.0 ps).
2. The ``scan_in`` cut: find why flat timing times ``scan_in`` into the
   lanes' scan inputs in the functional mode, hold the scan enables there
   as the lanes' own constraints do, and take the cut out of the top's
   constraints.
3. The ``sg_ready`` paths of flat timing (-29.7 ps): the top's two long
   LVT and RVT wire buffers from ``u_port0``, and the lane's hold buffers
   behind the pin; check-lane-views compares only the divided-clock pins,
   so the clk_core pins' arcs from write_timing_model are not compared
   with flat timing.
4. The ECO step ``eco_hold_revert.tcl`` was seen on the top only; on the
   lane its rerun gave a byte-identical ``6_1_eco.odb`` (a sub-make of
   ``make check-lane-views-test`` that did not inherit the ``-o`` holds
   reran the lane's ECO at 4 threads; the final stage's stamp did not
   change).

9 Continuous integration
========================

``.ci/run`` in a fresh clone of commit ``82c73f4`` (``env -i``, empty
HOME, ``SIGNOFF_JOBS=4``) passed (rc 0) in about 28 minutes, and again in
a fresh clone of commit ``0ac697d`` (the same, without ``PYTHON_EXE`` in
the environment), rc 0. The commits after it change records, pictures and
``signoff/pending`` only; the new row ``snap_top:exceptions`` does not
count in CI's early run of the top, whose exceptions check passes there
since no lane view exists yet.

An early run of the top on this build folder (``--early
build/snap_top/synth.v``, with pass-10's lane views present; its own
``--out``) failed its exceptions check on three cuts that match no path:
the ``scan_in`` cut (line 194) and the two ``scan_out`` cuts (lines 177
and 184), where the full run on the routed top failed on the first
alone. Ordinary pending rows do not count in an early run.
