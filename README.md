# Prairie-SNAP

Prairie-SNAP is the dirty-tracking incremental snapshot engine of one quarter
of the emulation processor. It records the memory writes and dirty flop groups
that eight emulation clusters report on every step in a dirty bitmap of one bit
per 64-byte segment. A copy round scans the bitmap, reads each dirty segment
from its cluster, computes its CRC-32C and streams it with a header to the
DDR5 controller. It is built in ASAP7 at 1.2 GHz as two levels: the lane
partition `snap_lane`, hardened once and placed eight times, and the top
`snap_top` with the bitmaps, the lane arbiter, the journal and the AXI4-Lite
register port, with 21 SRAM macros.

![snap_top after routing, pass-14 run 4: eight lanes in a row, two bitmap memories over each, the journal column at the east](doc/images/snap_top_route.png)

![snap_lane after routing, pass-14 run 4](doc/images/snap_lane_route.png)

**The design is not yet signed off from a clean run.** Run 4 of pass-14
(`runs/pass-14.rst`, section 6) gave SIGNOFF PASS at both levels in one
build folder: the lane with 27 checks, the top with 29, then `make
own-checks` ran to its end and `make signoff` ended without error
(14:48 UTC on 2026-12-31). That build folder was started on a clean clone
of 69e428c and carried through 317080f, 9a5b166 and 64c87d5, each stage
running again only where its inputs changed, so it is not a clean run of
one commit; a clean `make signoff` of the present commit, about seven to
eight hours, has not been run. On run 4's layout the top's insertion
(591.9 ps), the top's core tree spread (62.1 ps) and the lane's
utilization (59.8%) meet their targets, and their checks pass. Flat
timing of the top with its lanes misses setup at SS by 6.4 ps on the
paths from lanes 0 and 1 into the bitmap scanners, which the sign-off,
reading the lane's timing view, passes (`runs/pass-14.rst`, section 6.6).
The table below gives run 4's figures where it names pass-14, and
pass-13's elsewhere.

The RTL was frozen for layout at commit c6ea8c0 and changed after that in
6dda098, 419b83a, and in 2f43e19, 0359221, 83f2a43 and 2e583d1 (with a
comment in 4f73cf2). The lane's outline is the one frozen with it (52.38 x
104.76 um). The ECO (`flow/eco.tcl`) and the top's VDD straps over the
lanes (`flow/grid_fill.tcl`) are scripted stages of the flow that run on
every build.

## Targets and results

