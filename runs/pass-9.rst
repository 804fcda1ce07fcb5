====================================================================
pass-9: the routed ECO by launching clock and mode, both levels anew
====================================================================

1 Runs
======

Both levels were built from synthesis in an empty build folder, from the
commits of this pass (``7d2487d`` for the flow, ``635a5fa`` for the top's
constraints and port buffers): ``make NUM_THREADS=8 lane``, then ``make
NUM_THREADS=8 grt-top`` and ``make NUM_THREADS=12 gds-top``. The top's ECO
stopped once and its last step was run again from commit ``41d8fc3``
(section 4.2). The lane's
synthesis, floorplan, placement, trees and global route came out byte for
byte as pass-7's (``cmp`` of each database); its ECO differs (section 3).
The top's synthesis netlist is byte for byte pass-8's.

Figures at SS are with 5% OCV and setup uncertainty 3% of the period.

2 Changes in the flow for this pass
===================================

Before the build, pass-8's routed top was read again at FF with the flow's
extraction, to place the hold misses that its ECO had left (probes beside
the flow, not committed):

- The flow read the register port's path into the round controller's
  command register at -21.0 ps (sign-off: -22.4 ps), but the timer's path
  search, asked for every path of that endpoint, gave only paths launched
  by ``clk_core`` (the divider's, -25.6 to -28.0 ps): an endpoint's paths
  come from the clock of its worst path alone. Searched from ``clk_half``,
  the register port's paths were listed.
- In shift mode at FF the flow read no path under 0 ps, where sign-off
  read -0.9 ps on the scan paths between two bitmap merges (+0.03 ps in
  the flow); 4 shift paths were under 1 ps in the flow, 8 under 2 and 19
  under 4.
- In pass-8's ECO the 659 setup swaps to SLVT came after the hold steps.

The changes are given in the following table.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The routed ECO runs its steps in sessions of their own, setup swaps
       (``flow/eco_setup.tcl``) before the hold swaps
       (``flow/eco_hold.tcl``) and the delay cells
       (``flow/eco_insert.tcl``)
     - No setup swap may speed up a hold path after hold is mended.
   * - The hold steps search each launching clock in turn
       (``flow/eco_paths.tcl``)
     - The first item above.
   * - The delay cells go on every path under 3.0 ps, up to 20 paths an
       endpoint, in the functional mode and from a plan of the shift
       mode's paths written at FF (``flow/eco_shift_plan.tcl``)
     - Sign-off read up to 1.4 ps less hold than the flow; the second
       item above.
   * - ``scan_in``'s functional setup is cut in the top's constraints, as
       ``scan_out``'s is; its hold check stays
     - Pass-8's flat timing missed setup by 42.4 ps from ``scan_in`` into
       u_lane0's ``clk_half`` scan flops, a path that only flat timing
       times: the lane's view has no functional arc at ``scan_in``, whose
       register takes the bit on its scan input in shift mode alone. The
       bench assertion ``scan_en_low_in_func`` covers the cut.
   * - ``sr*_rsp_valid`` takes an SLVT BUFx4f as its port buffer
       (``fast_input_buffer``, ``flow/snap_top.config.tcl``), kept from
       the repairs
     - Pass-8's flat timing missed setup by 5.2 to 14.8 ps in lanes 1, 3,
       5, 6 and 7 from ``sr*_rsp_valid``: the lane counts its 830 ps
       budget from its own pin, and the top's port buffer (BUFx2 LVT,
       61.8 ps at SS) came on top of it. Hold at FF had 12.9 ps (shift)
       and 31.9 ps (func) at the least there.

Before the build, the reworked ECO was tried on pass-8's routed top (its
``6_route.odb``, with pass-7's lane views) in a scratch copy: it put 14
delay cells at 12 pins, on the divider's and the register port's branches
into the command register (two each), on six collection paths, two scan
paths, a memory's write data and two lane inputs, and routed them with no
violation after six iterations. ``signoff run --only slack`` on that
layout then passed every mode and corner: setup +0.38 ps, hold +1.6 ps.
The trial's detailed routing swept the whole die twice (26 and 28 minutes
at 6 threads) before it worked only where violations were.

