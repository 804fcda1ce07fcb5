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
