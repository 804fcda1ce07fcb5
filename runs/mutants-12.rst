=========================================================
mutants-12: Survivors of both draws under the top bench
=========================================================

1 Change
========

The RTL, the draw and the sign-off configuration are unchanged. The top
bench gained four closing rounds in ``test=closing``, and no new run.

``late_report_closing`` already ended the run with four closing rounds on a
clean bitmap whose only writes come on the last ``clk_qtr`` edge that the
stall allows (Prairie-SNAP Interface Specification, section 5.3). The closing
round must not start its scan before every lane is drained (Prairie-SNAP
Specification, section 3.7), and a lane counts as drained only once
``wd_stall`` has been high for STALL_REPORT_LIMIT + 1 edges (Interface
Specification, section 8.5). In those rounds the first write of each lane
went to word 0 and the second to word 1. The masks of a step leave the lane
one per core cycle, memory writes first and in arrival order (Specification,
sections 1.3 and 3.4), and the scan reads word 0 first, so the mask of word 0
reached its bank ahead of the scan even when the scan started early.

The four new rounds swap the two words. The second write then lands in word
0, and its mask reaches the bank one cycle later. A scan read that meets
that mask before its clear does not deliver it (Specification, section 3.5),
and the bench reports the segment missing from the closing snapshot
(Interface Specification, section 13, properties 5 and 7). A stall that
settles two edges early now starts the scan inside that cycle. The
specification's description of ``test=closing`` in section 13.2 covers the
new rounds as it stands.

The change was developed by running the bench directly in Verilator on
copies of the RTL outside the repository, each with one survivor written
in. The sign-off runs below judged the repository itself.

2 Runs
======

The sign-off runs were the following, in this order. The first three judged
the bench before the change. The two mutant runs before the change used
three cores, so that one was left for the direct simulations beside them.

.. code-block:: text

   signoff run signoff/snap_top.toml --only design,bench --out /var/cache/mut12/top_bench_before -j 4
   signoff run signoff/snap_top.toml --only mutants --out /var/cache/mut12/top_mut_before -j 3
   signoff run signoff/snap_lane.toml --only mutants --out /var/cache/mut12/lane_mut_before -j 3
   signoff run signoff/snap_top.toml --only design,bench --out /var/cache/mut12/top_bench -j 4
   signoff run signoff/snap_lane.toml --only mutants --out /var/cache/mut12/lane_mut -j 4
   signoff run signoff/snap_top.toml --only mutants --out /var/cache/mut12/top_mut -j 4
   signoff run signoff/snap_lane.toml --only design,bench --out /var/cache/mut12/lane_bench -j 4

Every run ended SIGNOFF PARTIAL with its checks passed. The lane's mutant
check after the change printed these lines.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 393 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 20 (all): rtl/lane/gather_control.sv:345: '~return_wait_q' stuck at 1 in ...
           note: survivor 29 (all): rtl/lane/gather_control.sv:105: u_gather_control.half_reset_q stuck at 0 in ...
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

Mutant 97 of the lane's control draw now fails ``test=closing`` in its
first swapped round, with all eight lanes short of the second write.

.. code-block:: text

   BENCH FAIL cycle 330026 time 275241.684 ns: round 17 ( closing): 8 dirty segments missing from the journal
   BENCH FAIL cycle 330027 time 275242.518 ns: round 17 ( closing): lane 0 segment 11 has version 1 but its last copy is version 0

3 Result
========

The mutant figures before and after are given in the following table. The
lane's figures by the top bench alone are those that a release counts, and
come from the notes of the lane's runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Draw
     - Before (``top_mut_before``, ``lane_mut_before``)
     - After (``top_mut``, ``lane_mut``)
     - Bar
   * - snap_top, all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 85%
   * - snap_top, control logic
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
     - 70%
   * - snap_lane, all modules, top bench alone
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 85%
   * - snap_lane, control logic, top bench alone
     - 18 of 20 (90.0%)
     - 19 of 20 (95.0%)
     - 70%
   * - snap_lane, all modules, both benches
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 85%
   * - snap_lane, control logic, both benches
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 70%

