=================
Prairie-SNAP Runs
=================

1 Run table
===========

Each run that decided something is listed in the following table with the
stage it reached and its figures at the slow corner (SS, 5% OCV, setup
uncertainty 3% of the period). Timing before the clock tree is with ideal
clocks and wire parasitics estimated from placement. Overflow and DRC count
belong to routing. Cells follow the
``placed_cells`` basis (no taps, fill or decap).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - place-1
     - snap_lane
     - placement
     - -33.6
     - -814.2
     - not judged
     - not run
     - not run
     - 16,861
     - `place-1 <place-1.rst>`_
   * - place-1
     - snap_top
     - placement
     - -12.5
     - -536.1
     - not judged
     - not run
     - not run
     - 44,716
     - `place-1 <place-1.rst>`_
   * - place-2
     - snap_lane
     - placement
     - +26.7
     - 0.0
     - not judged
     - not run
     - not run
     - 17,086
     - `place-2 <place-2.rst>`_
   * - place-2
     - snap_top
     - placement
     - -25.6
     - -25.6
     - not judged
     - not run
     - not run
     - 44,756
     - `place-2 <place-2.rst>`_
   * - pass-1
     - snap_lane
     - detailed route, GDS
     - +91.5 (flow), -4.3 (sign-off, func)
     - 0.0 (flow)
     - +5.5 (flow), -62 (sign-off, shift)
     - 0
     - 0
     - 18,880
     - `pass-1 <pass-1.rst>`_
   * - pass-1
     - snap_top
     - global route
     - -159.0
     - -15,900.9
     - met at FF after repair
     - 0
     - not run
     - about 52,000
     - `pass-1 <pass-1.rst>`_

   * - pass-2
     - snap_lane
     - detailed route, ECO, GDS, views
     - +1.2 (sign-off, all modes and corners)
     - 0.0
     - +0.6 (sign-off, func FF)
     - 192 at first global route, none left to the router
     - 0
     - 19,314
     - `pass-2 <pass-2.rst>`_
   * - pass-2
     - snap_top
     - global route; detailed route stopped at memory pins
     - -5.3
     - -13.9
     - met at FF after repair
     - 0
     - not finished
     - 53,538
     - `pass-2 <pass-2.rst>`_
   * - pass-3
     - snap_lane
     - detailed route, ECO, GDS, views
     - +1.2 (sign-off, all modes and corners)
     - 0.0
     - +0.6 (sign-off, func FF)
     - none left to the router
     - 0
     - 19,314
     - `pass-3 <pass-3.rst>`_
   * - pass-3
     - snap_top
     - detailed route, ECO, GDS
     - +2.9 (flow); sign-off func met in every corner, shift -522
     - 0.0 (flow)
     - -6.4 (sign-off, func FF); -848 (shift SS)
     - 0
     - 0
     - 53,335
     - `pass-3 <pass-3.rst>`_
   * - pass-4
     - snap_lane
     - detailed route, ECO, GDS, views
     - +2.7 (sign-off, all modes and corners)
     - 0.0
     - +2.0 (sign-off)
     - none left to the router
     - 0
     - 19,315
     - `pass-4 <pass-4.rst>`_
   * - pass-4
     - snap_top
     - global route (not routed)
     - -39.7 (global-route estimates)
     - -8,830.7
     - met at FF after repair
     - 0, after 100 overflow rounds
     - not run
     - 52,505
     - `pass-4 <pass-4.rst>`_
   * - pass-5
     - snap_top
     - global route (not routed)
     - -34.0 (global-route estimates)
     - -6,187.9
     - met at FF after repair
     - 0, after 57 overflow rounds
     - not run
     - 54,124
     - `pass-5 <pass-5.rst>`_
   * - pass-6
     - snap_lane
     - detailed route, ECO, GDS, views
     - +9.5 (sign-off, all modes and corners)
     - 0.0
     - +3.8 (sign-off)
     - none left to the router
     - 0
     - 19,362
     - `pass-6 <pass-6.rst>`_
   * - pass-6
     - snap_top
     - detailed route, ECO, GDS, views
     - -87.6 routed before the ECO, +2.4 after it (flow, SS)
     - 0.0 after the ECO
     - -26.3 at FF (func), -45.3 at SS (shift), sign-off
     - 0, after 51 overflow rounds
     - 0
     - 53,960
     - `pass-6 <pass-6.rst>`_
   * - pass-7
     - snap_lane
     - detailed route, ECO, GDS, views
     - +12.4 (sign-off, all modes and corners)
     - 0.0
     - +1.1 (sign-off)
     - none left to the router
     - 0
     - 19,038
     - `pass-7 <pass-7.rst>`_
   * - pass-7
     - snap_top
     - detailed route, ECO, GDS
     - +1.4 after the ECO (flow, SS)
     - 0.0 after the ECO
     - -16.1 at FF (func), -20.2 at FF (shift), sign-off
     - 0 after the first global route (4 min 42 s)
     - 1
     - 54,684
     - `pass-7 <pass-7.rst>`_
   * - pass-8
     - snap_top
     - detailed route, ECO with routed delay cells, GDS
     - +0.4 after the ECO (flow, SS)
     - 0.0 after the ECO
     - -22.4 at FF (func, 3 endpoints), -0.9 at FF (shift, 3), sign-off
     - 0 after the first global route
     - 0
     - 54,989
     - `pass-8 <pass-8.rst>`_
   * - pass-9
     - snap_lane
     - detailed route, ECO with routed delay cells, GDS
     - +12.5 (sign-off)
     - 0.0
     - +3.1 (sign-off)
     - none left to the router
     - 0
     - 19,081
     - `pass-9 <pass-9.rst>`_
   * - pass-9
     - snap_top
     - detailed route; ECO routing its delay cells at the end of the
       session
     - -85.4 routed before the ECO (flow, SS)
     - -5,477.1 routed before the ECO
     - -27.5 at FF after the ECO's swaps (flow)
     - 0 after the first global route
     - 1 left by the router, rerouted by the ECO
     - 54,988 at global route
     - `pass-9 <pass-9.rst>`_
   * - pass-10
     - snap_lane
     - detailed route, ECO with routed delay cells, GDS, views
     - +4.6 (sign-off)
     - 0.0
     - +4.1 (sign-off)
     - none left to the router
     - 0
     - 19,148
     - `pass-10 <pass-10.rst>`_
   * - pass-10
     - snap_top
     - detailed route, ECO with routed delay cells, GDS, views
     - -16.2 (sign-off, 48 endpoints from jn_ready)
     - -321.8 after the ECO (flow)
     - +1.2 (sign-off)
     - 0 after the first global route
     - 0
     - 55,825
     - `pass-10 <pass-10.rst>`_
   * - pass-11
     - snap_top
     - detailed route, ECO with routed delay cells, GDS, views
     - +3.0 (sign-off)
     - 0.0
     - +2.8 (sign-off)
     - 0 after 13 extra global-route iterations
     - 0
     - 55,323
     - `pass-11 <pass-11.rst>`_
   * - pass-12
     - snap_top
     - detailed route, ECO with routed delay cells, GDS, views
     - +0.2 (sign-off)
     - 0.0
     - +1.2 (sign-off)
     - 0 after 9 extra global-route iterations
     - 0
     - 55,215
     - `pass-12 <pass-12.rst>`_
   * - pass-13
     - snap_lane
     - detailed route, ECO with routed delay cells, GDS, views
     - +0.9 (sign-off)
     - 0.0
     - +2.7 (sign-off)
     - 192 at global route, at the pin edge; the router cleared them
     - 0
     - 21,467
     - `pass-13 <pass-13.rst>`_
   * - pass-13
     - snap_top
     - detailed route, ECO with routed delay cells, VDD straps over the
       lanes, GDS, views
     - +0.1 (sign-off)
     - 0.0
     - +0.5 (sign-off)
     - 0
     - 0
     - 61,070
     - `pass-13 <pass-13.rst>`_

