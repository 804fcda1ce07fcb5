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

![snap_top after routing, pass-7: eight lanes in a row, two bitmap memories over each, the journal column at the east](doc/images/snap_top_route.png)

![snap_lane after routing, pass-7](doc/images/snap_lane_route.png)

The block is **not signed off**. In the ninth pass (run pass-9) both
levels were built again from synthesis in an empty build folder. The lane
is **SIGNOFF PASS** (27 checks, setup +12.5 ps, hold +3.1 ps; its stages
up to global route repeat pass-7's byte for byte). The routed ECO was
reworked: setup swaps first, then hold swaps, then routed delay cells on
every hold path under 3 ps from each launching clock in both modes; tried
on pass-8's routed top, it brought the sign-off command's slack check to
pass in every mode and corner (setup +0.38 ps, hold +1.6 ps; `--only
slack`, scratch copy), where pass-8's own ECO had left hold at FF at
-22.4 ps (func) and -0.9 ps (shift). Pass-9's top was routed, and its ECO
was still routing the delay cells at the end of the session, after a stop
on a pin without access point (DRT-1231), which the ECO now meets by
clearing that net's wires and routing again (not yet seen through); its
sign-off has not run. The top's last full sign-off is pass-8's: SIGNOFF
OPEN, 28 checks pass, drc, lvs, routing and clocks among them, and slack
is open. Each open item is listed in `signoff/pending` with its cause
(`runs/pass-8.rst`, `runs/pass-9.rst`). Changes for the next pass (delay
cells chosen by the slow corner's setup as well, an allowance for the
top's port buffer at the lane's state-read inputs, and lane views whose
divided-pin checks are tables over the edge) are on `main` from commit
0bdaeda (rewritten there, since the branch that first held them was lost
with its machine) and are being built as pass-10. The RTL is frozen at commit c6ea8c0, with two
changes after the freeze (commit 6dda098 for the top's long paths, and
commit 419b83a, which makes the two clock cells that the RTL
instantiates SLVT; specification section 10.2.1).

## Targets and results

The table compares the specification's targets with the figures measured so
far, and names the run that gave each (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period | 833.3 ps | lane: sign-off setup +12.5 ps, hold +3.1 ps in every mode and corner (pass-9); top: setup met in every mode and corner (+0.4 ps in the flow), hold -22.4 ps at FF on 3 endpoints (func) and -0.9 ps at FF on 3 (shift) (missed, pass-8); pass-8's route with pass-9's ECO: slack check passes, setup +0.38 ps, hold +1.6 ps (`--only slack`, trial) | pass-8, pass-9 |
| Placed timing within 5% of the period | WNS >= -42 ps | lane -18.0 ps (pass-4); top +11.3 ps at placement, +0.4 ps after the clock tree | pass-4, pass-7 |
| Journal rate | at most 18 cycles per 8 segments | 18.0 | sign-off bench, pass-6 |
| Placed cells, whole block | about 193,000 | 207,293 routed (8 x 19,038 + 54,989), 7.4% over at READ_BUFFER_DEPTH = 2 | pass-8 |
| SLVT share | at most 28% of cells | lane 20.4% (pass-9), top 10.0% (pass-8) | pass-8, pass-9 |
| Lane utilization | 58% | 58.7% routed (58.0% by `check_utilization`) | pass-9 |
| Block aspect, lanes | 3:1, lanes 1:2 | 609.12 x 203.04 um; lane 52.38 x 104.76 um (2.0000:1) | pass-6 |
| Channels | at most 10 um | at most 10.000 um (check_outline passes) | pass-6 |
| Skew within a level | 80 ps | flat, func: top clk_half/clk_core 72.6 ps at FF (met; hold -22.4 ps at FF); top clk_core tree spread 88.6 ps on placement parasitics (check_clock_tree, missed) | pass-8 |
| Skew across the hierarchy | 100 ps | flat: every lane interface meets 100 ps, setup and hold in func and shift at SS and FF | pass-8 |
| Insertion delay | 595 / 715 ps | flat, SS: clk_core sinks to 588.2 to 596.4 ps in the lanes (lanes 4 to 7 over by up to 1.4 ps) and 612.0 ps in the top, 14 of its 12,496 sinks over (missed; pass-7: 620.1 ps, 296 over); divided sinks to 602.6 ps (met); trunk 291.8 to 298.6 ps routed | pass-8 |
| Mutants, coverage | 85% / 90% | lane 28 of 30 (93.3%), 26 of 30 (86.7%) by the top bench alone; top 29 of 30 (96.7%); lines and branches 100% (lane), 99.8% and 99.5% (top) | pass-6 |
| Lane power | none | 10.17 mW (workload, TT) | pass-9 |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.32% (2.23 mV, pass-9); top 1.90% VDD (13.3 mV), 1.85% VSS (met; pass-7: 2.012%, pass-3: 5.40%) | pass-8, pass-9 |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF PASS, 27 checks (pass-9); top: SIGNOFF OPEN, 28 checks pass and slack is open (hold at FF on 3 + 3 endpoints), drc, lvs, routing, clocks and IR drop among those passed (not signed off; pass-8); pass-9's top not yet judged | pass-8, pass-9 |

## Status

What is built and checked:

- RTL of both levels (`rtl/`), the reference model (`model/`), the top
  bench (`tb/snap_top_tb.sv`) and the lane bench (`tb/snap_lane_tb.sv`).
  Bench, coverage and mutants pass at both levels.
- Two Murphi models (`model/murphi/`), run by `make model` outside CI.
- Constraints for the func and shift modes of both levels (`constraints/`).
- The flow (`flow/`): synthesis, floorplan with scan flops, power grid,
  placement with chain stitching, clock trees, fast-corner hold repair,
  global and detailed routing, an ECO on the routed database (the
  router's last violations, like-footprint swaps for setup at the slow
  corner and for hold at the fast one, then routed delay cells on the hold
  paths that no swap mended, in both modes), the final views
  and the layout stream, and the lane's abstract (open pin bands) and
  timing views, one corner a session, each serving both modes. At the
  top, `clk_core` and `clk_test` reach the lanes over spines placed by
  script (`flow/clock_spine.tcl`).
- Both levels built again, routed and streamed to GDS from the
  repository (run pass-6): the lane signed off; the top routed with no
  violation and judged in full by the sign-off command, with every miss
  listed; flat timing of the eight lanes with the top on both levels'
  SPEF, the block's insertion from it, and the crossing report
  (`doc/crossing_report.rst`, generated by `make crossing-report`); the
  scan shift simulation of both levels on their final layouts.
- The hand-off views of both levels (`make views VIEWS_RUN=pass-6`),
  written from the routed databases of pass-6 and each read back by the
  tool that consumes it: KLayout for the GDS, OpenROAD for the LEF, the
  Liberty views and the LVS netlists, sta for the netlists, SPEF and SDC
  (`doc/integration.rst`, section 8).
- The project's own checks (`scripts/`, `mk/checks.mk`, `mk/scan.mk`,
  `mk/flat.mk`, `mk/insertion.mk`): utilization, outline and channels,
  SLVT share, clock insertion and skew, a four-state simulation, the scan
  shift simulation, flat timing of the eight lanes with the top, the
  block's insertion delay from flat timing, the lane views against flat
  timing, the crossing report, and the power grid's joins and track
  share. Each is seen to fail on a bad input (`make checks-test`, `make
  scan-sim-test`, `make flat-test`, `make insertion-test`, `make
  check-lane-views-test`, `make crossing-report-test`, `make views-test`,
  `tests/cases/grid_unjoined_bank.tcl`).

What is open is listed in `signoff/pending` and in `runs/pass-8.rst`
(sections 4 to 7) and `runs/pass-9.rst`. In short:

- Hold at the top (pass-8). At FF 3 endpoints miss by up to 22.4 ps in
  the functional mode: the round controller's command register, whose
  path from the register port (a `clk_half` to `clk_core` crossing) the
  timer had not listed behind the divider's path; in shift mode 3 scan
  paths between bitmap merges miss by 0.9 ps at FF. The reworked ECO
  closed both on pass-8's route in a trial; pass-9's top is not judged.
- Flat timing (pass-8, 9 of 116 rows miss): setup at SS into six lanes'
  `clk_half` registers, worst -42.4 ps from `scan_in` (whose functional
  setup pass-9 cuts, as `scan_out`'s) and -14.8 ps from `sr*_rsp_valid`
  (pass-9 gives it a fast port buffer; commit 0bdaeda gives the
  lane's pin an allowance for it); the top's crossing hold at FF
  (-22.4 ps).
- Insertion delay. On flat timing of the routed pass-8 layout 14 of the
  top's sinks exceed 595 ps (612.0 ps at the header store; pass-7: 296 at
  620.1 ps) and lanes 4 to 7 reach 595.7 to 596.4 ps; the trunk takes 292
  to 299 ps against its 250 ps budget.
- The lane views at the `wd*_flop_dirty` pins differ from flat timing by
  up to 36.0 ps (30 allowed), since the port delay cells drive them with
  slower edges than the view assumes. Views whose divided-pin checks are
  tables over the edge (first written on a branch, now commit 0bdaeda)
  pass the comparison at SS and
  FF, inputs within -10.3 to +11.6 ps, on pass-8's routed top.
- The top's `clk_core` tree spread is 88.6 ps against 80 on placement
  parasitics (`check_clock_tree`).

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
| `make gds-lane`, `make abstract-lane`, `make gds-top` | each level to its GDS; the lane's LEF and a timing view for each corner |
| `make views VIEWS_RUN=pass-6` | the hand-off views of both levels in `build/views`: GDS, LEF, Liberty, netlists, SPEF and self-contained SDC, each read back by its tool, and `MANIFEST.csv` with their SHA-256, the commit and the run |
| `make views-test` | the views' readback on an SDC that names a missing port, a truncated LEF and a missing file, each of which must fail |
| `make signoff` | every level rebuilt and judged by the sign-off command, then the project's own checks |
| `make checks-lane`, `make checks-top`, `make scan-sim`, `make flat` | the project's own checks on a given `DATABASE` |
| `make insertion`, `make check-lane-views` | the block's clock insertion from flat timing against 595 and 715 ps, with the trunk's and each level's share; the lane views' arcs at the divided-clock pins against flat timing |
| `make crossing-report CROSSING_RUN=pass-6` | `doc/crossing_report.rst` from the flat-timing summary, with setup, hold and skew at every ratio crossing against 80 and 100 ps |
| `make model` | the Murphi model checks |
| `make pictures` | `doc/images/*.png` from a DEF of each level's final database, or of `PICTURE_LANE_DB` and `PICTURE_TOP_DB` (`scripts/layout_picture.py`); the pictures of pass-6 came from `make pictures-lane PICTURE_RUN=pass-6` and `make pictures-top PICTURE_RUN=pass-6` on the final databases, with `PICTURE_LANE_IR` and `PICTURE_TOP_IR` at the sign-off runs' `ir/VDD.voltage.csv` |

The thread count is pinned by `NUM_THREADS` (default 4), so runs repeat.
