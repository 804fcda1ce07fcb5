==================================================================
pass-14: the repaired RTL laid out again for area and insertion
==================================================================

1 Runs
======

Pass-13 laid out the repaired RTL and the sign-off command passed both
levels, but the layout missed targets that the layout before the repairs
met: the lanes' ``clk_core`` insertion (lanes 4 to 7 over 595 ps in flat
timing), the lane's utilization (63.6% against 58% within 2 points), and
the top's insertion and core tree spread past their best listed figures
(613.2 against 612.6 ps, 86.4 against 84.0 ps). Its top also came from
an ECO resumed by hand at the delay-cell step, and its passing top
sign-off was a run of its own after the supply-strap stage was added.

Pass-14 changes only the flow (commits ``e5278f1`` and ``fb852ea``) and
lays both levels out again in one ``make signoff SIGNOFF_JOBS=8`` run, in
a fresh clone with an empty build folder, at the Makefile's thread counts
(lane 8, top 8 to global route and 12 from routing on).

* Run 1, a clone of ``e5278f1``, started at 23:51 UTC on 2026-12-29. The
  lane's sign-off FAILED in ``rtl`` (section 3), which stopped the run
  while the top was in its clock-tree stage.
* Run 2, a clone of ``fb852ea``, started at 01:12 UTC on 2026-12-30. It
  stopped in the top's global route (section 4.3) and was resumed at
  ``f9fc3f3`` on the same build folder at 03:49 UTC. The session ended
  with the resumed run still in the top's global route, and its build
  folder was not kept.
* Run 3, a clone of ``c907deb`` with an empty build folder, started at
  08:47 UTC on 2026-12-30. It stopped in the top's global route with the
  same error as run 2 (section 5).
* Run 4, a clone of ``69e428c`` with an empty build folder, started at
  03:05 UTC on 2026-12-31 and was moved to ``317080f`` after the lane's
  sign-off. It passed the top's global and detailed routes and stopped
  in the top's ECO with 15 routing violations (section 6). Moved to
  ``9a5b166`` and then ``64c87d5``, on the same build folder, it reached
  SIGNOFF PASS at both levels and ran the own checks (sections 6.4 to
  6.6).

2 Changes and the trials that decided them
==========================================

2.1 Pending rows
----------------

``signoff/pending`` holds the figures of the layout before the repairs
again (commit ``97f521d``): no row for the lanes' insertion or the lane's
utilization, which pass-12 and pass-10 met, and pass-12's figures for the
top's insertion (612.6 ps at 36 sinks) and core tree spread (84.0 ps). On
pass-13's layout the three checks then fail, as they must:

* ``make insertion``: 5 groups failed; ``top_clk_core`` 613.2 ps, worse
  than the row's 612.6 ps; lanes 4 to 7 at 595.4, 595.2, 596.7 and 595.8
  ps in no row.
* ``make check-clock-tree-top DATABASE=build/snap_top/6_final.odb``:
  spread 86.4 ps, worse than the row's 84 ps.
* ``make check-utilization-lane DATABASE=build/snap_lane/6_final.odb``:
  63.6%, in no row.

2.2 Where the lane's area went
------------------------------

The lane's outline (52.38 x 104.76 um, core 5,152.6 um2) is frozen. The
utilization check passes up to 60.0% of the core, 3,091 um2 of cells.
Pass-13's routed lane held 3,277.5 um2. By stage, on its databases
(cells without taps, fill or decap):

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Stage
     - um2
     - Grown by
   * - Synthesis
     - 2,664
     - 3,600 flops (1,050 um2), 1,426 ABC fanout buffers (104 um2), 1,439
       inverters after QN outputs (63 um2)
   * - Floorplan (scan flops)
     - 2,926
     - scan flops for flops (+262)
   * - Placement
     - 3,017
     - port buffers (67 um2), placement's repair (69 um2); most ABC
       buffers taken out by the repair
   * - Clock tree and hold repair
     - 3,231
     - 1,099 hold buffers (80 um2), 372 leaf buffers of about 10 sinks
       each (65 um2), 316 dummy loads (44 um2)
   * - Global route
     - 3,273
     - 486 buffers from the fanout limit of 24 (35 um2)
   * - Routed, ECO
     - 3,277
     - 46 hold delay cells