3 Lane
======

The lane's stages up to global route repeated pass-7's exactly. Its ECO
swapped 49 cells for setup (21 endpoints, SS), found no functional hold
path under 3 ps at FF, and took 43 delay cells on the shift mode's paths
under 3 ps, all at data pins of the read buffer's registers and four gate
inputs, routed with no violation. The final lane holds 19,081 cells
(pass-7: 19,038), 20.4% SLVT.

``signoff run signoff/snap_lane.toml -j 3 --record`` on it gave
**SIGNOFF PASS**, 27 checks passed (not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record):

.. code-block:: text

   setup_slack_ns=0.012519 hold_slack_ns=0.003093 cell_area_um2=2990.2
   power_mw=10.173 wire_length_um=1.3812e+05 die_area_um2=5487.3
   SIGNOFF PASS snap_lane: 27 passed

Setup +12.5 ps and hold +3.1 ps (pass-7: +12.4 and +1.1 ps); IR drop
0.32% VDD (2.23 mV), 0.21% VSS.

``make checks-lane DATABASE=build/snap_lane/6_final.odb`` passed
utilization (58.0%; sign-off's figure 58.7%), outline (52.38 x 104.76 um)
and threshold share (20.4% SLVT); its clock-tree check read the same
figures as pass-7's (``clk_core`` sinks to 307.3 ps, ``clk_qtr`` to
317.4 ps, the divided roots at 179.7 and 209.0 ps against 120), which
stay pending.

4 Top
=====

4.1 Flow figures
----------------

The top's figures by stage, with pass-8's beside them, are given in the
following table (SS, placement estimates up to the tree, global-route
estimates at global route).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - pass-8
   * - placement with scan
     - 45,478
     - -9.9 (1 endpoint)
     - -9.9 (45,478 cells)
   * - clock tree, SS repair
     - 48,426
     - +1.8
     - +1.8 (48,448)
   * - hold repair at TT, then FF
     - 52,535 (+1,900, +2,209)
     - hold +4.6 at FF
     - 52,557 (+1,900, +2,209)
   * - global route, repair and slew buffers
     - 54,988
     - -34.9, 469 endpoints
     - -34.9, 471 endpoints (54,987)

Placement swapped 3,376 port buffers for HB4xp67 and the eight
``sr*_rsp_valid`` port buffers for BUFx4f SLVT. The slew step at global
route buffered 443 nets in its first round and 3 in its second. The
figures follow pass-8's closely: the changes of this pass reach the top's
layout only through the eight port buffers and the lane's new views.

4.2 Routing and ECO
-------------------

The route stage ran 61 iterations in 89 minutes at 12 threads (peak
30.1 GB) and left one violation, a metal spacing on M2 at a pin of
``u_bitmap5.u_bank0.u_macro`` (net11896). The ECO's first step routed
that net again: its detailed routing swept the whole die twice (42
violations after the first sweep) and ended with none, in 47 minutes.

