==================================================================
pass-11: lane views with slew tables and variation at every input
==================================================================

1 Runs
======

The lane kept pass-10's layout: its stages read the same inputs, apart
from the routed ECO's scripts and the floorplan script, whose changes in
this pass concern the top alone. ``flow/floorplan.tcl`` was run again on
the lane by make and wrote a database identical byte for byte to
pass-10's; the lane's ECO was run again with the scripts of commits
``c80ae76`` and ``456db4f`` at 4 threads in a scratch folder
(``LEVEL=snap_lane openroad flow/eco.tcl``): it found no failing setup
path for ``eco_setup_cells.tcl``, no hold path under the threshold in
the second round of delay cells, and wrote a database identical byte for
byte to pass-10's ``6_1_eco.odb`` each time, so make was given ``-o build/snap_lane/6_1_eco.odb`` for
the top's stages. The
lane's views were written again (``make abstract-lane NUM_THREADS=4``).
The top was built from synthesis: ``make NUM_THREADS=8 grt-top``, then
``make NUM_THREADS=12 gds-top``, from commit ``COMMIT``.

Figures at SS are with 5% OCV and setup uncertainty 3% of the period.

2 Changes for this pass
=======================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Every ``clk_core`` data input of the lane view (79 pins) gets its
       setup and hold checks as tables over the input slew (5 to 160 ps),
       measured by ``scripts/lane_divided_arcs.tcl`` as for the
       divided-clock pins, in place of write_timing_model's scalars
       (``scripts/lane_view_arcs.py``)
     - write_timing_model measures a check at an ideal input edge. On
       pass-10's layout the top drove ``sg_ready`` of u_lane0 with a
       102 ps edge, and flat timing found the path from that pin 47 ps
       longer than the view's scalar check allowed: flat timing missed
       setup there by 29.7 ps while the sign-off by the view passed it
       with 17.0 ps.
   * - Every input check table of the view is measured with the lane's
       5% variation on cells and nets
     - A check arc at the top is a constant that the top's derates do not
       reach: without the variation the view left out 5% of the lane's
       paths behind each pin, 34 ps at ``sg_ready`` of u_lane0 (a 422 ps
       data path to a register 253 ps down the lane's tree).
   * - ``make check-lane-views`` compares the lanes' north pins too (the
       ``bm_``, ``sg_``, ``ctl_``, ``st_`` pins and ``div_sync``, by the
       worst path through each pin for each edge), and times both runs
       with 5% variation; ``tests/cases/lane_view_ideal_edge.py`` writes
       the failing case that puts write_timing_model's scalar back at
       ``sg_ready``
     - The check compared the south and reset pins only, so it could not
       see the ``sg_ready`` miss. A pin's slack property in flat timing
       read 37 ps above the worst path through it (u_lane2's
       ``bm_scan_word[20]``, SS), so paths are enumerated.
   * - ``jn_ready`` stands in the middle of the journal pin row
       (``journal_middle_pins``)
     - At the row's east end its 256 registers lay up to the row's width
       from it (pass-10: setup -16.2 ps at SS through 13 stages).
   * - A routed ECO step ``flow/eco_setup_cells.tcl`` after the swaps
       takes out each buffer on a failing setup path at SS whose output
       net holds 3 fF or less (its loads move to its input net in the
       database), sizes up each cell on a failing path whose output edge
       is slower than 60 ps to the same function's cell of at least twice
       the drive, legalizes the sized cells with every other cell locked,
       and routes the changed nets again; the detailed-route retry on
       DRT-1231 moved to ``flow/eco_route.tcl`` for both routing steps
     - Pass-10's ``jn_ready`` paths ran through three BUFx6f in series
       (53 ps), each driving 1.3 to 2.7 fF, with every cell SLVT. On
       pass-10's swapped database the removal alone took out 23 buffers
       and routed 10 nets again; worst setup at SS went from -16.4 to
       +0.9 ps (trial in a scratch folder). The resizer's
       ``remove_buffers`` stopped on GRT-0703 under incremental global
       routing, whether the wires were destroyed first or not. Pass-11's
       global route left three BUFx2 in series, each driving 24 loads of
       the collection tree (30 fF, edges of 165 to 241 ps), on a path at
       -53.7 ps; a like-footprint swap cannot size them.
   * - The top's functional setup cut from ``scan_in`` is taken out;
       flat timing cuts that check itself (reason ``flat_scan_in``)
     - The cut matched no path in pass-10's full sign-off (exceptions
       failed): the lane view has no functional arc at ``scan_in``. The
       lanes' scan flops check setup at SI whatever SE holds, so only
       flat timing needs it; the bench assertion ``scan_en_low_in_func``
       stands for it.

3 Lane
======