Synthesis itself has little to give: mapped module by module, ABC's
delay script gave 2,670 um2, its area script 3,134 um2 (upsized to the
833 ps target) and one round of the delay script 2,672 um2. An ABC run
without its fanout buffers gave 2,558 um2, and a redundancy pass on the
flops (``opt_dff -sat``) removed none of the 3,600. Clock gates inferred
by synthesis would take the lane to 2,284 um2, but the requirements put
clock gates behind wrappers in the RTL, and this pass changes no RTL.

2.3 Lane trials
---------------

Each trial ran the lane from synthesis to global route in its own build
folder from a copy of the working tree. Figures are cells at global
route against the frozen core, setup at SS at the stage's end, and the
mean sink arrival of the divided ``clk_half`` tree, which the core tree
is delayed to.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 10 10 12

   * - Trial
     - Settings (each adds to the one before unless said)
     - Cells at global route
     - Setup
     - Overflow
     - clk_half mean
   * - pass-13
     - as signed off
     - 3,272.8 um2 (63.5%)
     - -0.3 ps
     - 192
     - 294.4 ps
   * - X1
     - ABC without fanout buffers, no dummy loads, INVx3 SLVT after the
       divider flops, the balance's last step landing below its target
     - 3,209.7 um2 (62.3%)
     - +2.5 ps
     - 192
     - 291.5 ps
   * - X2
     - leaves of up to 20 sinks; hold repair at TT and FF with HB1 to HB4
     - 3,172.6 um2 (61.6%)
     - +0.8 ps
     - not read
     - 275.9 ps
   * - X3
     - hold margin 5 ps, HB1 and HB2 only, also at SS; fanout limit 32
     - 3,140.8 um2 (61.0%)
     - -1.0 ps
     - not read
     - 275.9 ps
   * - X4
     - flops store their complement; leaves of up to 30 sinks (7 threads)
     - 3,082.4 um2 (59.8%)
     - +5.6 ps
     - 191
     - 278.6 ps
   * - X5
     - X4 with leaves of up to 20 sinks (7 threads)
     - 3,087.9 um2 (59.9%)
     - +4.3 ps
     - not read
     - 276.3 ps

What each step gave:

* Without ABC's fanout buffers the placed lane was only 12 um2 smaller:
  placement's repair had taken most of them out anyway.
* With HB1 to HB4 the repair chose HB4 (0.102 um2) for 628 of its cells,
  and the hold cells' area stayed at 84 um2. With a 5 ps margin and HB1
  and HB2 only, 527 HB2 cells took 38 um2. At FF after the tree, 922
  endpoints were under 10 ps of hold slack; 576 of them met hold with
  the SDC's 10 ps uncertainty and wanted only the repair's margin.
* Leaves of 20 sinks (the builder had chosen 10) halved the leaf buffers
  and took one level out of each tree: the divided trees' mean arrival
  fell by 16 ps, and so does the core tree, which is delayed to it.
* A flop that stores the complement of its register gives the value at
  QN: the inverters after flops fell from 1,439 to 526 and the
  synthesized lane from 2,555 to 2,500 um2. Dividers and synchronizers,
  which the SDC and the crossing check find by name, are mapped as before.
* In X4 the core tree's mean sink arrival landed at 264.3 ps against its
  278.7 ps target: every master of the last step passed the target by
  more than 1 ps, and none was taken. The core tree then runs 14 ps ahead
  of the divided trees; the crossing checks allow 80 ps.

