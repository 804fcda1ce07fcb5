====================================================================
pass-7: shift balance in the lane, routes kept from the grt stage
====================================================================

1 Runs
======

Both levels were rebuilt from nothing in an empty build folder. The lane
was built three times with ``make NUM_THREADS=8 lane`` (section 3), the
last time from its ``cts_fast`` stage on, and signed off with ``signoff
run signoff/snap_lane.toml -j 3 --record``.
The top was built with ``make NUM_THREADS=8 grt-top`` and then ``make
NUM_THREADS=12 gds-top`` for detailed routing onwards, and signed off with
``signoff run signoff/snap_top.toml -j 8 --record``.

Figures at SS are with 5% OCV and setup uncertainty 3% of the period.

2 Changes in the flow for this pass
===================================

The changes answer the causes that pass-6 found (``runs/pass-6.rst``,
sections 4.3, 5 and 8). They are given in the following table.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The route stage keeps the global routes that the grt stage saved
       with its database, and routes globally again only for a block
       that the router could not reach (``flow/route.tcl``)
     - Pass-6's route stage routed the top globally again from scratch.
       That route detoured nets which the grt stage had kept short: the
       two-load net ``net6978`` has a bounding box of 53 x 2 um in the
       grt stage's guides and of 84 x 95 um in the route stage's, and its
       routed slew was 750 ps against 80 ps on the grt stage's estimate.
       Most of pass-6's 579 slew misses were such nets.
   * - The lane's ``clk_test`` input of each test mux is delayed to the
       arrival at the mux's functional input, as the top's are
       (``match_test_pins``)
     - In shift mode the lane's registers ran ahead of their functional
       timing by the core tree's delay buffers, and the top's port
       registers missed hold by up to 45.3 ps.
   * - The clock cells that the RTL instantiates (test mux AO22x2,
       divided-clock BUFx6f) are SLVT, and the lane's divider flops are
       swapped for DFFHQNx3 SLVT before placement
     - The divided path sets the lane's insertion, since the core tree is
       delayed to it. In pass-6 the divider took 68 ps from clock to QN
       at SS and the lane's divided roots stood at 162 and 189 ps.
   * - Each memory clock pin hangs on a buffer of its own, driven from
       the input net of the nearest leaf buffer, in the cts stage
     - In pass-6 two journal memories and twelve registers shared one
       leaf net, whose sinks lay 55 to 70 ps behind the leaf's input: the
       top's latest sinks (629.5 ps) and the clock-pin slew over 60 ps at
       TT on eleven registers.
   * - Hold is repaired at TT and then at FF after the tree, each corner
       in a session of its own, and the top's repair takes 40 ps of hold
       uncertainty on its ``clk_half`` to ``clk_core`` crossing
     - Pass-6 repaired at FF only, and its routed top missed hold at TT
       by 9.1 ps on ``jn_ready`` and at FF by 26.3 ps at that crossing
       (and by 22.6 ps at ``scan_out[1]``, whose chain ends on
       ``clk_half``).
   * - At global route the held inputs (``test_mode``, ``scan_en``) are
       repaired free of their case analysis, the slew step buffers every
       net over 85% of the limit, and the lanes' ``rst_half_n`` and
       ``rst_qtr_n`` pins get a buffer beside them
     - Pass-6 read 676 ps of slew on ``test_mode`` at the core mux, which
       no repair saw. The lane view times its divided-clock reset pins
       with one slew, and flat timing read 54 to 86 ps less slack than the
       view at the eastern lanes' ``rst_qtr_n``.
   * - The back channel between the two journal pairs holds no cells
     - Pass-6's worst drop (16.2 mV, 18 terminals over 14 mV) lay in that
       6 um channel, on clock buffers between two rows of feed points.

A trial on pass-6's placement (beside the flow) tried a move of the top's
divider, its buffer and its test mux beside the core mux, so that both
trees would share the spine's tap. It put the divided sinks at 1,079 ps:
the divider's QN net also carries its feedback and phase logic, which
stayed at the west edge, and that net is kept free of repair. The move is
not in the flow.

3 Lane
======

The first build, on the files of commit 419b83a, routed with no violation
in three iterations. Its sign-off passed 26 checks and failed ``slack`` on
shift hold at FF alone:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 252 s
         fail hold/shift/FF: -0.001921 ns (at least 0), scan_in[7] to
         u_read_buffer.beat_q[500]_reg/SI; 12 of 6748 endpoints miss,
         by 0.0111 ns in all

The twelve endpoints are port inputs whose budget counts from the mean
arrival at the port registers of the core tree, captured by registers of
the half tree. With ``clk_test`` matched to each mux's functional input at
SS, the half tree's sinks come 20 ps after the reference register's at FF
in shift mode (176.8 against 196.6 ps). The flow repaired hold only in the
functional mode, where ``clk_test`` is held by case analysis, so
``flow/cts_fast.tcl`` gained a third session, shift mode at FF.

With the functional hold margin (10 ps) that session put 210 buffers at
the lane's port inputs for 553 endpoints, and the second build's detailed
route stalled at 103 violations from its tenth iteration on; it was
stopped at the seventeenth. The shift session's margin is now 4 ps, which
took 25 buffers for 62 endpoints (worst shift hold on placement estimates
+1.6 ps before, +4.0 ps after), and the third build went on from there.

The third build routed with no violation in 18 iterations. Its figures,
with pass-6's beside them, are given in the following table. The clock
figures are from the final report (extracted parasitics, SS), the rest
from sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - pass-7
     - pass-6
   * - cells (``placed_cells``)
     - 19,038
     - 19,362
   * - utilization (sign-off basis)
     - 58.6%
     - 58.4%
   * - SLVT share
     - 20.4%
     - 20.0%
   * - sign-off setup slack
     - +12.4 ps
     - +9.5 ps
   * - sign-off hold slack
     - +1.1 ps
     - +3.8 ps
   * - ``clk_core`` sinks behind the pin, mean and greatest
     - 292.6, 298.9 ps
     - 318.1, 324.3 ps
   * - IR drop
     - 0.32% (2.23 mV)
     - 0.27%
   * - power (workload, TT)
     - 10.17 mW
     - 10.26 mW

``signoff run signoff/snap_lane.toml -j 3 --record`` gave **SIGNOFF PASS**
with 27 checks passed and none open. Its mutant score is 93.3%.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 163 s
   PASS  clocks       16 of 16 items passed, 709 s
   PASS  drc          3 of 3 items passed, 2129 s
   PASS  mutants      2 of 2 items passed, 3086 s
   SIGNOFF PASS snap_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

The test muxes' ``clk_test`` inputs took 5, 5 and 6 delay buffers (the
core, half and quarter muxes). ``make checks-lane`` on the final database
passed utilization (57.9%, 58.6% on sign-off's basis), outline and SLVT
share. Its clock-tree check now meets the ``clk_core`` sinks' budget
(307.3 ps against 330 on placement parasitics) and the ``clk_qtr`` sinks'
(317.4 against 320), and still misses the divided roots' (179.7 and
209.0 ps against 120). The scan shift simulation shifted all eight chains
of the final lane (557 cycles).