2 Bench and sign-off runs
=========================

The sign-off runs made so far, partial and full, are given in the following
table.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Verdict
     - Figures
   * - snap_top
     - ``signoff run signoff/snap_top.toml --only lock,design,bench``
     - PARTIAL, lock, design and bench pass
     - journal_cycles_per_8_segments 18, stall_percent 8.46
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml --only lock,design,bench``
     - PARTIAL, lock, design and bench pass
     - as the top (the lane is tested where it stands)
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml --early build/snap_lane/4_place.odb``
     - PARTIAL, lock, placement, sdc, constrained and exceptions pass
     - none
   * - snap_top
     - ``signoff run signoff/snap_top.toml --early build/snap_top/synth.v``
     - FAIL, sdc no_help in both modes (listed as pending)
     - none
   * - snap_top
     - ``signoff run signoff/snap_top.toml --only lock,design,bench,mutants``
     - PARTIAL, all four pass (mutants-1, rerun)
     - 26 of 30 and 16 of 20 mutants caught
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml --only mutants``
     - PARTIAL, open (pending)
     - 25 of 30 and 17 of 20 caught
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml --only lock,design,bench,mutants,coverage``
     - FAIL only on the then stale pending row (mutants-2)
     - 28 of 30 and 20 of 20 caught, coverage 100%
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml`` (pass-1)
     - FAIL, 20 checks pass; slack, clocks and electrical fail (pass-1)
     - power 9.33 mW, IR drop 0.35%, setup -0.590 ns and hold -0.062 ns (shift)
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml --only structure,crossings,timing,record --record``
     - FAIL on slack, clocks and electrical; structure, crossings and constrained pass
     - runs/signoff.csv written
   * - snap_top
     - ``signoff run signoff/snap_top.toml -D top_odb=5_2_grt.odb`` (pass-1)
     - FAIL, 11 checks pass (lock, placement, size, design, equiv, rtl, bench, coverage, gatesim, mutants, goals); timing, routing and decks have no routed net or GDS
     - synth_cells 39,703, cell area 8,494 um2, journal 18 cycles per 8 segments
   * - both
     - ``make flat`` on the routed lane and the global-routed top (pass-1)
     - 29 of 116 rows miss; every ratio crossing inside a level meets 80 ps
     - lane crossings 17 to 21 ps of skew at SS; lane-to-top skew up to 155 ps
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 6`` after the ECO (pass-1)
     - FAIL on record only; 23 checks pass; slack, clocks and electrical open
     - setup +0.010 ns, hold -0.062 ns (shift), power 9.33 mW
   * - snap_top
     - ``signoff run signoff/snap_top.toml --only lock,design,bench`` and ``--only coverage,mutants`` (mutants-3)
     - PARTIAL, all pass on the RTL changed after freeze
     - 29 of 30 and 19 of 20 caught, coverage 99.8% lines
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 4 --record`` (pass-2, ``build/pass2``)
     - FAIL on slew (35 pins, 340 ps of 320) and one FF hold path (-1.6 ps)
     - rebuilt in ``build/pass2b`` with the fan-out limit and the hold ECO
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 4 --record`` (pass-2, ``build/pass2b``)
     - **SIGNOFF PASS**, 26 checks
     - setup +1.2 ps, hold +0.6 ps, power 9.21 mW, IR drop 0.29%
   * - both
     - ``make flat`` on the signed-off lane and the global-routed top (pass-2)
     - 30 of 116 rows miss; every ratio crossing inside a lane meets 80 ps
     - lane crossings 22 to 27 ps; lane-to-top skew up to 135 ps; shift-mode lane skew at most 93 ps
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 3 --record`` (pass-3)
     - **SIGNOFF PASS**, 26 checks
     - as pass-2, figure for figure
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 6 --record`` (pass-3)
     - FAIL, 12 checks only on pending rows that named pass-2's missing
       routed database (removed); open: crossings, IR drop, slack, clocks,
       electrical, sdc; the rerun of the affected checks with ``--only``
       ended PARTIAL with those six open and no failure
     - power 235.0 mW, IR drop 5.40% (VDD), func setup met, func FF hold
       -6.4 ps, shift setup -522 ps and hold -848 ps
   * - both
     - ``make flat`` on the routed lane and the routed top, both with
       their SPEF (pass-3)
     - 24 of 116 rows miss; every ratio crossing and, in the functional
       mode, every lane interface meets its skew target
     - lane crossings 22.3 to 27.1 ps, top crossing 37.7 ps, lane
       interfaces 41.6 to 53.6 ps (SS); shift hold -848 ps
   * - both
     - ``make insertion`` on the pass-3 layout with both levels' SPEF
     - FAIL, 9 groups over 595 ps
     - top sinks to 673.0 ps, lanes to 655.6 ps, divided sinks to
       642.6 ps
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 3 --record`` (pass-4)
     - **SIGNOFF PASS**, 26 checks
     - setup +2.7 ps, hold +2.0 ps, power 9.23 mW, IR drop 0.24%
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml --only mutants -j 4`` (mutants-4)
     - PARTIAL, mutants pass
     - 28 of 30 and 20 of 20 caught; by the top bench alone 26 of 30
       (86.7%) and 18 of 20
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml --release -j 4`` (mutants-4,
       pass-4 database)
     - **SIGNOFF PASS**, 27 checks at a release
     - mutants 26 of 30 and 18 of 20 by the top bench alone, setup +2.7 ps,
       hold +2.0 ps
   * - both
     - ``signoff run signoff/snap_top.toml --only design,bench``,
       ``signoff run signoff/snap_lane.toml --only design,bench`` and
       ``signoff run signoff/snap_top.toml --only mutants`` (mutants-4)
     - PARTIAL, all pass
     - journal_cycles_per_8_segments 18, stall_percent 8.46; top 29 of 30
       and 19 of 20 caught
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 3 --record`` (pass-6)
     - **SIGNOFF PASS**, 26 checks
     - setup +9.5 ps, hold +3.8 ps, power 10.26 mW, IR drop 0.27%
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 8 --record`` (pass-6)
     - FAIL, 23 passed; failed macros (lane abstract) and sdc (a stale
       pending row, removed); open ir, slack, clocks, electrical
     - power 248.5 mW, func setup met, func FF hold -26.3 ps, shift hold
       -45.3 ps, 579 slew pins at SS; drc, lvs and routing pass
   * - snap_top
     - ``signoff run signoff/snap_top.toml --only macros,sdc`` (pass-6,
       pending rows changed)
     - PARTIAL, sdc passes, macros open under its row
     -
   * - snap_top
     - ``signoff run signoff/snap_top.toml --only ir`` (pass-6, feed
       points of the banded grid)
     - OPEN
     - IR drop 2.31% VDD, 2.03% VSS
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 3 --record`` (pass-7, first
       lane build)
     - FAIL, 26 passed; failed slack (shift hold -1.9 ps at FF)
     - setup +2.8 ps
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 3 --record`` (pass-7)
     - **SIGNOFF PASS**, 27 checks
     - setup +12.4 ps, hold +1.1 ps, power 10.17 mW, IR drop 0.32%
   * - snap_top
     - ``signoff run signoff/snap_top.toml --only slack,electrical,ir,macros``
       (pass-7)
     - FAIL; macros fails only on its stale pending row (removed); open ir,
       slack, electrical
     - func setup met, func FF hold -16.1 ps, shift hold -20.2 ps at FF,
       11 slew pins at SS, IR drop 2.012% VDD, 2.002% VSS
   * - both
     - ``make flat``, ``make insertion``, ``make check-lane-views`` and
       ``make crossing-report`` on the pass-6 layout with both levels' SPEF
     - 21 of 116 flat rows miss; insertion FAIL, 9 groups over 595 ps;
       check-lane-views FAIL at the rst_qtr_n pins of lanes 5 to 7;
       crossing report 1 of 50 rows missed
     - lane crossings 16.0 to 28.2 ps, top crossing 82.5 ps at FF, lane
       interfaces 26.3 to 40.2 ps (func); lanes' sinks to 605.7 ps, top's
       to 649.5 ps
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 6 --only slack,electrical,ir``
       (pass-8)
     - FAIL; ir fails only on its stale pending row (removed); electrical
       passes; open slack
     - func FF hold -22.4 ps on 3 endpoints, shift FF hold -0.9 ps on 3,
       IR drop 1.90% VDD, 1.85% VSS
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 2 --only clocks`` on pass-7's
       layout
     - FAIL only on its stale pending row (removed); 13 of 14 items pass
     -
   * - both
     - ``make flat``, ``make insertion``, ``make check-lane-views`` and
       ``scripts/crossing_report.py`` on the pass-8 layout
     - 9 of 116 flat rows miss; insertion FAIL, 5 groups over 595 ps;
       check-lane-views FAIL at 132 wd*_flop_dirty pins (SS); crossing
       report 1 of 50 rows missed
     - top's sinks to 612.0 ps, lanes' to 596.4 ps; top crossing hold
       -22.4 ps at FF with 72.6 ps skew
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 8 --record`` (pass-8)
     - OPEN, 28 passed; open slack
     - setup +0.4 ps, hold -22.4 ps at FF; power 247.4 mW; drc, lvs,
       routing, clocks, ir, electrical pass
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 4 --only slack`` on pass-8's
       routed top with pass-9's ECO, in a scratch copy (trial)
     - FAIL only on the pending row snap_top:slack, which nothing under it
       failed; all 36 other items pass
     - setup +0.38 ps, hold +1.6 ps in every mode and corner
   * - both
     - ``make check-lane-views`` on pass-8's routed top after the ECO trial
       and pass-7's lane, with scalar and with tabled lane views (scratch
       folders, the views of the branch ``next-pass``)
     - scalar: FAIL at SS; tabled: passes at SS and FF
     - inputs up to +36.0 ps from flat timing (scalar) against -10.3 to
       +11.6 ps at SS and -5.5 to +5.6 ps at FF (tabled)
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 3 --record`` (pass-9)
     - **SIGNOFF PASS**, 27 checks
     - setup +12.5 ps, hold +3.1 ps, power 10.17 mW, IR drop 0.32%
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 3 --record`` (pass-10)
     - **SIGNOFF PASS**, 27 checks
     - setup +4.6 ps, hold +4.1 ps, power 10.25 mW, IR drop 0.39%
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 6 --only slack`` (pass-10)
     - PARTIAL; open slack
     - setup -16.2 ps, hold +1.2 ps
   * - both
     - ``make flat``, ``make insertion``, ``make check-lane-views``,
       ``make check-lane-views-test`` and ``scripts/crossing_report.py``
       on the pass-10 layout
     - 3 of 116 flat rows miss; insertion open (top group over 595 ps);
       check-lane-views passes at SS and FF and fails on the wrong-arc
       view, as it must; crossing report 2 of 50 rows missed (setup)
     - top's sinks to 626.0 ps, lanes' to 594.2 ps; worst flat setup
       -29.7 ps (sg_ready into u_lane0)
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 8 --record`` (pass-10)
     - FAIL, 27 passed; failed exceptions (the scan_in setup cut matches
       no path); open slack
     - setup -16.2 ps, hold +1.2 ps; power 248.6 mW; IR drop 1.91% VDD,
       1.83% VSS; drc, lvs, routing, clocks, electrical pass
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 8 --record`` (pass-11)
     - **SIGNOFF PASS**, 29 checks
     - setup +3.0 ps, hold +2.8 ps; power 248.5 mW; IR drop 1.91% VDD,
       1.83% VSS
   * - both
     - ``make flat``, ``make insertion`` and ``make check-lane-views`` on
       the pass-11 layout
     - 1 of 116 flat rows misses (top crossing skew at FF); insertion open
       (lanes 4 to 7 and the top); check-lane-views passes at SS and FF
     - top crossing skew 97.1 ps at FF; top's sinks to 629.6 ps, lanes'
       to 614.1 ps
   * - both
     - ``signoff run`` with ``--only design,bench`` and ``--only mutants``
       at both levels (mutants-12)
     - PARTIAL, all pass
     - lane control draw by the top bench alone 19 of 20 (was 18)
   * - both
     - ``make flat``, ``make insertion`` and ``make crossing-report`` on
       the pass-12 layout
     - all 116 flat rows met; insertion open (36 top sinks); crossing
       report 50 rows met
     - top crossing skew 21.9 ps (SS), 15.8 ps (FF); top's sinks to
       612.6 ps, lanes' to 581.5 ps
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 8 --record`` (pass-12)
     - **SIGNOFF PASS**, 29 checks
     - setup +0.2 ps, hold +1.2 ps; power 248.4 mW; IR drop 1.91% VDD,
       1.81% VSS
   * - snap_lane
     - ``signoff run signoff/snap_lane.toml -j 2 --record`` (pass-13)
     - **SIGNOFF PASS**, 27 checks
     - setup +0.9 ps, hold +2.7 ps; power 11.33 mW; IR drop 0.32% VDD;
       mutants 28 of 30 and 19 of 20
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 8 --record`` (pass-13,
       before the VDD straps), started while the lane's run was still
       going
     - FAIL, 28 passed; failed levels (no lane report yet for this GDS)
     - setup +0.1 ps, hold +0.4 ps; power 170.0 mW with the lanes at no
       power; IR drop 1.82% VDD
   * - snap_top
     - the same, after the lane's run (pass-13, before the VDD straps)
     - FAIL, 28 passed; failed ir
     - IR drop 2.09% VDD (14.6 mV at ``u_lane2``), 1.88% VSS; power
       260.7 mW with each lane at 11.33 mW
   * - snap_top
     - ``signoff run signoff/snap_top.toml --only ir,routing,grid -j 3``
       on the top with VDD straps over the lanes, in a trial folder,
       stopped in routing
     - grid and ir pass
     - IR drop 1.87% VDD (lanes 12.5 mV), 1.88% VSS
   * - snap_top
     - ``signoff run signoff/snap_top.toml -j 8 --record`` (pass-13, with
       the VDD straps)
     - **SIGNOFF PASS**, 29 checks
     - setup +0.1 ps, hold +0.5 ps; power 260.7 mW; IR drop 1.87% VDD,
       1.88% VSS; mutants 28 of 30 and 15 of 20