The settings of X4 are committed, at the Makefile's 8 threads.

2.4 The top's memory clock buffers
----------------------------------

In pass-13's top the journal memories 2 and 3 hung on buffers of their
own (BUFx4 SLVT) 14.2 and 23.5 um from their leaves, and reached their
clock pins 19 ps after the latest register of the tree (590.0 ps on
placement parasitics, against 571.0 ps): 54 ps in the buffer alone. They
set both the top's latest ``clk_core`` sink in flat timing (613.2 ps) and
its core tree's spread (86.4 ps). The cts stage now gives such a buffer
the first stronger master of the clock buffer list that brings its pin
within the latest register, or else the fastest one. The cts stage run
again on pass-13's ``5_0_trees.odb`` (a trial folder, 4 threads) sized
both to BUFx12 SLVT: 505.6 and 506.3 ps against 505.5 ps before the
balance, from 524.4 and 525.5 ps.

2.5 Clock balance
-----------------

The balance of the lane's trees added whole delay buffers to the nearest
buffer of its target, and pass-13's core tree ended 4.8 ps past its
divided trees (299.2 against 294.4 ps). It now adds whole buffers only
while one fits below the target, then at most one buffer of the master
that lands nearest the target without passing it by more than 1 ps
(``clock_fine_buffers``).

3 Run 1: the lane
================

The lane went from synthesis to its views in 52 minutes: 15,663
synthesized cells, global route at 3,082.4 um2 of cells (59.8%), setup
+5.6 ps and 191 overflows, detailed route clean, and an ECO of 26 delay
cells with setup +7.5 ps and hold +3.1 ps after it. Its sign-off (``signoff
run signoff/snap_lane.toml -j 4 --record``) passed 25 checks and FAILED
``rtl``::

    fail outputs: 403 of 403 outputs differ from the RTL
    fail registers: 3542 of 3555 registers' next states differ from the RTL

The check pairs the final netlist's registers with the RTL's by name and
compares them from equal start states. The flops that store the
complement of their register still bore the register's name, so every
pair started from opposite values. Renamed ``NAME_n_reg`` in a copy of the
routed database, the same layout passed ``signoff run --only rtl``: 403 of
403 outputs and 3,500 of 3,600 registers proved, the CRC's other 100 on 64
random runs of 20,000 cycles, as in pass-13. Synthesis now gives these
flops that name (``fb852ea``).

The lane's other figures in run 1: ``check_utilization`` 59.9% (3,088.8
um2 of cells, 18,703 instances; passes, at most 60.0%), power 7.95 mW
(pass-13: 11.33 mW), mutants passed (90.0% of the draw ``all`` by the
design's own bench).

4 Run 2
=======

4.1 Lane
--------

Synthesis gave 15,616 cells (3,591 flops storing their complement, named
``NAME_n_reg``). Global route: 3,076.5 um2 of cells (59.7%), setup +0.9
ps. Detailed route clean; the ECO left no hold path under 3.0 ps, setup
+0.9 ps and hold +3.2 ps in the flow's extraction.

The lane's sign-off (``signoff run signoff/snap_lane.toml -j 4 --record``,
run by ``make signoff``) ended **SIGNOFF PASS**, 27 checks, lock compared:
setup +0.9 ps, hold +2.8 ps, power 7.92 mW (pass-13: 11.33 mW), 3,080.1
um2 of cells, 18,669 instances.

``make checks-lane DATABASE=build/snap_lane/6_final.odb`` (the run's
layout, run beside it into a folder of its own) passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pass-13
     - pass-14
   * - Utilization (``check_utilization``, 58% within 2 points)
     - 63.6%, failed
     - 59.8%, passed
   * - clk_core sinks from the lane's pin (budget 330 ps)
     - to 305.5 ps
     - 273.9 to 288.1 ps
   * - clk_half tree, mean and latest
     - 290.1, 294.6 ps (final report)
     - 276.9, 287.0 ps (final report)
   * - clk_half root (budget 120 ps, listed)
     - 172.1 ps
     - 170.8 ps
   * - clk_qtr root (budget 120 ps, listed)
     - 205.4 ps
     - 194.2 ps