The top's draw set one mutant aside by rule in both runs (a bank enable
held high). The lane's control draw holds one mutant proved equivalent in
both runs. The bench checks pass at both levels, 16 of 16 items each, with
``journal_cycles_per_8_segments`` 18 and ``stall_percent`` 8.46 as before.
``test=closing`` now runs 332,428 core cycles, against 328,542 before.

4 Survivors
===========

The survivors of the runs before the change are listed in the following
table by the check's mutant number, which is the same in both runs, with
the test that now catches each or the reason that no test at the top's
ports can.

.. list-table::
   :header-rows: 1
   :widths: 9 29 10 10 42

   * - Draw
     - Place
     - Before
     - After
     - Test or reason
   * - top, all
     - 26: collection_tree.sv, ``quad_valid[1]`` stuck at 0 in ``busy``
     - survived
     - survived
     - The two beats of a segment pass the tree on consecutive edges
       (Interface Specification, section 8.4). While quad stage 1 holds
       beat 0, the pair stage holds beat 1, and while it holds beat 1, the
       root holds beat 0, so ``busy`` never falls. Only a beat 0 that
       ``rst_half_n`` leaves alone passes the stage with nothing beside it,
       and ``busy`` is then low for one cycle, while the round controller
       needs its condition for four cycles in a row (Specification,
       section 3.7).
   * - top, control
     - 108: set_coalescer.sv, ``tail_q[9]`` stuck at 1 in the entry load
       of ``u_lane5``
     - survived
     - survived
     - Entry 9 is loaded with each candidate while it is free. A free
       entry's index and mask are never read, because the compare and the
       output select both need a valid entry, and the entry is loaded again
       on the edge that allocates it. The change reaches no port. The check
       leaves a mutant whose proof does not finish within its time as a
       survivor.
   * - lane, all
     - 20: gather_control.sv, ``~return_wait_q`` stuck at 1 in
       ``bm_scan_ready``
     - survived
     - survived
     - A return started by an abort runs with ``ctl_round_active`` already
       low, which holds the ready low. One started by ``rst_half_n`` runs
       while the reset, and then the quiet time, hold it low. The term is
       redundant at the top's ports.
   * - lane, all
     - 21: gather_control.sv, ``group_count_q[12]`` inverted in the owned
       count
     - survived
     - survived
     - It reaches only ``st_owned_count``, which the top leaves
       unconnected in all eight lanes. The lane bench catches it.
   * - lane, all
     - 28: gather_control.sv, ``~update_phase & round_active`` inverted in
       ``bm_scan_ready``
     - survived
     - survived
     - The lane takes a word one core cycle off, in the other half of the
       ``clk_half`` period, and the top offers no word while the lane sees
       no round. On words of one dirty bit each, the unchanged RTL and a copy
       with the mutant issued 40 requests in the same 566 core cycles at a
       state-read latency of 2, because the scanner fetches its next word
       only once the lane has taken the last. The interface gives no bound
       on the gather rate of sparse words. The lane bench catches it.
   * - lane, all
     - 29: gather_control.sv, ``half_reset_q`` stuck at 0 in ``dead_mark``
     - survived
     - survived
     - It matters only when ``rst_half_n`` overtakes a return that an
       abort has started, within two core cycles. The next return sequence
       marks the slots four core cycles later, so only ``st_idle`` and the
       round's end move, and the interface bounds neither.
   * - lane, control
     - 96: write_detect_capture.sv, ``stall_edges_q[0]`` stuck at 1 in the
       edge count
     - survived
     - survived
     - The stall settles one edge early, on the edge that captures the last
       allowed report, and ``st_drained`` is high for one core cycle before
       that report reserves its entries. The round controller needs four
       cycles in a row and does not move. The lane bench catches it.
   * - lane, control
     - 97: write_detect_capture.sv, ``stall_edges_q[1]`` stuck at 1
     - survived
     - caught
     - ``test=closing``, in the swapped rounds. The stall settles two edges
       early, the scan starts as the last report's masks leave the lane,
       and the scan's read of word 0 meets the second mask of that report
       between its read and its clear.

5 Open
======

The seven survivors left change nothing at the top's ports, or only timing
that the interface does not bound, so the top bench cannot answer them. The
lane's all-module figure by the top bench alone still meets its bar by one
mutant. Coverage, gate-level simulation and a release run were not part of
these runs, so the longer ``test=closing`` has not been run on the
netlists.
