=======================================================
mutants-4: The lane's mutants under the top bench alone
=======================================================

1 Run
=====

A release counts the design's own bench only, and the lane's own bench is
the top bench (``snap_top_tb``, with the lane tested where it stands). The
lane bench is an extra bench and does not count there. Before this run the
top bench alone caught 25 of the 30 mutants of the lane's all-module draw
(83.3%, against 85%) and 17 of the 20 of its control draw. The RTL and the
draw are unchanged. The top bench gained two things, both from the
Interface Specification.

* The cluster model now uses the whole allowance of section 5.3 in a
  closing round. It presents reports on both edges after the one that
  raises ``wd_stall``, where it used to stop at the first. ``test=closing``
  also ends with four closing rounds on a clean bitmap, started at each
  core-cycle offset from a ``clk_qtr`` edge, whose only writes come on the
  last edge that the stall allows, into words 0 and 1. The scan reads
  those words first, so every round must hold them (section 13,
  property 5).
* After an abort is taken, no lane may offer a new state-read request,
  because the lanes return what they own (section 12). The bench allows
  64 core cycles for the abort to reach the lanes: the scanner stops first,
  its last read-and-clear and a write-back each wait at most eight bank
  cycles, and the round controller settles for four (specification,
  sections 3.7 and 8.1). The longest gap seen on the unchanged RTL, in
  nine of the twelve runs, was 22 cycles, and all twelve pass with the
  check.

The runs were the following.

.. code-block:: text

   signoff run signoff/snap_lane.toml --only mutants -j 4
   signoff run signoff/snap_lane.toml --release -j 4
   signoff run signoff/snap_top.toml --only design,bench -j 4
   signoff run signoff/snap_lane.toml --only design,bench -j 4
   signoff run signoff/snap_top.toml --only mutants -j 4

The sign-off command refuses ``--only`` with ``--release``, so the release
run judged every check, on the lane's routed database of pass-4. Its lock
check was not applicable in this checkout.

2 Result
========

The mutant check's lines from the release run, with the text of its two
items from the run's report, are these.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2094 s
           all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
           note: survivor 20 (all): rtl/lane/gather_control.sv:345: '~return_wait_q' stuck at 1 in ...
           note: survivor 21 (all): rtl/lane/gather_control.sv:404: u_gather_control.group_count_q[12] inverted in ...
           note: survivor 28 (all): rtl/lane/gather_control.sv:345: '~update_phase & round_active' inverted, ...
           note: survivor 29 (all): rtl/lane/gather_control.sv:105: u_gather_control.half_reset_q stuck at 0 in ...
           note: survivor 96 (control): rtl/lane/write_detect_capture.sv:56: u_capture.stall_edges_q[0] stuck at 1 in ...
           note: survivor 97 (control): rtl/lane/write_detect_capture.sv:45: u_capture.stall_edges_q[1] stuck at 1
   SIGNOFF PASS snap_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The figures before and after are given in the following table, counted by
the top bench alone as a release counts them.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
     - 85%
   * - control logic
     - 17 of 20 (85.0%)
     - 18 of 20 (90.0%)
     - 70%

With the lane bench added, as the check counts outside a release, the
figures stay at 28 of 30 and 20 of 20. The bench checks pass at both
levels, 16 of 16 items each, with ``journal_cycles_per_8_segments`` 18 and
``stall_percent`` 8.46 as before. The release run passed every other check
as well, so the lane now passes at a release, with the figures of pass-4
(setup +2.7 ps, hold +2.0 ps, power 9.23 mW). The top's own draw is
unchanged by the new tests: 29 of 30 and 19 of 20, with the survivors of
``runs/mutants-3.rst``.

3 Survivors
===========

The survivors of the top bench alone are listed in the following table by
the check's mutant number, before and after, with the test that now catches
each or the reason that no test at the top's ports can.

.. list-table::
   :header-rows: 1
   :widths: 9 29 10 10 42

   * - Draw
     - Place
     - Before
     - After
     - Test or reason
   * - all
     - 4: write_detect_capture.sv, ``stall_settled`` stuck at 1
     - survived
     - caught
     - ``test=closing``. The lane reports drained as soon as its buffer is
       empty, so the closing scan passes words 0 and 1 before the last
       allowed report reaches them, and those segments are missing from
       the snapshot.
   * - all
     - 20: gather_control.sv, ``~return_wait_q`` stuck at 1 in
       ``bm_scan_ready``
     - survived
     - survived
     - A return started by an abort runs with ``ctl_round_active`` already
       low, which holds the ready low. One started by ``rst_half_n`` runs
       while the reset and then the state-read quiet time hold it low. The
       term is redundant at the top's ports.
   * - all
     - 21: gather_control.sv, ``group_count_q[12]`` inverted in the
       owned count
     - survived
     - survived
     - It reaches only ``st_owned_count``, which the top leaves
       unconnected in all eight lanes.
   * - all
     - 28: gather_control.sv, ``~update_phase & round_active`` inverted in
       ``bm_scan_ready``
     - survived
     - survived
     - The ready moves to the other core cycle of each ``clk_half``
       period, and is also high while the lane sees no round. The top
       offers no word then: ``ctl_round_active`` falls on the edge that
       stops the scanner, and the scanner withdraws its word on the edge
       where the lane's copy of round_active falls. What is left is a take
       one core cycle off, which delays the word's first request by up to
       one ``clk_half`` cycle. The interface gives no bound on the gather
       rate of sparse words.
   * - all
     - 29: gather_control.sv, ``half_reset_q`` stuck at 0 in
       ``dead_mark``
     - survived
     - survived
     - It matters only when ``rst_half_n`` overtakes a return that an
       abort has started, within two core cycles. The slots then wait for
       data that the reset dropped until the next return sequence marks
       them, four core cycles later. Only ``st_idle`` and the round's end
       move, and the interface gives no bound on either.
   * - control
     - 96: write_detect_capture.sv, ``stall_edges_q[0]`` stuck at 1 in the
       edge count
     - survived
     - survived
     - Drained rises one ``clk_qtr`` edge early, for one core cycle before
       the last allowed report reserves its entries. The round controller
       needs four cycles in a row and does not move.
   * - control
     - 97: write_detect_capture.sv, ``stall_edges_q[1]`` stuck at 1
     - survived
     - survived
     - Drained rises two edges early and stays high for five core cycles,
       so the scan starts in the cycle in which the last report's masks
       leave on ``bm_set``. Its first read-and-clear follows three cycles
       later, after those masks, which the banks serve first, so the
       snapshot is complete. This was seen in a trace of the new closing
       rounds.
   * - control
     - 101: gather_control.sv, ``update_phase`` inverted in the abort's
       pending flag
     - survived
     - caught
     - ``test=backpressure``, also ``test=abort``, ``test=reset_half`` and
       ``test=div_sync``. An abort that arrives outside an update cycle is
       lost, and the lanes go on reading their words for up to 810 core
       cycles.

4 Open
======

The all-module figure meets its bar by one mutant. The four survivors
left change nothing at the top's ports, or only timing that the interface
does not bound, so the top bench cannot raise it further. The lane bench
catches two of them. The 64-cycle allowance after an abort is the bench's
own, derived from the specification's abort sequence, and the interface
states no such figure.
