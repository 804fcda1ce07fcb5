==================================================================
pass-13: register decode, gather rate, same-word masks, scan pass
==================================================================

1 Runs
======

Four RTL repairs and one flow repair, laid out again at both levels from
synthesis in an empty build folder (``build`` linked to a new cache
folder): ``make -j 2 build/snap_lane/6_final.gds build/snap_top/synth.v``,
then ``make signoff SIGNOFF_JOBS=8``, which builds the lane's views, runs
the lane's sign-off beside the top's build, then the top's sign-off and
the project's own checks. Thread counts are the Makefile's (lane 8, top 8
to global route, 12 from routing on).

2 Changes
=========

The following table lists each repair, the commit and the test that shows
it. Every new test was run on the RTL before its repair (commit
``22332b9``) and failed there, and passes on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 12 34 28

   * - Repair
     - Commit
     - Test
     - Before / after
   * - The register port selects a register by address bits 11:2 in both
       its AW and AR captures; bits 1:0 are unread inputs, allowed with
       that reason in ``signoff/snap_top.toml``
     - ``2f43e19``
     - Top bench, ``test=traffic``: reads of every mapped register with
       bits 1:0 at 1, 2 and 3, and CONTROL writes of 3 and of an abort at
       0x001 to 0x003
     - 21 reads 0 with SLVERR, writes of 3 and aborts SLVERR / every read
       the register's value with OKAY, writes of 3 SLVERR with
       last_control_rejected, aborts OKAY
   * - A read-buffer slot is busy L + 3 ``clk_half`` cycles: the sender
       takes the whole segment from its slot (beat 1 into a register of
       its own) and frees it, the CRC is written on the edge after the
       last beat and ``fill_done`` leaves on that edge, the sender starts
       on any core edge, and the next scanned word is taken while the last
       bit of the current one is offered
     - ``0359221``
     - Lane bench ``test=gather_rate`` at depth 2 (sign-off's bench) and
       at depths 1 and 4 (``make lane-depths``); top bench
       ``test=closing``: the table rows of Specification 8.4
     - Top rows (L = 6, 10, 15, 4) 30.0, 25.3, 24.0, 26.0 / 18.0 core
       cycles per 8 segments each; lane at depth 4 and L = 6 0.286 /
       0.444, at depth 1 and L = 6 0.071 / 0.111 segments a ``clk_half``
       cycle
   * - The set coalescer merges the two writes of a step, and a memory
       write with the flop mask, when their words are equal, in the step
       register; the step reserves one entry for them
     - ``83f2a43``
     - Lane bench ``test=same_word``: 16 steps with two segments of word
       86, 16 with one segment twice
     - two masks of one bit each, 16 of 16 steps / one mask with both
       bits
   * - The scanner asks for the next word once the previous one is
       granted, holding up to three words (output register, two staging
       entries, read-and-clears in flight); a held flop-word mask goes
       ahead of a scanner request that is not due
     - ``2e583d1``
     - Top bench ``test=bank_worst``: clean pre-copy and closing rounds,
       STATUS polled back to back, bound 320 core cycles from the start's
       B transfer
     - 786 and 810 / 276 and 300 core cycles
   * - A pending row covers only the items that it names, at no worse than
       its figures: ``scripts/pending_cover.py`` reads the MISS lines that
       the checks now print, and the make rules of the own checks and of
       ``make insertion`` pass only when every miss has its row
     - ``ac3aef2``, ``aa79409``
     - ``make pending-cover-test`` (in CI), ``make
       check-clock-tree-pending-test``, ``make insertion-pending-test``
     - any judged miss passed under one row of its check / an unlisted
       item, a worse figure and a failure without an item fail
   * - The lane's CRC engine is mapped in an ABC run of its own
       (``synth_separate_modules``)
     - ``e0f9717``
     - ``make synth-lane``
     - 22,852 cells, 3,367 um2 / 18,266 cells, 2,664 um2 (before the
       repairs: 16,481 cells, 2,452 um2)

The one-stage CRC left the flattened lane to ``abc_speed.script``, whose
SOP balancing rebuilt its XOR trees from OA211 and AO211 gates: XNOR2
cells fell from 2,059 to 683 while OA211 and AO211 rose by 4,300, and the
lane would have needed 73% of its fixed core. Mapped on its own, the CRC
takes 2,304 cells, as it does in a synthesis of the engine alone.

3 Checks of the repaired RTL
============================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Lane bench, every run, seeds 1 to 20 (and 1 to 300 after the
       bench's reset window was mended, ``b943716``)
     - pass; before the mend ``quiet_time`` failed for seeds 2, 3, 4, 6,
       10, 11, 14 and 17 (4, 6, 8, 9 and 17 on the RTL of ``22332b9``):
       the bench did not expect a request on the first edge that samples
       ``rst_core_n`` low
   * - Lane coverage and mutants (the lane's sign-off run of section 4)
     - lines 99.1% (429 of 433), branches 98.8% (158 of 160; not
       ``gather_control.sv`` lines 352 to 355); mutants 93.3% of the
       draw ``all`` (28 of 30) and 95.0% of ``control`` (19 of 20), 90.0%
       and 90.0% by the top bench alone; survivors listed in section 6
   * - Murphi model of the bitmap pipeline with the pipelined scanner
       (``35c9e6c``, ``f84d6ed``)
     - no error in 6,128,402 states (333 s at 4 threads, over the plan's
       five minutes), and 3,594,209 states with one staging entry; a copy
       that drops staged words on a stop, one with a single entry and a
       limit of three words, and one with the old bank priority each fail
   * - The bounds that the Interface Specification gives in sections 5.3,
       8.5, 9.4 and 11.3, measured by monitors on every lane and the top
       (benches' runs at depths 1, 2 and 4, seeds 1 to 40)
     - every bound holds at depth 2; ``st_idle`` trailed the owned set by
       9 core cycles at depth 4 after an abort (the section now gives 10
       there); ``st_owned_count`` reached 67 at depth 2 and 69 at depth 4

4 Layout
========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Lane, first layout (die sized from the cells)
     - 54.54 x 109.08 um; sign-off failed its locked goal (die_area_um2
       5949.2, at most 5488); every other check passed
   * - Lane, outline frozen (``frozen_die``), pin band 4 um
     - global route 192 overflows at the pin edge, detailed route clean
       after 7 iterations, ECO setup +6.6 ps; **SIGNOFF PASS**, 27 checks,
       setup +0.9 ps, hold +2.7 ps, 21,467 placed cells, SLVT 16.6%,
       utilization 63.6% (``check_utilization`` misses 58%, listed);
       divided roots 172.1 and 205.4 ps (``make checks-lane`` on the
       signed-off ``6_final.odb``, listed; 178.1 and 208.4 ps on the first
       layout)
   * - Top
     - 50,847 cells placed, setup +23.3 ps at the stage's end; clock tree
       +8.8 ps; global route -203.0 ps before repair, -33.5 ps after
       (60,942 cells, no overflow); detailed route clean after 8
       iterations (40 minutes at 12 threads); ECO and sign-off in
       section 5

5 Top on the repaired RTL
=========================

5.1 ECO
-------

The ECO (``flow/eco.tcl``) took three runs from the routed database. The
first two steps (the router's last violations, none; like-footprint swaps
for setup at SS) were the same in each: -59.4 ps on 610 endpoints, two
rounds of 468 and 391 swaps and 13 SLVT drivers of nets over the slew
limit, to +0.4 ps.

* Scripts of ``33855e2``: the cells step sized ``slew_grt_69419803`` from
  BUFx6f to BUFx12 and put one repeater for ``place6194/A``; routing the
  4 changed nets again moved one ``clk_core`` endpoint
  (``u_collection.u_quad0.out_payload_q[280]``, an LVT and RVT path) to
  -0.4 ps, and the step's guard stopped the run.
* With a second swap step after the cells step (commit ``70f5ce5``): the
  cells step stopped on its own slew guard. ``slew_grt_69419803`` drives
  the header store's ``wd_in[62]`` and ``[63]`` (now a logic net, where
  pass-12 had a tie) across 459 um of low-metal wire from x = 133 um to
  the journal column at x = 509 um, with 82 fF in the extraction; with an
  88 ps edge at the driver the pins read 1,155 ps, and 1,126 ps after the
  sizing.
* With repeaters where the load's edge is over twice the driver's (the
  same commit): four BUFx12 SLVT repeaters on the line to the header store
  and one for ``place6194/A``, 7 nets routed again; the worst setup read
  +0.4 ps before and +0.1 ps after, with no pin over the slew limit, and
  the second swap step changed nothing. The hold steps swapped 3 cells,
  planned 20 functional and 124 shift paths under 3.0 ps at FF (worst
  -11.1 ps in shift mode), and the first delay-cell round placed 118 cells
  at 118 pins, mostly the lanes' ``sr_rsp_data`` pins: 6 of them found no
  site within the legalizer's default reach at the lanes' pin edges, and
  the run stopped there.

The third run was resumed at that delay-cell step, on the databases that
the earlier steps had written (which repeat exactly), with the remaining
steps of ``flow/eco.tcl``, after the step had been given a second
legalization with a reach of 200 x 100 um for cells that find no site
(``70f5ce5``). Both rounds used it: 118 cells routed at 118 pins, then 0
functional and 11 shift paths, 5 cells at 5 pins. The ``sr_rsp_valid``
inputs of lanes 2 to 7 stay at their hold margin with no pin that keeps
setup at both corners, as in pass-12. The final database holds 61,070
cells (7.7% SLVT) and reads +0.1 ps of setup at SS in the flow's
extraction; its latencies at SS are 556.4 ps mean and 613.2 ps latest for
``clk_core`` and 555.1 ps mean for ``clk_half``.

The same scripts ran the lane's ECO again, which wrote a database equal
byte for byte to the signed-off one (SHA-256 ``44103609...``), so the
lane's final stage, views and GDS were not rebuilt.

5.2 Supply straps over the lanes
--------------------------------

The first sign-off of the ECO'd top that counted each lane at its own
run's power (11.33 mW, pass-10: 10.25 mW) failed ``ir`` on VDD: 2.0861%
(14.6 mV) at ``u_lane2``, against 2.0%. Every lane read 14.3 to 14.6 mV
and was worse than any cell of the top (13.3 mV); VSS read 1.8803%. An
earlier run of the same layout had passed ``ir`` at 1.8211% only because
it started before the lane's sign-off report was written, so that the
lanes drew nothing (section 5.5). ``scripts/ir_layers.py`` on that run's
currents put 12.0 mV of the lane pin's 14.1 mV (kit resistances) in the
M6 and M7 mesh between the feed points and 2.1 mV in the lane's own M5
straps below their M6 joins.

The lanes route only up to M5, so the top's M7 over them carries few
signals (324 um of wire over ``u_lane2``, against 2,515 um on M6). A new
stage, ``flow/grid_fill.tcl`` (``6_2_grid.odb``, between the ECO and the
final views), puts a 0.288 um VDD strap in each gap between two M7 straps
over a lane, on the 32 nm grid and at least 80 nm from every signal wire
and via landing, and joins it to each 0.544 um M6 VDD strap that it
crosses with 7 x 3 cuts at the grid's pitch. Runs shorter than 6 um or
with fewer than two joins are left out. The signal routing, the cells and
the netlist are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Straps, length, joins
     - none
     - 390, 38,085 um, 14,417
   * - M7 track share (``scripts/grid_report.tcl``)
     - 65.0%
     - 79.8%
   * - Setup at SS, flow extraction
     - +0.1 ps
     - +0.1 ps
   * - VDD drop, worst lane (``u_lane2``)
     - 14.6 mV
     - 12.5 mV
   * - VDD drop, worst node
     - 2.0861% at ``u_lane2``
     - 1.866% at the journal memory's clock buffer (527.8, 199.5 um)
   * - VSS drop
     - 1.8803%
     - 1.880%

The after figures of the drop come from ``signoff run --only
ir,routing,grid`` on the new layout (a trial folder; grid and ir passed,
the run was stopped in routing) and from the full sign-off of section 5.5.

5.3 Own checks
--------------

``make checks-lane`` on the lane's signed-off ``6_final.odb`` passed with
its two rows open: utilization 63.6% (58), outline and channels, SLVT
16.6%, and the clock tree with the divided roots at 172.1 and 205.4 ps
(120), ``clk_core`` sinks to 305.5 ps (330) and ``clk_qtr`` sinks to
313.2 ps (320).

``make checks-top DATABASE=build/snap_top/6_final.odb`` failed once, as the
repaired rule must: the core tree's spread read 86.4 ps, from
``u_collection.u_pair1.out_payload_q[125]`` at 503.7 ps to the journal
memory ``u_journal_buffer.u_journal3`` at 590.0 ps, worse than the row's
84.0 ps of pass-12. The row now gives pass-13's figure and keeps pass-12's
as the best, and the check passes under it. Utilization (no planned
figure at the top; 54.3% on sign-off's basis), outline (channels 9.972 to
10.000 um), SLVT share (7.7%), the lanes' ``clk_core`` pins (233.3 to
234.6 ps) and both four-state simulations passed.

``make scan-sim`` on both final databases passed: the lane's 8 chains in
585 shift cycles (Icarus) and the top's 8 chains in 5,444 (Verilator).
These runs were on the top before its VDD straps (section 5.2).
``make checks-top`` was run again on the final database with the straps
and gave the same figures; ``make scan-sim`` was not run again, since the
straps change no cell and no signal net.

5.4 Flat timing, insertion and crossings
----------------------------------------

``make flat`` on both levels' final SPEF met all 116 rows, before and
after the VDD straps with the same worst figures (one interface hold moved by 0.1 ps). The worst setup is +0.1 ps
(func, SS, ``clk_core``) and the worst hold +1.8 ps (shift, FF,
``clk_test``). The top's ``clk_half`` to ``clk_core`` crossing reads -14.8
ps of skew at SS and -17.4 ps at FF, and every lane interface meets 100 ps
(to -55.4 ps in func and -66.0 ps in shift, both at SS). The crossing
report (``make crossing-report CROSSING_RUN=pass-13`` with both SPEF
files) has 50 rows, all met.

One ``make flat`` and one ``make crossing-report`` of this pass were
started without ``FLAT_LANE_SPEF`` and ``FLAT_TOP_SPEF``. The first timed
the layout with no wire delays (10 of 45 func rows missed at SS, with
237,864 unannotated drivers); it was stopped, and its tables were
removed. The flat tables did not depend on those settings, so a later run
with the SPEF files would have taken them as current. Each session now
keeps its parasitics and ideal levels in a settings file that is
rewritten only when they change (``mk/flat.mk``). The second run, after
that change, timed the layout again without wire delays and wrote a
report of 17 missed rows that names no parasitics; the report was
discarded and made again from a run with both SPEF files.

``make -j 2 check-lane-views`` passed at SS and FF on the final top, as it
had before the straps: every slack of the lane views lies within 30 ps of
flat timing at the 7,248 lane pins (at SS the inputs from -11.3 ps of
setup at ``u_lane7/bm_scan_index[2]`` to +12.3 ps of hold).

``make insertion`` (before the VDD straps) failed first under the pending rows of pass-12, as the
repaired rule must: the top's row named 36 sinks to 612.6 ps, the new
layout has 3 sinks to 613.2 ps, and lanes 4 to 7, which no row named,
missed 595 ps at their ``clk_core`` sinks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Group
     - Over 595 ps
     - Latest (ps)
     - Sink
   * - top ``clk_core``
     - 3 of 13,696
     - 613.2
     - ``u_journal_buffer.u_journal2.u_macro``
   * - ``u_lane4``
     - 6 of 2,287
     - 595.4
     - ``u_coalescer.bm_set_mask[35]``
   * - ``u_lane5``
     - 5
     - 595.2
     - the same
   * - ``u_lane6``
     - 114
     - 596.7
     - the same
   * - ``u_lane7``
     - 41
     - 595.8
     - the same

Lanes 0 to 3 meet 595 ps (to 593.1 ps) and every divided sink meets 715 ps
(to 605.2 ps). The trunk reaches the lanes' pins at 289.9 to 293.8 ps, a
spread of 3.8 ps (pass-12: 283.8 to 286.0 ps), and the repaired lane's own
tree adds 302.0 to 303.0 ps at its latest sink (pass-12: 293.2 to 295.4
ps, before the gather repair's 256 sender flops). The rows of
``signoff/pending`` now name each of these groups with its figure, and
``make insertion`` passes under them, on the final top with the VDD
straps too, with the same figures. ``make insertion-pending-test``
then failed on both of its bad inputs, as it must: a top SPEF that makes a
``clk_half`` sink late (an item that no row names) and rows tighter than
the figures (``tests/cases/pending_cover/insertion_tight``).

5.5 Sign-off
------------

The top's sign-off (``signoff run signoff/snap_top.toml -j 8 --record``)
took three complete runs and one trial on this layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - Verdict
     - Figures
   * - ECO'd top, started while the lane's run was still going
     - FAIL, 28 passed; failed levels
     - no lane report had judged the GDS yet; power 170.0 mW and VDD drop
       1.82%, both with the lanes at no power
   * - The same, after the lane's run
     - FAIL, 28 passed; failed ir
     - VDD 2.0861% (14.6 mV at ``u_lane2``), VSS 1.8803%; power 260.7 mW
       with each lane at 11.33 mW; setup +0.1 ps, hold +0.4 ps
   * - ``--only ir,routing,grid`` with the VDD straps (trial folder)
     - grid and ir pass; stopped in routing
     - VDD 1.865%, VSS 1.880%
   * - Top with the VDD straps
     - **SIGNOFF PASS**, 29 checks
     - see below

The figures of the passing run are the following.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1490 s
     drop/VDD: 1.8653 % (at most 2), 13.1 mV at clkbuf_macro_u_journal_buffer_u_journal0_u_macro12298
     drop/VSS: 1.8803 % (at most 2), 13.2 mV at clk_core_spine_812310
   setup/func/SS 9.6e-05 ns, u_collection.u_pair1.out_valid_q_reg/QN to u_collection.u_quad0.out_payload_q[280]_reg/D
   hold/shift/FF 0.000516 ns, sr5_rsp_valid to u_lane5/sr_rsp_valid
   mutants all 93.333 % (28 of 30), control 75 % (15 of 20, at least 70)
   coverage lines 99.37 % (947 of 953), branches 98.956 % (379 of 383)
   power total 260.7 mW on the run test=workload, mode func, corner TT
   routing 0 violations, 0 shorts, 0 of 68245 signal nets open
   drc ran 258 rules on 257 of 1281 windows, 0 judged violations
   SIGNOFF PASS snap_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The deck ran on 257 of the die's 1,281 windows, drawn by sign-off, so the
straps were checked only where those windows fell. The top's mutant draw
``control`` caught 15 of 20 (the lane's own run caught 19 of 20); the
survivors are named in the run's notes (``rtl/lane/gather_control.sv``
lines 107, 185, 186 and 112, ``rtl/lane/set_coalescer.sv`` line 272) and
in section 6.

5.6 Views and pictures
----------------------

The pictures of ``doc/images`` come from the final databases of this
pass (``make pictures-lane``, ``make pictures-top`` and ``make
pictures-outline`` with ``PICTURE_RUN=pass-13``); the top's IR map and
power grid were drawn again from the database with the VDD straps and
the passing sign-off run's voltages.

``make views VIEWS_RUN=pass-13`` at commit ``e2f6315`` (a clean
checkout) wrote the 16 hand-off views of both levels from their final
databases, the top's with the VDD straps, and read each back: the GDS in
KLayout, the LEF and the LVS netlists in OpenROAD (276,557 top instances
linked, every supply pin connected), and the netlists, SPEF and SDC in
sta in both modes. ``build/views/MANIFEST.csv`` gives their SHA-256; the
lane's GDS is ``b246c42d...``, the one that the lane's sign-off judged,
and the top's ``1b240181...``.

6 Weaknesses and items open
===========================

* Clock insertion (section 5.4): lanes 4 to 7 and three top sinks over
  595 ps, by at most 1.7 ps in the lanes and 18.2 ps at the journal
  memories. Mending it takes the top's tree or the lane's tree built
  again (the trunk to the east lanes, or the lane's root), which this
  pass did not run.
* The top's core tree spreads 86.4 ps on placement parasitics
  (``check_clock_tree``, 80), worse than pass-12's 84.0 ps; the lane's
  divided roots stand at 172.1 and 205.4 ps (120).
* The lane's utilization is 63.6% in its frozen outline (58%).
* The whole block holds 232,806 placed cells (8 x 21,467 + 61,070), 20.6%
  over the plan's 193,000; the depth stays at 2 with the RTL frozen.
* Three lane mutants survive with no test (``runs/mutants-13.rst``);
  mutant 4 is a real fault that only a simulation with delays would show.
* In zero-delay simulation a divided ``clk_half`` edge follows the
  ``clk_core`` edge that makes it by a delta cycle, so ``clk_half``
  registers that sample ``clk_core`` registers on a coinciding edge (the
  register port's ``rdata_q`` from the round controller's
  ``read_value_q``) see the value after that edge, one core cycle earlier
  than the hardware does. The benches pass either way; no test checks the
  cycle.
* The bitmap-pipeline Murphi model takes 333 s at 4 threads, over the
  plan's five minutes.
* The lane bench's runs other than ``gather_rate`` end on their round
  limit at READ_BUFFER_DEPTH = 1, so ``make lane-depths`` runs only
  ``gather_rate`` at depths 1 and 4.
* The ECO's delay-cell step was resumed by hand at that step in this pass
  (section 5.1); a run from the routed database through ``make`` with the
  committed scripts was not made.
* The top's sign-off left 7 mutants alive: 26 and 27 of the draw ``all``
  (``collection_tree.sv`` line 139, ``bitmap_scanner.sv`` line 189) and
  94, 100, 103, 104 and 109 of ``control`` (``gather_control.sv`` lines
  107, 185, 186 and 112, ``set_coalescer.sv`` line 272). They were not
  studied in this pass and have no new test.
* The VDD straps over the lanes take M7 to 79.8% of its tracks over the
  die, which leaves a later ECO fewer M7 tracks over the lanes. They are
  added after routing, so the router and the ECO never saw them; the
  deck checked them only in the 257 windows that it drew.
* ``flow/snap_top.config.tcl`` still names ``6_1_eco.odb`` as
  ``final_source``; the Makefile's ``FINAL_INPUT`` (``6_2_grid.odb``)
  overrides it, because an edit of the configuration would rebuild the
  whole top.

7 Continuous integration
========================

``.ci/run`` in a fresh clone of commit ``e2f6315`` (``env -i`` with PATH,
FLOW_HOME and PDK_ROOT, an empty HOME, ``SIGNOFF_JOBS=3`` and
``LANE_THREADS=3``, beside the project's own checks) passed in 37
minutes. The later commits change only the run records.