4.2 Top, to the clock tree
--------------------------

The lane's mean ``clk_core`` insertion fell from 298.1 to 275.3 ps, so the
top's trees were balanced to 509.1 ps at the lanes' sinks (pass-13: 531.9
ps), with two delay buffers on the core tree (pass-13: three). The memory
clock buffers of the journal memories 2 and 3 were sized to BUFx12 SLVT
(500.6 and 501.2 ps against the latest register's 498.6 ps; 519.4 and
520.4 ps with BUFx4). ``make check-clock-tree-top`` on the run's
``5_cts.odb`` (placement parasitics) passed: the core tree spreads 62.0 ps,
from 485.5 to 547.5 ps (pass-13's final top: 86.4 ps; the target is 80),
and the latest ``clk_core`` sink is at 547.5 ps (pass-13 at the same
stage: 592.8 ps).

4.3 Top, global route
---------------------

The first global route had no overflow; setup read -197.2 ps before the
repair, which put 2,184 buffers in 789 nets and repaired 1,788 endpoints.
The incremental route after it stopped the run at 03:37 UTC::

    [ERROR GRT-0183] Net net6198: heap underflow during 3D maze routing.
    Error: grt.tcl, 108 GRT-0183

Commit ``f9fc3f3`` made the incremental route after the repair fall back
to a full route, and the run's clone was brought to it and ``make signoff
SIGNOFF_JOBS=8`` started again on the same build folder at 03:49 UTC. That
mend was misplaced: the top sets ``repair_on_placement``, so the route
after its repair is already a full route, and the error came from that
route (run 3, section 5). The resumed run was still in the top's global
route when the session ended; its build folder did not survive, and its
end was not seen.

5 Run 3
=======

5.1 Lane
--------

A clean clone of ``c907deb``, ``make signoff SIGNOFF_JOBS=8`` from 08:47
UTC. The lane's views were written at 09:56 UTC, and its sign-off gave
**SIGNOFF PASS**, 27 checks, with the same 17 figures as run 2 (15,616
synthesized cells, 3,080.1 um2 of cells, setup +0.9 ps, hold +2.8 ps,
7.92 mW): the lane repeats exactly.

5.2 Top
-------

The top's floorplan ran at 09:59 UTC, placement ended at 10:36 and the
clock-tree stages at 10:51. Its global route:

* the first route took 76 minutes (``GRT-0303``, 01:15:46): three rounds
  of 50 overflow iterations, each ending with the router giving up the
  tree builder's double-spacing rule on one core-clock spine net
  (``clknet_0_core_clock``, ``clknet_1_0_0_core_clock``, ``core_clock``),
  then no overflow, 969,343 um of wire;
* setup -197.2 ps at SS before the repair (219 endpoints), as in run 2;
  the repair on placement estimates put 2,184 buffers in 789 nets and
  ended at +0.1 ps;
* the full route after the repair stopped the run at about 12:50 UTC::

      [ERROR GRT-0183] Net net6198: heap underflow during 3D maze routing.

The same net as in run 2: the stop repeats.

5.3 Mend and its trial
----------------------

Commit ``54a7183`` takes the tree builder's non-default rule off every
net before the top's first route (``clock_ndr_off`` in
``flow/snap_top.config.tcl``). The grt stage of that commit was run by
hand on run 3's ``5_1_cts_fast.odb`` (8 threads, outside ``make``). The
rule came off 6 nets (the core and half clocks' roots and spines); the
first route took 17 minutes 22 seconds, one round of 18 overflow
iterations, no overflow, 920,723 um of wire, and setup read -197.0 ps at
SS before the repair (156 endpoints). The full route after the repair
passed this time, without GRT-0183; two slew rounds (566, then 5 nets
over 272 ps) followed, and the stage wrote ``5_2_grt.odb`` at 14:35
UTC with setup at -33.0 ps at SS on global-route estimates (561
endpoints; pass-13: -33.5 ps), 60,264 placed cells, 6.3% SLVT, and
``clk_core`` sinks at 518.5 ps mean and 556.4 ps latest. This was one
stage run by hand on a build folder of ``c907deb``, not a ``make signoff``
run.

5.4 What a run takes
--------------------

Run 3 reached the top's global route 2 hours 4 minutes after it started
(lane to views 69 minutes, the top to its clock tree 55 minutes more).
From pass-10 to pass-13 the top's detailed route took 40 to 63 minutes,
its ECO one to three hours, its sign-off 48 to 57 minutes (drc about 54
of them), and the flat timing of the own checks about 80 minutes at 4
threads (pass-11). One ``make signoff`` run is therefore about 7 to 9
hours, and a session is 8: a run started at a session's beginning may
not end within it.

6 Run 4
=======

6.1 Course of the run
---------------------

A clean clone of ``69e428c`` with an empty build folder, ``make signoff
SIGNOFF_JOBS=8`` from 03:05 UTC on 2026-12-31. At 04:42, once the lane's
sign-off had given its verdict, the clone was moved to ``317080f`` with
``git pull --ff-only`` while the top was in its global route, so that the
top's ECO would run with the rerouting of ``flow/eco_route.tcl``. The
files between the two commits feed no stage before the ECO: the bench,
the sign-off's bench list, ``mk/ci.mk``, documents, and
``flow/eco_route.tcl``, which the lane's ECO stage also reads. That stage
was run again at ``317080f`` by hand in a copy of the build folder
(``make build/snap_lane/6_1_eco.odb``, 8 threads) and wrote a database
with the same bytes (MD5 ``b2a420b8...``). The lane's sign-off of this run
is therefore one of ``69e428c``, whose bench list lacks
``test=return_merge``. This is not a run of one commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Lane, to its views
     - Routed at 03:29, ECO to 03:44, views at 04:00 UTC.
   * - Lane sign-off
     - **SIGNOFF PASS**, 27 checks, at 04:42, with the same 17 figures as
       runs 2 and 3 (15,616 cells, 3,080.1 um2, setup +0.9 ps, hold
       +2.8 ps, 7.92 mW); ``runs/signoff.csv`` was rewritten unchanged.
   * - Top floorplan to clock tree
     - 04:01 to 04:38 UTC (placement ended 04:29).
   * - Top global route
     - The rule came off the same 6 nets as in the trial of section 5.3;
       first route 7 minutes 47 seconds, no overflow, 920,723 um; the
       repair put 2,184 buffers in 789 nets; the stage ended at 05:19
       with setup -33.0 ps at SS on global-route estimates, as in the
       trial.
   * - Top detailed route
     - 05:19 to 06:09 UTC, 0 violations after its last iteration,
       775,960 um of wire.
   * - Top ECO
     - The router's last violations: none. Like-footprint swaps: two
       rounds (200 failing endpoints, 529 cells; 9, 27 cells) and 11 SLVT
       drivers, 567 cells, and no endpoint failing setup after them. The
       cells step then found 30 pins over 304 ps of slew: the header
       store's ``wd_in[62]`` and ``[63]`` at 1,175.5 ps, and 28 others
       from 304.1 to 317.5 ps under the kit's limit of 320 ps. It took no
       buffer out, sized no driver and put 4 BUFx12 SLVT repeaters on
       the 458 um line to ``wd_in[62]`` and ``[63]``. Its detailed route
       (64 iterations, 06:30 to 06:56) left 15 violations.
   * - Rerouting, ``317080f``
     - Round 1 destroyed the wires of the 10 nets that the report named
       and routed them again; it left the same 15 violations, byte for
       byte in the report. Round 2 was under way at 07:19 UTC when the
       run was stopped by hand, since the router repeats exactly.

6.2 The 15 violations
---------------------

Eleven shorts, three end-of-line keep-outs on M2 and one cut spacing on
V3, each between a repeater's net (``net19158``, ``net19159`` or
``net19160``) and a net that the ECO did not touch, all between x = 290
and 378 um and y = 119 and 148 um. A session of its own ran the cells
step on ``6_1_setup.odb`` up to its incremental global route and read
the database:

* The driver ``slew_grt_56619152`` (BUFx6f) stands at (133.5, 171.7) um
  and the loads at the header store's pins at (508.8, 68.0) um. The four
  repeaters stand on the straight line between them, at x = 447.2,
  376.2, 290.1 and 212.2 um.
* That line crosses the row of bitmap memories north of the lanes (y =
  118.8 to 140.4 um). The repeater at (376.2, 131.0) stands in the
  10 um channel between ``u_bitmap5.u_bank1`` and ``u_bitmap6.u_bank0``,
  and the one at (290.1, 144.7) at the mouth of the channel between
  ``u_bitmap4``'s two banks, where the merge logic and scanners are
  placed.
* The incremental global route (``-resistance_aware``) gave the repeaters'
  nets guides on M2 to M4 only, each one routing cell wide: ``net19158``
  on M3 up that channel (x = 377.3 to 377.9 um) and on M2 along the
  banks' south edges, ``net19159`` on M4 over ``u_bitmap4`` and
  ``u_bitmap5``. The shorts lie in those guides, against the nets of
  the channel's own registers (``_02114_`` runs on the same M3 column,
  from (377.6, 119.1) to (377.6, 136.3)).

The rerouting of ``317080f`` (first attempt) does not reach this cause:
it changes the nets' wires, not their guides or the repeaters' sites.