The lane's layout, final database and sign-off (**SIGNOFF PASS**, 27
checks, setup +4.6 ps, hold +4.1 ps) are pass-10's (runs/pass-10.rst,
section 3). Its views changed (section 2): the view of SS now gives
``sg_ready`` a setup check of 180.9 ps (fall) at a 5 ps edge and 197.2 ps
at 80 ps, where write_timing_model's scalar read 147.5 ps, and the
divided-clock checks rose by about 18 ps with the variation (``wd_valid[1]``
setup rise at 5 ps: -119.5 ps, pass-10 -137.8 ps).

With pass-10's routed top, ``make check-lane-views`` at SS
(``LANE_VIEW_CORNERS=SS``, the pass-10 netlists and SPEF, the new views)
compared 7,248 lane pins and passed: the view's slack less flat slack lay
within -12.2 and +13.4 ps at the inputs, +9.4 ps (setup) and +24.9 ps
(hold) at the outputs, and -0.2 ps at the resets. ``sg_ready`` of u_lane0
read -10.8 ps by the view against -4.7 ps flat (plain constraints, no
uncertainty). The first such run, which read each north pin's slack from
the pins' slack properties, failed at 1,017 pins; the flat property read
37 ps above the worst path through the pin, and the script now enumerates
paths. The flat session took 80 minutes at 4 threads, most of it in the
north pins' 14,900 path searches (3,728 pins, four each).

4 Top
=====

4.1 Flow figures
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS at SS (ps)
     - pass-10
   * - placement with scan
     - 45,452
     - -28.7, 65 endpoints (``u_round.ctl_abort_q[7]``, and ``jn_ready``
       at -14.5 ps through 5 stages)
     - +6.3 (45,493 cells)
   * - clock tree, SS repair
     - 48,377
     - +4.3
     - +2.1 (48,756)
   * - hold repair at TT, then FF
     - 52,475 (+1,956, +2,142)
     - met
     - 53,013 (+1,957, +2,300)
   * - global route, repair and slew buffers
     - 55,250
     - -53.7, 478 endpoints
     - -32.2, 610 endpoints (55,768)

Global routing cleared its overflow in 13 extra iterations (pass-10: 50)
in 16 minutes, and gave up the clock rule of ``clknet_0_core_clock`` and
``clknet_1_1_0_core_clock`` (GRT-0273); its final congestion is 12.8% in
all (M2 15.9%, M3 16.7%), with no overflow. Its repair started at -336.2
ps on 1,242 endpoints and ended at +0.2 ps on its own estimates; after
the incremental route and the slew buffers (729 nets, then 43) the stage
read -53.7 ps. The worst path, from ``u_port0.beat_valid_q_reg`` into the
collection tree's ``u_pair0.out_payload_q[79]``, runs through three BUFx2
in series that each drive 24 loads (30 fF, edges of 165 to 241 ps); on the
stage's final estimates, sizing up each cell with an edge over 60 ps on
the failing paths (196 cells, a probe on ``5_2_grt.odb``) took WNS to
+0.7 ps. ``jn_ready``, now in the middle of its row, read -25.8 ps through
6 stages (pass-10: -31.2 ps through 14), and the view's tabled checks
made ``u_lane1/sg_ready`` visible at the top (-36.9 ps). The pass went on
to detailed routing at -53.7 ps, with the sizing in the routed ECO
(``eco_setup_cells.tcl``), since a change to the global-route stage would
have routed again from it.

Detailed routing ended with no violation after 5 iterations in 33
minutes at 12 threads (pass-10: 16 iterations, 63 minutes). A first
routing run was ended by the kernel's out-of-memory killer ten minutes
in, while a trial of the ECO step ran beside it (two detailed routers of
26 to 28 GB each on 47 GB); it was started again alone.

4.2 ECO
-------

The first ECO run (scripts of commit ``4e7b782``) read -82.2 ps at SS on
320 endpoints on the routed extraction (pass-10: -83.9 ps on 425). Two
rounds of like-footprint swaps (552 and 53 cells, and 2 drivers of nets
over the slew limit) brought setup to +2.6 ps, so ``eco_setup_cells.tcl``
found no failing path and changed nothing; the weak BUFx2 drivers of
global route had taken their SLVT twins. The hold steps swapped 48 cells
for slower twins (none taken back at SS), planned 47 functional and 49
shift paths under 3.0 ps at FF, and routed 73 delay cells at 66 pins; one
endpoint, ``u_journal_port.out_data_q[58]`` from ``jn_ready`` (-1.6 ps),
had no pin over half a period of FF setup. The ECO ended at +3.0 ps of
setup at SS; 55,323 cells, 9.7% SLVT.

