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

![snap_top after routing, pass-3: eight lanes in a row, two bitmap memories over each, the journal column at the east](doc/images/snap_top_route.png)

![snap_lane after routing, pass-2 and pass-3](doc/images/snap_lane_route.png)

The block is **not signed off**. In the third full pass (run pass-3) both
levels were rebuilt from the repository to GDS. The lane ended **SIGNOFF
PASS** again, figure for figure as in pass-2. The top was detail-routed
with no violation and streamed; its first full sign-off ended SIGNOFF FAIL
only on pending rows that had gone stale; with the list brought up to
date, a rerun of the affected checks ended with every miss open and
listed in `signoff/pending` and in `runs/pass-3.rst`. In the
functional mode the top meets setup in every corner and misses hold at FF
by 6.4 ps; the shift mode, the top's IR drop, its clock insertion and
the slew limit at 75 pins are missed. The RTL is frozen at commit c6ea8c0, with one
change after the freeze (commit 6dda098, for the top's long paths;
specification section 10.2.1).

## Targets and results

The table compares the specification's targets with the figures measured so
far, and names the run that gave each (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period | 833.3 ps | lane: sign-off setup +1.2 ps and hold +0.6 ps in every mode and corner; top, func: setup met in every corner, hold -6.4 ps at FF (22 memory address pins); top, shift: setup -522 ps and hold -848 ps at SS | pass-3 |
| Placed timing within 5% of the period | WNS >= -42 ps | lane -18.0 ps, top +3.0 ps at placement with scan | pass-3 |
| Journal rate | at most 18 cycles per 8 segments | 18.0 | sign-off bench, pass-3 |
| Placed cells, whole block | about 193,000 | 207,847 routed (8 x 19,314 + 53,335), 7.7% over at READ_BUFFER_DEPTH = 2; depth 1 would give about 196,600 (estimate) | pass-3 |
| SLVT share | at most 28% of cells | lane 16.9%, top 5.6% | pass-3 |
| Lane utilization | 58% | 58.3% routed (core sized for the routed cells) | pass-3 |
| Block aspect, lanes | 3:1, lanes 1:2 | 609.12 x 203.04 um; lane 52.38 x 104.76 um (2.0000:1) | pass-3 |
| Channels | at most 10 um | 9.972 um between lanes, 9.992 um to the banks; 10.260 um east of lane 7 to the journal column (missed) | pass-3 |
| Skew within a level | 80 ps | flat, func, SS: lane crossings 22.3 to 27.1 ps, top clk_half/clk_core 37.7 ps | pass-3 |
| Skew across the hierarchy | 100 ps | flat, func: 41.6 to 53.6 ps at the lanes' interfaces (SS); shift: up to 631 ps (missed) | pass-3 |
| Insertion delay | 595 / 715 ps | lane share missed: core sinks 358 ps of 330, divided roots 201 and 234 ps of 120; top: clk_core sinks up to 694 ps, trunk to lane 7 307 ps of 250 | pass-3 |
| Mutants, coverage | 85% / 90% | lane 28 of 30 (93.3%), control 20 of 20, lines and branches 100%; top 29 of 30 (96.7%), control 19 of 20, lines 99.8%, branches 99.5% | pass-3 |
| Lane power | none | 9.21 mW (workload, TT) | pass-3 |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.29% (2.05 mV); top 5.40% VDD, 5.05% VSS (missed) | pass-3 |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF PASS, 26 checks; top: not signed off, open on crossings, IR drop, slack, clocks, electrical and sdc (full run FAIL on 12 stale pending rows, since removed) | pass-3 |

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
  timing views, one corner a session.
- Both levels routed and streamed to GDS from the repository (run
  pass-3): the lane signed off, the top routed with no violation and
  judged by the sign-off command, with every miss listed; flat timing of
  the eight lanes with the top on both levels' SPEF; the scan shift
  simulation of both levels on their final layouts.
- The project's own checks (`scripts/`, `mk/checks.mk`, `mk/scan.mk`,
  `mk/flat.mk`): utilization, outline and channels, SLVT share, clock
  insertion and skew, a four-state simulation, the scan shift simulation
  and flat timing of the eight lanes with the top. Each is seen to fail on a
  bad input (`make checks-test`, `make scan-sim-test`, `make flat-test`).

What is open is listed in `signoff/pending` and in `runs/pass-3.rst`. In
short:

- The top's shift mode. `clk_test` runs from its port buffer to the eight
  lanes and both test muxes over one net with no repeater (1.64 ns of
  slew at the core mux), since the flow repairs in the functional mode;
  flat timing reads -848 ps of hold and up to 631 ps of skew at the lane
  interfaces. The lane's one timing view a corner also times its pins
  against `clk_core` in shift mode at the top's sign-off.
- The insertion budget at both levels, and the top's `clk_core` trunk:
  the tree builder moves the spine's root buffer off the west pin, and the
  top's own tree is about 400 ps deep below its mux. A trial with the root
  kept at the pin is recorded in `runs/pass-3.rst` (section 4.3).
- The top's static IR drop (5.40% and 5.05% against 2.0%) and 75 pins
  over the 320 ps slew limit; hold at FF in the functional mode (-6.4 ps at
  bitmap memory address pins); the channel of 10.260 um east of lane 7.
- The top's treatment of the lanes' divided-clock pins (DR-9), which flat
  timing meets (every ratio crossing within 80 ps, every lane interface
  within 100 ps in the functional mode).
- The release bar for the lane's mutants, which counts the top bench
  alone.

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
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | every level rebuilt and judged by the sign-off command, then the project's own checks |
| `make checks-lane`, `make checks-top`, `make scan-sim`, `make flat` | the project's own checks on a given `DATABASE` |
| `make model` | the Murphi model checks |
| `make pictures` | `doc/images/*.png` from a DEF of each level's final database, or of `PICTURE_LANE_DB` and `PICTURE_TOP_DB` (`scripts/layout_picture.py`); the pass-3 pictures came from `make pictures` on the final databases |

The thread count is pinned by `NUM_THREADS` (default 4), so runs repeat.