The table compares the specification's targets with the figures of
pass-14's run 4 where the Run column says so, and of pass-13 elsewhere
(records in `runs/`). A target that a layout misses is marked so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period | 833.3 ps | lane: sign-off setup +0.9 ps, hold +2.8 ps in every mode and corner; top: sign-off setup +1.5 ps, hold +2.0 ps in every mode and corner; flat timing of the top with its lanes, func at SS: setup -6.4 ps on 12 endpoints from lanes 0 and 1 into the bitmap scanners (**missed** in flat timing) | pass-14 run 4 |
| Placed timing within 5% of the period | WNS >= -42 ps | lane +27.7 ps, top +23.3 ps at placement (ideal clocks) | pass-13 |
| Journal rate | at most 18 cycles per 8 segments | 18.0 (both levels' sign-off bench); the table rows of Specification 8.4 at 18.0 (top bench, `test=closing`) | pass-13 |
| Placed cells, whole block | about 193,000 | 232,806 routed (8 x 21,467 + 61,070), 20.6% over at READ_BUFFER_DEPTH = 2 | pass-13 |
| SLVT share | at most 28% of cells | lane 16.6%, top 7.7% | pass-13 |
| Lane utilization | 58% | 59.8% by `check_utilization` in the frozen outline (the check passes up to 60.0%) | pass-14 run 4 |
| Block aspect, lanes | 3:1, lanes 1:2 | 609.12 x 203.04 um; lane 52.38 x 104.76 um (2.0000:1) | pass-13 |
| Channels | at most 10 um | 9.972 to 10.000 um (check_outline passes) | pass-13 |
| Skew within a level | 80 ps | flat, func: every ratio crossing within 80 ps at SS and FF, the top's clk_half to clk_core crossing at -14.8 ps (SS) and -17.4 ps (FF) (crossing report); top clk_core tree spread 86.4 ps on placement parasitics (check_clock_tree, **missed**); pass-14 run 4: 62.1 ps, the check passes | pass-13, pass-14 run 4 |
| Skew across the hierarchy | 100 ps | flat: every lane interface meets 100 ps in func and shift at SS and FF (to -55.4 ps in func and -66.0 ps in shift, both at SS), and setup and hold meet there | pass-13 |
| Insertion delay | 595 / 715 ps | flat, SS: every clk_core sink meets 595 ps (top to 591.9 ps at a journal memory, lanes to 572.8 ps), every divided sink meets 715 ps (to 577.2 ps); `make insertion` passes | pass-14 run 4 |
| Mutants, coverage | 85% / 90% | lane 28 of 30 (93.3%) and 19 of 20, by the top bench alone 27 of 30 and 18 of 20 (90.0%); top 28 of 30 (93.3%) and 15 of 20 (75.0%); lines and branches 99.1% and 98.8% (lane), 99.4% and 99.0% (top) | pass-13 |
| Lane power | none | 11.33 mW (workload, TT) | pass-13 |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.32% VDD (2.24 mV), 0.24% VSS; top 1.87% VDD (13.1 mV), 1.88% VSS (13.2 mV), each lane at its own 11.33 mW | pass-13 |
| Sign-off | SIGNOFF PASS at both levels from one `make signoff` run, own checks passing, no pending row | **not signed off**: SIGNOFF PASS at the lane (27 checks) and the top (29 checks) in one build folder carried through four commits, not a clean run of one; flat timing misses 6.4 ps; rows stand in `signoff/pending` (the lane's divided roots, the locked size estimate) | pass-14 run 4 |

## Status

What is built and checked:

- RTL of both levels (`rtl/`), the reference model (`model/`), the top
  bench (`tb/snap_top_tb.sv`) and the lane bench (`tb/snap_lane_tb.sv`).
  Bench, coverage and mutants pass at both levels.
- Two Murphi models (`model/murphi/`), run by `make model` outside CI.
- Constraints for the func and shift modes of both levels (`constraints/`).
- The flow (`flow/`): synthesis (the lane's CRC engine mapped in an ABC
  run of its own, and the lane's flops storing the complement of their
  registers), floorplan with scan flops, power grid, placement with
  chain stitching, clock trees balanced by delay buffers, memory clock
  buffers sized to their tree, typical- and fast-corner hold repair, global and
  detailed routing, an ECO on the routed database (the router's last
  violations, like-footprint swaps for setup at the slow corner, short
  repeaters taken out, weak drivers sized up and repeaters on long wires
  over the slew limit, the swaps once more, swaps for hold at the fast
  corner, then routed delay cells on the hold paths that no swap mended,
  in both modes and in two rounds), at the top VDD straps on the free M7
  tracks over the lanes, the final views and the layout
  stream, and the lane's abstract (open pin bands) and timing views, one
  corner a session, each serving both modes. At the top, `clk_core` and
  `clk_test` reach the lanes over spines placed by script
  (`flow/clock_spine.tcl`).
- Both levels laid out from synthesis on the present RTL (run pass-13,
  the flow before commit e5278f1) and streamed to GDS; flat timing of the
  eight lanes with the top on both levels' SPEF (116 rows met), the
  block's insertion from it, and the crossing report
  (`doc/crossing_report.rst`, 50 rows met); the lane views against flat
  timing (`make check-lane-views`, pass at SS and FF on the final top);
  the scan shift simulation of both levels on their final layouts.
- The hand-off views of both levels (`make views VIEWS_RUN=pass-13`),
  written from the routed databases of pass-13 and each read back by the
  tool that consumes it: KLayout for the GDS, OpenROAD for the LEF, the
  Liberty views and the LVS netlists, sta for the netlists, SPEF and SDC
  (`doc/integration.rst`, section 8).
- The project's own checks (`scripts/`, `mk/checks.mk`, `mk/scan.mk`,
  `mk/flat.mk`, `mk/insertion.mk`): utilization, outline and channels,
  SLVT share, clock insertion and skew, a four-state simulation, the scan
  shift simulation, flat timing of the eight lanes with the top, the
  block's insertion delay from flat timing, the lane views against flat
  timing, the crossing report, and the power grid's joins and track
  share. A pending row covers only the misses that it names, at no worse
  than their figures (`scripts/pending_cover.py`). Each check is seen to
  fail on a bad input (`make checks-test`, `make pending-cover-test`,
  `make check-clock-tree-pending-test`, `make scan-sim-test`, `make
  flat-test`, `make insertion-test`, `make insertion-pending-test`, `make
  check-lane-views-test`, `make crossing-report-test`, `make views-test`,
  `tests/cases/grid_unjoined_bank.tcl`).

What is open is listed in `signoff/pending` and in `runs/pass-14.rst`
(section 6). On pass-14's run 4 (`make signoff` carried through commits
69e428c to 64c87d5 on one build folder):

- No clean `make signoff` run of one commit has finished; run 4 is the
  evidence for the present flow.