6.3 Second attempt: repeater sites clear of the memories
--------------------------------------------------------

A trial by hand, not committed: the cells step of ``dba8a7f`` with each
repeater's point of the line moved north or south, to the nearer point
inside the core, until it was 10 um clear of every hardened block and
memory, which closes the channels between bitmap banks and between the
lane row and the bitmap row. It ran on run 4's ``6_1_setup.odb`` in a
build folder of its own, 12 threads, from 07:33 UTC. The same rule,
run alone on the line's points, moves the three points that fall in the
memories' row or its channels to y = 150.4 um, just north of the
clearance; the trial's own sites were not read back. Its first detailed
route left 16 violations:

* 11 between ``net19157``, the last repeater's net to the header store,
  and its neighbours, on M3 at x = 465.0 um from y = 111.7 to 145.5 um:
  the route now runs down the channel between ``u_bitmap7``'s banks,
  with four shorts against VDD;
* 5 between ``net19159`` and its neighbours on M2 and M3 along y =
  150.4 um, the row where the repeaters now stand.

The violations moved with the repeaters and kept their kind: the new
nets still ran on M2 and M3 through full routing. The trial's reroute
round (with ``dba8a7f``'s ``flow/eco_route.tcl``) left the same 16, and
FLW-0147 ended the rounds there; the step stopped with FLW-0124 at 08:40
UTC. This second attempt does not meet the step's limit (no violation) and was
not committed.

6.4 Third attempt: the constant's loads tied where they stand
--------------------------------------------------------------

The two pins carry a constant. ``rtl/top/journal_buffer.sv`` writes
``hold_entry_q`` with its two top bits at 0, and synthesis maps every
constant of the top to one TIELO and one TIEHI (``hilomap -singleton``
in ``flow/synth.tcl``). Read from run 4's ``6_1_setup.odb``: the net of
``wd_in[62]`` and ``[63]`` (``_40756_``) is driven by
``slew_grt_56619152`` (BUFx6f) at (133.5, 171.7) um, whose input comes
from ``slew_grt_018586`` (BUFx6f) at (3.0, 199.3) um beside the TIELO
``_72030_`` at the west edge. ``_40756_`` also feeds two BUFx2 at x = 1.8
um. The 458 um wire to the header store carries no data, so it needs no
repeater: a tie cell beside the pins serves.

* ``9a5b166``: the cells step gives loads over the slew limit whose net
  comes from a tie cell, through buffers and inverters, a tie cell of
  their own, 1 um outside the load macro's nearest edge. Run 4 was moved
  to it at 09:56 UTC on 2026-12-31 (section 6.5). The tie cell stood at
  (526.50, 105.08) um, beside the header store's pins; the step's
  detailed route, which ended at 10:55 UTC, left 33 shorts, all between ``_40756_`` and ``net19152``, the two halves of
  the rest of the constant's path, on one M2 row at y = 171.76 um from x
  = 3.95 to 131.7 um, every 4 um. 64 iterations did not clear them, the
  reroute round of ``317080f`` left the same 33, and FLW-0147 and
  FLW-0124 stopped the step at 11:35 UTC.
* ``64c87d5``: every load of the constant's net gets a tie cell (one for
  each instance), and the cells that carried the constant, now without
  loads, are removed up the path with their nets (FLW-0149). On run 4:
  3 TIELO (beside the header store and the two BUFx2), and
  ``slew_grt_56619152``, ``slew_grt_018586`` and ``_72030_`` removed.
  The step's detailed route left 9 violations after its first iteration
  and none at its end (12:40 UTC); 0 pins over the slew limit after it,
  setup +1.5 ps at SS before and after.