A sign-off run of that layout (``signoff run signoff/snap_top.toml -j 8
--record``), which stopped after 16 of its checks when the process group
that had started it was ended with a check-lane-views run (no verdict, no
record), met setup in every mode and corner and missed hold at FF by
1.6 ps on 4 endpoints in the functional mode (the journal register above,
and ``u_round.read_value_q[6]``, ``[3]`` and ``[7]`` from
``u_register_port.read_select_q[0]`` at -1.0, -1.0 and -0.3 ps) and by
1.0 ps on one in the shift mode. The flow's own extraction of the ECO's
database gave the same four slacks to 0.05 ps, so the misses are the
ECO's own: the three ``read_value`` paths were above the threshold when
the plan was made and fell under it with the first round's cells and
wiring. The ECO was changed (commit ``456db4f``: a second round of plans
and delay cells on a fresh extraction of the first round's database, and
a fallback pin for a path that has none over half a period of FF setup)
and run again from the routed database. The checks that the stopped run
passed (lock, size, placement, structure, design, grid, bench, equiv,
crossings, coverage, parasitics, electrical, corners, lvs) were run again
in the next.

The second ECO run (commit ``456db4f``) repeated the first to its first
round of delay cells, where the fallback put the journal path's cell at
``_61874_/A2`` (261.5 ps of setup at FF, 180.0 ps at SS), for 74 delay
cells at 67 pins. The second round's plan, on a fresh extraction of that
database, held 9 functional paths and no shift path under 3.0 ps at FF,
and took 6 delay cells at 6 pins, among them ``_54620_/A1`` on the
``read_value`` paths. Both rounds routed clean. The ECO ended at +3.0 ps
of setup at SS, and the flow's extraction gave hold at FF in the
functional mode +2.8 ps at worst (``read_value_q[6]``: +21.3 ps, the
journal register: +26.7 ps). The final top holds 55,330 cells, 9.7%
SLVT. The second round's routing log and violation report take the first
round's file names (``reports/eco/detailed_route_hold_0.log``,
``drc_hold.rpt``), so the first round's are overwritten; a weakness of
``eco_insert.tcl`` to be mended with the next change to the ECO.

4.3 Top checks
--------------

``make checks-top DATABASE=build/snap_top/6_final.odb`` passed
utilization, outline, threshold share and the four-state simulation; its
clock-tree check (placement parasitics, SS) read the ``clk_core`` sinks to
582.6 ps at ``u_journal_buffer.u_journal2.u_macro`` (595; pass-10: 598.8
ps) and the core tree's spread at 84.0 ps, from
``u_bitmap1.u_merge.g_bank[1].write_mask_q[20]`` at 498.6 ps to that
memory (80; pass-10: 104.6 ps). The row stays pending.

5 Flat timing, insertion and crossings
======================================

``make flat`` with both levels' final SPEF (pass-11's top, pass-10's
lane): 1 of 116 rows misses (pass-10: 3). Setup and hold meet in every
group, crossing and lane interface of both modes at SS and FF: the
``sg_ready`` paths into u_lane0 and u_lane7 (pass-10: -29.7 and -21.4 ps)
and the ``jn_ready`` paths (pass-10: -17.0 ps) meet; the ``clk_core``
group reads +3.0 ps of setup at SS and +1.4 ps of hold at FF at worst. The miss is the skew of the top's ``clk_half`` to
``clk_core`` crossing at FF, 97.1 ps against 80 (48.5 ps at SS; setup
+151.4 ps, hold +2.8 ps): the ``clk_half`` registers of the register port
sit behind the divider's chain of eight BUFx4 balance buffers, whose
delay scales between the corners otherwise than the ``clk_core`` tree's.

``make insertion`` stopped on its first run: flat timing's own cut from
``scan_in`` had become the last constraint before the clock arrivals were
read from the timer's vertices, and no report had brought them up to
date, so the ``clk_core`` pin read no arrival. ``scripts/flat_insertion.tcl``
now updates the timer first (commit ``3bd48a1``); on pass-10's layout it
gives pass-10's figures again (258 top sinks over 595 ps, 626.0 ps). On
pass-11's layout lanes 0 to 3 meet 595 ps at their ``clk_core`` sinks (to
585.0 ps) and every lane meets 715 ps at its divided sinks (to 625.0 ps),
but lanes 4 to 7 reach 609.5 to 614.1 ps: the trunk to their pins takes
314.6 to 318.5 ps against 289.8 to 290.5 ps to lanes 0 to 3 (budget 250,
pin spread 28.7 ps against 20; pass-10: 288.5 to 299.6 ps, spread 11.0
ps). The top has 1,325 of its 12,496 ``clk_core`` sinks over 595 ps, to
629.6 ps at ``u_journal_buffer.u_journal2`` (pass-10: 258, 626.0 ps). The
row stays pending.

