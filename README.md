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

![snap_top after routing, pass-6: eight lanes in a row, two bitmap memories over each, the journal column at the east](doc/images/snap_top_route.png)

![snap_lane after routing, pass-6](doc/images/snap_lane_route.png)

The block is **not signed off**. In the sixth pass (run pass-6) both
levels were built again with SLVT clock buffers. The lane ended **SIGNOFF
PASS** (setup +9.5 ps, hold +3.8 ps). The top, on a grid with light M6
over the band above the lanes and buffers for the slew of its global
routes, was routed with no violation and judged in full by the sign-off
command. It misses its share of IR drop (2.31%), slew after detailed
routing (579 pins), hold at FF at its own `clk_half` to `clk_core`
crossing, hold in shift mode at the lanes' outputs, clock-pin slew at TT
on one leaf net, and it was placed on the previous lane abstract; each
miss is listed in `signoff/pending` with its cause (`runs/pass-6.rst`). The block's
insertion delay from flat timing is 600 to 606 ps at the lanes' sinks and
649.5 ps at the top's, against 595 ps. The RTL is frozen at commit
c6ea8c0, with one change after the freeze (commit 6dda098, for the top's
long paths; specification section 10.2.1).

## Targets and results

The table compares the specification's targets with the figures measured so
far, and names the run that gave each (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period | 833.3 ps | lane: sign-off setup +9.5 ps, hold +3.8 ps in every mode and corner; top: func setup met in every corner (+2.4 ps in the flow), func hold -26.3 ps at FF on 22 endpoints, shift hold -45.3 ps at SS on 909 endpoints (missed) | pass-6 |
| Placed timing within 5% of the period | WNS >= -42 ps | lane -18.0 ps (pass-4); top -53.8 ps at placement, +4.3 ps after the clock tree | pass-4, pass-6 |
| Journal rate | at most 18 cycles per 8 segments | 18.0 | sign-off bench, pass-6 |
| Placed cells, whole block | about 193,000 | 208,856 routed (8 x 19,362 + 53,960), 8.2% over at READ_BUFFER_DEPTH = 2 | pass-6 |
| SLVT share | at most 28% of cells | lane 20.0%, top 10.3% | pass-6 |
| Lane utilization | 58% | 58.4% routed | pass-6 |
| Block aspect, lanes | 3:1, lanes 1:2 | 609.12 x 203.04 um; lane 52.38 x 104.76 um (2.0000:1) | pass-6 |
| Channels | at most 10 um | at most 10.000 um (check_outline passes) | pass-6 |
| Skew within a level | 80 ps | flat, func: lane crossings 16.0 to 28.2 ps at SS and FF; top clk_half/clk_core 46.0 ps at SS, 82.5 ps at FF (missed) | pass-6 |
| Skew across the hierarchy | 100 ps | flat, func: 26.3 to 40.2 ps at the lanes' interfaces at SS and FF; shift: 95.4 to 132.6 ps at SS (missed) | pass-6 |
| Insertion delay | 595 / 715 ps | flat, SS: clk_core sinks to 600.2 to 605.7 ps in the lanes and 649.5 ps in the top (missed); divided sinks to 597.1 ps (met); trunk 278.4 to 282.7 ps routed | pass-6 |
| Mutants, coverage | 85% / 90% | lane 28 of 30 (93.3%), 26 of 30 (86.7%) by the top bench alone; top 29 of 30 (96.7%); lines and branches 100% (lane), 99.8% and 99.5% (top) | pass-6 |
| Lane power | none | 10.26 mW (workload, TT) | pass-6 |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.27% (1.87 mV); top 2.31% VDD (16.2 mV), 2.03% VSS (missed; pass-3: 5.40%) | pass-6 |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF PASS, 26 checks; top: not signed off; 23 checks pass (drc, lvs, routing among them), open on slack, electrical, ir, clocks and the lane abstract (macros) | pass-6 |

## Status

What is built and checked:

- RTL of both levels (`rtl/`), the reference model (`model/`), the top
  bench (`tb/snap_top_tb.sv`) and the lane bench (`tb/snap_lane_tb.sv`).
  Bench, coverage and mutants pass at both levels.
- Two Murphi models (`model/murphi/`), run by `make model` outside CI.
- Constraints for the func and shift modes of both levels (`constraints/`).
- The flow (`flow/`): synthesis, floorplan with scan flops, power grid,
  placement with chain stitching, clock trees, fast-corner hold repair,
  global and detailed routing, a like-footprint ECO on the routed database
  (hold at the fast corner, then setup at the slow one), the final views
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

What is open is listed in `signoff/pending` and in `runs/pass-6.rst`
(sections 4.3, 5 and 8). In short:

- Slew after detailed routing. Buffers beside the weak drivers bring the
  top's global routes to 12 pins over 320 ps, but detailed routing
  lengthens the nets of the collection tree and the lane ports past that
  estimate, and 579 pins are over the limit at SS. A routed ECO that
  inserts buffers was tried beside the flow and stopped for memory
  before its detailed route ended.
- Hold. At FF the top's `clk_half` to `clk_core` crossing misses by
  26.3 ps, since the delay buffers ahead of the divider shrink more from SS
  to FF than the wire-heavy `clk_core` path. In shift mode the lanes
  launch early (hold -45.3 ps), because a lane's `clk_test` reaches its
  test muxes without the delay that balances its `clk_core`.
- IR drop in the top: 2.31% on VDD against 2.0%, worst in the journal
  column between two rows of feed points.
- Insertion delay. The lanes' sinks stand at 600 to 606 ps and the top's
  at up to 649.5 ps against 595 ps: the routed trunk takes 280 ps (236 ps
  on placement estimates) and the top's tree spreads 99.9 ps. Balancing
  the top 30 ps below the lanes met 595 ps before routing but put 2,373
  hold buffers at the lanes' south ports, and its global route did not
  converge.
- The routed top was placed on the previous lane abstract, which differs
  from the current one in its implant-layer obstructions only.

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