The first two attempts sought a better route for a long wire; the third
removes the wire. FLW-0124 is unchanged and no limit was eased.

6.5 Course of run 4 after the top's routing
-------------------------------------------

At 09:56 UTC the clone was moved to ``9a5b166`` and ``make signoff
SIGNOFF_JOBS=8`` was started again on the same build folder; at 11:36 it
was moved to ``64c87d5`` and started once more. The stages' stamps are
content hashes, so each time only the stages whose inputs changed ran:
the lane's ECO (every ``flow/eco_*.tcl`` is among its inputs), whose
database had the same bytes both times (MD5 ``b2a420b8...``), so nothing
after it in the lane ran again; the lane's sign-off; and the top from its
ECO on. The top's stages before the ECO are those of the clone of
``69e428c``, whose inputs ``64c87d5`` does not change. This is one
build folder carried through four commits, not a clean run of one
commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - Lane sign-off, ``9a5b166`` and ``64c87d5``
     - **SIGNOFF PASS**, 27 checks, both times, with the same 17 figures
       as runs 2 to 4; ``bench`` 16 of 16 (with ``test=return_merge``).
   * - Top ECO, ``64c87d5``
     - 11:50 to 13:25 UTC. Swaps: 567 cells, no endpoint failing setup
       after them (+1.5 ps). Cells step: section 6.4. Hold: 4
       functional and 20 shift paths under 3.0 ps at FF after the
       threshold swaps, 18 delay cells placed and routed (no
       violation), then none under 3.0 ps. The ECO's last report: setup
       +1.5 ps at SS.
   * - Top supply straps, final, GDS
     - 13:28 to 13:30 UTC.
   * - Top sign-off
     - **SIGNOFF PASS**, 29 checks (not applicable: frozen, antenna,
       rebuilt, faults, record), from 13:30 UTC, ``drc`` the longest
       at 3,251 s. Figures: setup +1.5 ps, hold +2.0 ps, 232.8 mW,
       9,672.2 um2 of cells, 775,196 um of wire, 67,392 timed
       endpoints (``runs/signoff.csv``).
   * - Own checks (``make own-checks``)
     - Ended 14:48 UTC, and ``make signoff`` ended without error.
       ``checks-lane``: utilization 59.8% (passes; 0.2 points of
       margin), divided roots 170.8 and 194.2 ps against 120, within
       their rows. ``checks-top``: core tree spread 62.1 ps (passes; it
       was 86.4 ps on pass-13), X-state and scan shift pass at both
       levels. ``make insertion``: passes with no row: the top's
       ``clk_core`` sinks to 591.9 ps, the lanes' to 572.8 ps, against
       595 ps. ``make flat``: 3 of 116 rows miss (section 6.6).