``make -j 2 check-lane-views`` on pass-11's layout passed at SS and FF,
7,248 lane pins each: the view's slack less flat slack lay within -12.9 and
+14.0 ps at the inputs, +9.4 ps (setup) and +24.8 ps (hold) at the outputs
and -0.2 to +0.2 ps at the resets at SS, and within -6.9 and +11.6 ps at
FF. Its failing cases (``make check-lane-views-test``, the new one with
write_timing_model's scalar at ``sg_ready``) were started with the flat
run's ``flat_SS.txt`` copied into their folders, and stopped unfinished:
the target's inner make, which does not inherit ``-o``, began the lane's
ECO again (its stamp lists the changed ECO scripts), and the session had
no time left for it. Neither case was seen to fail in this pass; the
lane's ``6_1_eco.odb`` was left untouched (compared with pass-10's).

The crossing report (``doc/crossing_report.rst``, ``make
crossing-report`` from pass-11's flat summary, commit ``456db4f``) has 50
rows; setup and hold meet at all of them, skew misses at the one above.

6 Full sign-off of the top
==========================

The pending rows ``snap_top:slack`` and ``snap_top:exceptions`` were taken
out first (commit ``abe8625``): a first full run on this layout had
failed its slack check only because nothing failed under the slack row
any more (it was stopped then, so that the row could go). The next full
run (``signoff run signoff/snap_top.toml -j 8 --record``, 48 minutes)
passed 28 checks, among them slack (36 of 36 items), exceptions, clocks,
drc (2,859 s), lvs, routing, ir, power, mutants and gatesim, and ended
**SIGNOFF FAIL** on ``levels`` alone: this pass's build folder held no
sign-off run of the lane, which the check needs to see PASS on the same
GDS. The lane's GDS is pass-10's byte for byte, so pass-10's lane run
(``signoff run signoff/snap_lane.toml -j 3 --record``, SIGNOFF PASS) was
copied into ``build/signoff/snap_lane``, ``signoff run
signoff/snap_top.toml --only levels --out build/signoff/snap_top_levels``
passed, and the full run was started again.

The third full run (``signoff run signoff/snap_top.toml -j 8 --record``,
54 minutes, drc 3,250 s) ended **SIGNOFF PASS**, 29 checks passed (not
applicable: frozen, antenna, rebuilt, faults, record):

.. code-block:: text

   setup_slack_ns=0.002974 hold_slack_ns=0.002816 cell_area_um2=8897.7
   power_mw=248.48 wire_length_um=7.3207e+05 die_area_um2=1.2368e+05
   SIGNOFF PASS snap_top: 29 passed

Setup +3.0 ps and hold +2.8 ps at worst over every mode and corner
(pass-10: -16.2 and +1.2 ps), static IR drop 1.91% on VDD (13.4 mV at
u_lane2) and 1.83% on VSS (12.8 mV), power 248.5 mW, 62,592 timed
endpoints and 28 exceptions (the second run had read a power of
166.5 mW). Its exceptions
check lists the multicycles at the lane pins (lines 106 to 116 of
``constraints/snap_top.func.sdc``) as not proved by sign-off; the
constraints name the bench's assertion that stands for them. The mutants
check passed with two survivors named (26, in the collection tree's
``busy``; 108, in u_lane5's coalescer).

7 Next pass
===========

1. The clock insertion (``flat_insertion``): the trunk to lanes 4 to 7
   took 314.6 to 318.5 ps in pass-11 against 289.8 to 290.5 ps to lanes 0
   to 3 (pass-10: 288.5 to 299.6 ps); read the east spine's buffers and
   wires in ``flow/clock_spine.tcl``'s placement and the route, and the
   journal memories' late clocks (629.6 ps).
2. The skew of the top's ``clk_half`` to ``clk_core`` crossing at FF
   (97.1 ps, 48.5 ps at SS): the divider's branch reaches the register
   port through eight BUFx4 balance buffers and a DFFHQNx1 RVT flop, whose
   delay scales between the corners otherwise than the ``clk_core`` tree's
   BUFx12 and BUFx8 stages; balance that branch with the tree's own cells.
3. The top's tree spread (84.0 ps against 80).
4. Global route: the repair read +0.2 ps on its own estimates and the stage
   -53.7 ps after the incremental route; size the weak drivers on the
   stage's final estimates, as the probe on ``5_2_grt.odb`` did, before
   detailed routing.
5. ``eco_insert.tcl``: name its routing log and reports by round.
6. The lane's divided roots (``snap_lane.check_clock_tree``), and issue 10's
   release once both levels are signed off.

8 Continuous integration
========================

``.ci/run`` in a fresh clone of commit ``db55309`` (``env -i`` with PATH,
FLOW_HOME and PDK_ROOT, an empty HOME, ``SIGNOFF_JOBS=4``) passed, rc 0.
Later commits change records, the pending file, the crossing report and
``scripts/flat_insertion.tcl``, which CI does not run.
