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

The thirteenth pass (run pass-13) repairs four faults of the RTL and one
of the own checks: the register port decodes address bits 11:2 only, a
lane's read-buffer slot is busy L + 3 `clk_half` cycles (it was L + 8), two
writes of one step to one word leave as one set mask, a scan pass reads a
word each core cycle (it took three), and a pending row now covers only the
misses that it names at no worse than their figures (commits 2f43e19,
0359221, 83f2a43, 2e583d1, ac3aef2; `runs/pass-13.rst`). Each repair has a
test in the project's benches that failed on the RTL before it. Both levels
are laid out again from synthesis on the repaired RTL. The lane is **SIGNOFF PASS** on the repaired RTL (pass-13: 27 checks, setup +0.9 ps, hold +2.7 ps, in its frozen outline at 63.6% utilization, a listed miss of the 58% target).
The top is rebuilt on the repaired RTL (pass-13: placement +9.5 ps, clock tree +8.8 ps, global route -33.5 ps after repair with no overflow, detailed route clean); its ECO, final stage and sign-off had not run when the pass stopped.
The last sign-off of the top, **SIGNOFF PASS** on pass-12's layout of the
RTL before these repairs (29 checks, setup +0.2 ps, hold +1.2 ps), no
longer describes the repository's RTL.

## Targets and results

The table compares the specification's targets with the figures measured so
far, and names the run that gave each (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period | 833.3 ps | lane: sign-off setup +4.6 ps, hold +4.1 ps in every mode and corner (pass-10); top: sign-off setup +0.2 ps, hold +1.2 ps in every mode and corner (pass-12) | pass-10, pass-12 |
| Placed timing within 5% of the period | WNS >= -42 ps | lane -18.0 ps (pass-4); top +11.3 ps at placement, +0.4 ps after the clock tree | pass-4, pass-7 |
| Journal rate | at most 18 cycles per 8 segments | 18.0 | sign-off bench, pass-6 |
| Placed cells, whole block | about 193,000 | 208,399 routed (8 x 19,148 + 55,215), 8.0% over at READ_BUFFER_DEPTH = 2 | pass-12 |
| SLVT share | at most 28% of cells | lane 20.7% (pass-10), top 9.7% | pass-12 |
| Lane utilization | 58% | 58.7% routed (58.1% by `check_utilization`) | pass-10 |
| Block aspect, lanes | 3:1, lanes 1:2 | 609.12 x 203.04 um; lane 52.38 x 104.76 um (2.0000:1) | pass-6 |
| Channels | at most 10 um | at most 10.000 um (check_outline passes) | pass-6 |
| Skew within a level | 80 ps | flat, func: every ratio crossing within 80 ps at SS and FF, the top's clk_half to clk_core crossing at 21.9 ps (SS) and 15.8 ps (FF) (crossing report); top clk_core tree spread 84.0 ps on placement parasitics (check_clock_tree, missed) | pass-12 |
| Skew across the hierarchy | 100 ps | flat: every lane interface meets 100 ps in func and shift at SS and FF, and setup and hold meet there | pass-12 |
| Insertion delay | 595 / 715 ps | flat, SS: every lane meets both (clk_core sinks to 581.5 ps, divided sinks to 597.0 ps, trunk spread 2.2 ps); 36 of the top's 12,496 clk_core sinks exceed 595 ps, to 612.6 ps at a journal memory (pass-11: 1,325, 629.6 ps) | pass-12 |
| Mutants, coverage | 85% / 90% | lane 28 of 30 (93.3%), by the top bench alone 26 of 30 (86.7%) and 19 of 20 of the control draw (mutants-12); top 29 of 30 (96.7%); lines and branches 100% (lane), 99.8% and 99.5% (top) | pass-6, mutants-12 |
| Lane power | none | 10.25 mW (workload, TT) | pass-10 |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.39% (2.76 mV, pass-10); top 1.91% VDD (13.4 mV), 1.81% VSS (met) | pass-12 |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF PASS, 27 checks (pass-10, the same layout); top: SIGNOFF PASS, 29 checks (pass-12) | pass-10, pass-12 |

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
  corner, short repeaters taken out and weak drivers sized up on the
  paths still failing, swaps for hold at the fast corner, then routed
  delay cells on the hold paths that no swap mended, in both modes and in
  two rounds), the final views
  and the layout stream, and the lane's abstract (open pin bands) and
  timing views, one corner a session, each serving both modes. At the
  top, `clk_core` and `clk_test` reach the lanes over spines placed by
  script (`flow/clock_spine.tcl`).