The routed top read -85.4 ps of setup at SS on 358 endpoints before the
ECO (its own extraction). The setup step swapped 687 cells for their SLVT
twins in three rounds and 9 drivers of nets over the slew limit (696 in
all). The hold step at FF started from -38.2 ps, swapped 16 cells and
left -27.5 ps. The plans then held 20 functional paths and 30 shift paths
under 3.0 ps (the shift mode's worst -2.0 ps), and the insertion step
chose 31 pins for 32 delay cells: two at ``_62000_/B`` (the divider's
branch into the round controller's command register), one at
``_62002_/A`` (the register port's branch into it), and others at
collection, bitmap and AXI-port registers, a memory's write data and 16
lane inputs (``sr*_rsp_data``).

Its detailed routing stopped 30 minutes in, in the second optimization
iteration, on DRT-1231 (``u_port7.beat_data_q[139]_reg/SI`` has no access
point), a net that the ECO had not touched, beside a new cell. The step
was changed to route again with that net's wires destroyed (commit
``1c8027a``; its first try looked the pin up by the unescaped name, found
nothing and stopped on FLW-103 at the same point, so commit ``41d8fc3``
looks it up by the database's escaped name first), and ``eco_insert.tcl``
was run again by hand on the same
``6_1_swap.odb`` and plans, followed by the ECO's report block and ``make
NUM_THREADS=12 gds-top`` with both levels' ``6_1_eco.odb`` held by ``make
-o`` (the change acts only when the routing stops, which the lane's ECO
never did; the earlier steps of the top's ECO are unchanged).

4.3 State at the end of this session
------------------------------------

The second run of ``eco_insert.tcl`` (commit ``41d8fc3``) stopped on the
same DRT-1231 at the same point, destroyed the wires of that pin's net
(``_08013_``, FLW-102) and began its routing again in the same session;
it was still routing when this record was written, and the top has no
final database of this pass yet. Sign-off of the top, flat timing,
insertion, the lane-view comparison, the top's own checks, the hand-off
views and the pictures were not run on pass-9's top. The committed
pictures (pass-8's top, pass-7's lane and outlines) and the crossing
report (pass-8) stand, as their titles say. The top's scan shift
simulation ran on pass-9's placement (``make scan-sim-top``, the chains'
order is set there): all 8 chains shift correctly over 5,070 cycles.

5 Prepared for the next pass
============================

Three changes were tried in a scratch copy of the repository on pass-9's
lane. They are committed on the branch ``next-pass`` (commit ``7fe4cf4``),
not on the line that built this pass, since the runs of this pass were
still reading the working tree:

- The insertion step's pin is chosen by the slow corner's setup slack as
  well (a session at SS writes it for every pin of the plans), and of the
  pins that keep setup at both corners the one with the most slack at SS
  takes the cells. On pass-9's routed lane the 56 cells of that trial went
  to the gate inputs before the read buffer's data pins (658 ps of setup
  at SS for the first, against 201 ps at the data pin that pass-9 chose).
- The lane's state-read inputs take 60 ps of allowance for the top's port
  buffer and wire in the lane's functional constraints (890 ps at the
  lane pin), with the allowance 0 in flat timing, where the top's cells
  are present. With it the routed lane's ``clk_half`` group read -7.4 ps
  before its ECO, and after the ECO's swaps and the new pin choice the
  lane view's setup arc at ``sr_rsp_valid`` fell from 441.0 ps (pass-9,
  at a 5 ps edge) to 397.5 ps.
- The lane view's divided-pin checks become tables over the edge at the
  pin (5 to 160 ps), measured by ``scripts/lane_divided_arcs.tcl`` at each
  slew, in place of scalars at an ideal edge: at ``wd_flop_dirty[64]`` the
  setup margin moves by 36.5 ps over that range, the difference that
  check-lane-views found on pass-8's top. Both kinds of view were written
  for pass-7's lane (in scratch folders) and judged by ``make
  check-lane-views`` against flat timing of pass-8's routed top after the
  ECO trial of section 2, on both levels' SPEF: with the scalar views it
  failed at SS as on pass-8 (inputs up to +36.0 / -34.8 ps from flat
  timing); with the tabled views it passed at SS and at FF, every input
  within -10.3 to +11.6 ps at SS and -5.5 to +5.6 ps at FF, outputs and
  resets as before (up to +20.0 ps, output hold allowed 35 ps).

6 Next pass
===========

1. Merge the branch ``next-pass`` (section 5), rebuild both levels, and
   judge check-lane-views with the tabled views against flat timing of
   the new layout.
2. The top: its final database of this pass, if the ECO run ends, and then
   the full sign-off; otherwise the full rebuild of the next pass.
3. The ECO's detailed routing sweeps the whole die twice for any change
   (about 15 minutes each at 12 threads on the top): the last violation
   of the route stage (one M2 spacing at a memory pin) cost the ECO 47
   minutes before its swaps began.

7 Continuous integration
========================

``.ci/run`` in a fresh clone of commit ``7987698``, with ``env -i`` and an
empty HOME (``SIGNOFF_JOBS=4``), passed (rc 0).