- Flat timing (`make flat`, func, SS) misses setup by 6.4 ps on 12
  endpoints, from `bm_scan_ready` of lanes 0 and 1 into the bitmap
  scanners' `out_word_q` registers; the sign-off with the lane's timing
  view passes them. `make own-checks` reports flat timing without a
  verdict, and `make flat-check` fails on it; no pending row covers it.
  `make check-lane-views` passes on this layout at SS and FF, but the
  view reads output setup up to 10.6 ps better than flat timing at SS,
  within its 30 ps tolerance, which is how the sign-off passes these
  paths.
- The lane's divided roots stand at 170.8 and 194.2 ps against 120
  (listed).
- The lane's utilization passes by 0.2 points (59.8% against 60.0%).
- The core tree can land up to 14 ps ahead of the divided trees.
- The top's ECO ties constant pins whose net breaks the slew limit beside
  their loads (`flow/eco_setup_cells.tcl`); synthesis still maps each
  constant of a level to one tie cell, which the flow buffers across the
  die until that step.
- The whole block's placed cells are over the plan's 193,000 (pass-13:
  20.6%; pass-14 not counted here).
- Three lane mutants survive with no test (`runs/mutants-13.rst`), and
  seven survive the top's sign-off run (two of the draw `all`, five of
  `control`), which were not studied.
- The locked planned sizes are twice the specification's estimates
  (`locked_cells_estimate`).
- `tests/cases/scan_en_high_in_func.patch` is used by no target.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off; only SIGNOFF PASS counts as signed off. It also needs
Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, whose files are read in place.
`make model` needs the Debian package `rumur`.

## Use

`build/` holds every result. It may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels, the lane through global placement with its checks, the early sign-off of both levels, the floorplan, utilization, outline, SLVT and four-state checks and their failing cases |
| `make gds-lane`, `make abstract-lane`, `make gds-top` | each level to its GDS (the top's through `grid-fill-top`, the VDD straps over the lanes); the lane's LEF and a timing view for each corner |
| `make views VIEWS_RUN=pass-13` | the hand-off views of both levels in `build/views`: GDS, LEF, Liberty, netlists, SPEF and self-contained SDC, each read back by its tool, and `MANIFEST.csv` with their SHA-256, the commit and the run |
| `make views-test` | the views' readback on an SDC that names a missing port, a truncated LEF and a missing file, each of which must fail |
| `make signoff` | every level rebuilt and judged by the sign-off command, then the project's own checks |
| `make checks-lane`, `make checks-top`, `make scan-sim`, `make flat` | the project's own checks on a given `DATABASE`; `make flat` times wires only with `FLAT_LANE_SPEF` and `FLAT_TOP_SPEF` given, as `make signoff` gives them |
| `make insertion`, `make check-lane-views` | the block's clock insertion from flat timing against 595 and 715 ps, with the trunk's and each level's share; the lane views against flat timing at every lane pin (south, reset and north), with 5% variation in both runs |
| `make crossing-report CROSSING_RUN=pass-13 FLAT_LANE_SPEF=build/snap_lane/6_final.spef FLAT_TOP_SPEF=build/snap_top/6_final.spef` | `doc/crossing_report.rst` from the flat-timing summary (flat timing is run again when its parasitics differ from the summary's), with setup, hold and skew at every ratio crossing against 80 and 100 ps |
| `make model` | the Murphi model checks |
| `make lane-depths`, `make return-merge-test` | the lane bench's `test=gather_rate` and `test=return_merge` at READ_BUFFER_DEPTH 1 and 4 (Verilator); `test=return_merge` at depth 4 on a set coalescer whose forwarded candidates take a second entry (`tests/cases/coalescer_forward_target.sed`), which must fail; both in `make ci` |
| `make pending-cover-test`, `make check-clock-tree-pending-test`, `make insertion-pending-test` | the pending rows' cover rule on an unlisted item, a worse figure and a miss without an item, each of which must fail; the last two on a built layout |
| `make pictures` | `doc/images/*.png` from a DEF of each level's final database, or of `PICTURE_LANE_DB` and `PICTURE_TOP_DB` (`scripts/layout_picture.py`); the pictures of pass-13 came from `make pictures-lane PICTURE_RUN=pass-13` and `make pictures-top PICTURE_RUN=pass-13` on the final databases, with `PICTURE_LANE_IR` and `PICTURE_TOP_IR` at the sign-off runs' `ir/VDD.voltage.csv` |

The flow's stages run at thread counts pinned by level (`LANE_THREADS` 8, `TOP_THREADS` 8 to global routing, `TOP_ROUTE_THREADS` 12 for routing, ECO and final), at which the recorded layouts were built, so a rebuild repeats them; `NUM_THREADS` (default 4) sets the other tools' count.