- Both levels built again, routed and streamed to GDS from the
  repository (run pass-10, as in pass-6 before it; in pass-11 the top
  again from synthesis on pass-10's lane, and in pass-12 from its clock-tree
  stage): the lane signed off;
  the top routed with no violation and judged in full by the sign-off
  command, with every miss listed; flat timing of the eight lanes with the top on both levels'
  SPEF, the block's insertion from it, and the crossing report
  (`doc/crossing_report.rst`, generated by `make crossing-report`); the
  scan shift simulation of both levels on their final layouts.
- The hand-off views of both levels (`make views VIEWS_RUN=pass-12`),
  written from the routed databases of pass-12 (the lane's is pass-10's)
  and each read back by the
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

What is open is listed in `signoff/pending` and in `runs/pass-12.rst`
(sections 4 to 7). In short:

- Insertion delay (pass-12, flat, SS): every lane meets 595 and 715 ps,
  but 36 of the top's 12,496 `clk_core` sinks exceed 595 ps, to 612.6 ps
  at the journal memories, at the east end of the core tree.
- The top's `clk_core` tree: spread 84.0 ps against 80 on placement
  parasitics (`check_clock_tree`); the lane's divided roots at 179.2 and
  209.1 ps against 120.
- The failing cases of `make check-lane-views` (among them
  `tests/cases/lane_view_ideal_edge.py`) have not been seen to fail since
  pass-11's changes to the check, and `make check-lane-views` itself was
  not run to completion on pass-12's layout (it passed on pass-11's).
- The views' manifest of pass-12 names commit 3276f3a marked dirty: the
  layout pictures of the same session were not yet committed when it was
  written.
- The locked planned sizes are twice the specification's estimates
  (`locked_cells_estimate`).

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
| `make views VIEWS_RUN=pass-12` | the hand-off views of both levels in `build/views`: GDS, LEF, Liberty, netlists, SPEF and self-contained SDC, each read back by its tool, and `MANIFEST.csv` with their SHA-256, the commit and the run |
| `make views-test` | the views' readback on an SDC that names a missing port, a truncated LEF and a missing file, each of which must fail |
| `make signoff` | every level rebuilt and judged by the sign-off command, then the project's own checks |
| `make checks-lane`, `make checks-top`, `make scan-sim`, `make flat` | the project's own checks on a given `DATABASE` |
| `make insertion`, `make check-lane-views` | the block's clock insertion from flat timing against 595 and 715 ps, with the trunk's and each level's share; the lane views against flat timing at every lane pin (south, reset and north), with 5% variation in both runs |
| `make crossing-report CROSSING_RUN=pass-6` | `doc/crossing_report.rst` from the flat-timing summary, with setup, hold and skew at every ratio crossing against 80 and 100 ps |
| `make model` | the Murphi model checks |
| `make pictures` | `doc/images/*.png` from a DEF of each level's final database, or of `PICTURE_LANE_DB` and `PICTURE_TOP_DB` (`scripts/layout_picture.py`); the pictures of pass-6 came from `make pictures-lane PICTURE_RUN=pass-6` and `make pictures-top PICTURE_RUN=pass-6` on the final databases, with `PICTURE_LANE_IR` and `PICTURE_TOP_IR` at the sign-off runs' `ir/VDD.voltage.csv` |

The flow's stages run at thread counts pinned by level (`LANE_THREADS` 8, `TOP_THREADS` 8 to global routing, `TOP_ROUTE_THREADS` 12 for routing, ECO and final), at which the recorded layouts were built, so a rebuild repeats them; `NUM_THREADS` (default 4) sets the other tools' count.