6.6 Flat timing
---------------

Flat timing of the top with its eight lanes, in ``func`` at SS, misses
setup on ``clk_core`` by 6.4 ps: from ``u_lane0/u_gather_control.
bm_scan_ready_n_reg`` into ``u_bitmap0.u_scanner.out_word_q[5]_reg``
(-6.4 ps) and from ``u_lane1``'s into ``u_bitmap1``'s scanner (-3.8 ps),
12 endpoints under zero in all. The sign-off of the top, which reads the
lane's timing view, passed these paths (+1.5 ps worst). The lane's
launch clock arrives at 561.8 ps through the lane's balance buffers and
the bitmap scanner captures at 485.6 ps after the period, so the path
has 76 ps less than a full cycle. The FF corner and both corners of
``shift`` meet every row. ``make own-checks`` reports flat timing
without judging it; ``make flat-check`` would fail on it, and has no
pending row. It is listed as a miss in the README. ``make -j 2
check-lane-views`` (the views against flat timing at the 7,248 lane
pins, 15:33 to about 17:10 UTC) passed at SS and FF: at SS the view's
output setup slack reads up to 10.6 ps above flat timing
(``u_lane6/bm_set_mask[57]``), inputs from -14.5 to +15.6 ps, within
the check's 30 ps; that margin of the view covers the 6.4 ps that flat
timing misses.

6.7 What stays open
-------------------

No ``make signoff`` run from a clean checkout of one commit has finished.
A clone of ``64c87d5`` (or later) with an empty build folder repeats
run 4's stages with the same inputs; it takes about seven to eight
hours, longer than is left in this session. ``signoff/pending`` loses
the rows of the top's core tree spread and the top's insertion, whose
checks pass on run 4's layout, and its divided-root rows carry run 4's
figures.

7 Continuous integration
========================

``.ci/run`` in a fresh clone of ``3e542cf`` with an empty HOME passed in
20 minutes (02:42 to 03:02 UTC). Two earlier attempts failed and led to
commits of their own:

* ``a46c0f2``: ``check-utilization-lane`` on the lane at global placement,
  55.4% against 58% / 1.0994 = 52.8% within 2 points, with no row left to
  cover it (mended in ``6838ed3``);
* ``6838ed3``: ``check-threshold-test``, whose case no longer made the lane
  exceed the SLVT share, since it swapped only RVT cells (mended in
  ``3e542cf``).

``.ci/run`` in a fresh clone of ``317080f`` (the bench's
``test=return_merge`` and ``make return-merge-test``, the ECO's rerouting)
with ``env -i`` and an empty HOME passed (exit 0) in 29 minutes, 03:45 to
04:14 UTC on 2026-12-31, beside run 4.

``.ci/run`` in a fresh clone of ``a454f10`` (with ``dba8a7f``), with
``env -i`` and an empty HOME, passed (exit 0), 08:18 to 08:43 UTC.

``.ci/run`` in a fresh clone of ``64c87d5`` (the cells step's tie cells),
with ``env -i`` and an empty HOME, passed (exit 0), 13:26 to 13:51 UTC,
beside run 4's top sign-off.

``.ci/run`` in a fresh clone of ``1452e30`` (the records, pending rows and
pictures of run 4), with ``env -i`` and an empty HOME, passed (exit 0),
15:33 to 15:58 UTC.
