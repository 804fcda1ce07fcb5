==========================
Prairie-SNAP Design Review
==========================

1 Scope
=======

The plan of Prairie-SNAP was reviewed before any design work. The review
worked from the requirements and the plan alone. It traced concrete cases
through the plan step by step, recomputed its budgets, and reported only
faults it could show with a failing case. The plan was then fixed, and the
fixes are part of the Prairie-SNAP specification. A second review of the
fixed plan found four more cases, listed in section 3.

Covering runs are named as bench runs (``test=NAME``), protocol models, flow
runs and the flat timing report. Figures that these runs produce are kept
with the runs.

2 First review
==============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Two memory writes to new words of bank 0 and the flop mask need 6 of
       the bank's 4 cycles in a step. The scanner gets no cycle, so a
       pre-copy round never ends or the pending buffer overflows.
     - Serious
     - Per-bank priority: memory-write masks, then one guaranteed scan
       read-and-clear in eight cycles, then flop-word masks, which merge
       across steps. The stall condition is stated.
     - Bench run ``test=bank_worst`` (stall share, round completion, no lost
       bit). Bitmap-pipeline model.
   * - DR-2
     - Three masks of one step in bank 0 put the last write in cycle 11,
       past the 10-cycle bound.
     - Serious
     - Memory-write masks go first and the top has one input register per
       bank, so the second same-bank write lands in cycle 9. Flop masks have
       no bound.
     - Bench run ``test=latency`` on the last mask of a step.
   * - DR-3
     - With a register every two lanes, lanes sit 1 to 4 stages from the
       journal, and a grant to a near lane collides with a far lane's beats.
       Holding grants until clear loses the 8/18 rate.
     - Serious
     - Eight-to-one collection tree with four stages from every lane and a
       lane tag on the beats.
     - Bench assertion that one lane owns each beat slot, in bench runs
       ``test=workload`` and ``test=traffic``.
   * - DR-4
     - Dividers reset by ``rst_core_n`` start out of phase when levels leave
       reset a cycle apart, the reset wipes ``div_sync``, and ``rst_core_n``
       alone stops the divided clocks under live logic. Timing cannot see
       the phase error.
     - Serious
     - Dividers, phase decode and the ``div_sync`` pipeline have no reset and
       no scan. A pulse is required under all three resets at power-up and
       after shift mode. Phase enables come from the level's own divider.
     - Bench runs ``test=div_sync`` and ``test=reset_core``.
   * - DR-5
     - After ``rst_half_n`` alone, the unsent bits and slot segments held in
       ``clk_half`` state are lost, and the surviving ``clk_core`` read
       pointer resends stale slots.
     - Serious
     - The owned set is held in ``clk_core`` registers and returned as set
       masks. The gather, CRC and read buffer are reset by either reset.
     - Bench run ``test=reset_half``. Round-protocol model.
   * - DR-6
     - Beats of a request issued before ``rst_half_n`` are taken as the
       answer to the first request after it, so segment S1's data is
       journaled under S2's index.
     - Serious
     - SR_MAX_LATENCY = 16 is an interface parameter. After the reset no
       request for SR_MAX_LATENCY + 2 cycles, and a beat with no request
       outstanding is dropped.
     - Bench run ``test=reset_half``, with the cluster model answering old
       requests after the reset.
   * - DR-7
     - ``rst_qtr_n`` alone clears the capture register on the edge where it
       takes effect, and the cluster takes that report as delivered.
     - Serious
     - The capture register has no reset. Only the stall logic is reset, with
       ``wd_stall`` high.
     - Bench run ``test=reset_qtr``, the reset in each core cycle of the
       ``clk_qtr`` period with a write in every step.
   * - DR-8
     - With stock wire settings the trunk to lane 7 nears 500 ps, so lane 7's
       ``clk_core`` sinks pass 595 ps and its divided sinks 715 ps while the
       lane signs off alone.
     - Serious
     - Insertion budget: trunk 250 ps on an M6 and M7 spine, lane tree
       330 ps, divider 120 ps, divided tree 200 ps, checked at the first
       clock tree.
     - The clock-tree check (``make check-clock-tree-lane`` and
       ``check-clock-tree-top``) on the trees of runs pass-1 to pass-3,
       which miss the budget (pass-3: trunk to lane 7 at 307 ps, top sinks
       up to 694 ps; pass-4, with the placed spine: lane pins at 271 to
       274 ps within 3.3 ps of each other) and are listed in
       ``signoff/pending``. ``make insertion`` on flat timing of both
       levels' SPEF (pass-3's layout: 673.0 ps).
   * - DR-9
     - With the lane abstract referred to ``clk_core``, a write-detect port
       checked in one core period shows -692 ps of slack.
     - Serious
     - The first abstract shows how the checks are referred. If needed, the
       top constrains each lane's write-detect and state-read ports against
       ``clk_core`` with a multicycle of 4 or 2 with its reason. Flat timing
       is the reference.
     - Flow run ``abstract-lane`` in run pass-1: the abstract keeps no arc
       at the divided-clock pins, so the multicycles stand. Flat timing
       report (``make flat``), which times those pins against the real
       divided clocks: in run pass-3, with the routed top's parasitics,
       they meet setup and every lane interface meets the 100 ps skew
       target in the functional mode. From run pass-4 the lane's views
       carry arcs at those pins, referred to the ``clk_core`` pin with the
       divided insertion inside, and the multicycles stand for the divided
       edges with bench assertions; ``make check-lane-views`` holds the
       arcs to flat timing within 30 ps and fails on a wrong arc.
   * - DR-10
     - The journal writer held one beat, reads took the buffer on
       alternating parities, and a second beat was lost.
     - Minor
     - Both beats are held in a 512-bit register and written in the next
       free cycle.
     - Bench run ``test=workload`` (journal check and rate figure).
   * - DR-11
     - A pending buffer of 8 entries overflows in the loop from the stall
       decision to the last report.
     - Minor
     - 16 entries, with the stall threshold counted from that loop.
     - Bench runs ``test=bank_worst`` and ``test=closing``.
   * - DR-12
     - An abort with a part-sent record and ``jn_ready`` low hangs or
       misframes the record.
     - Minor
     - A started record always finishes. Unsent segments return as set
       masks, and the stall is released at once.
     - Bench run ``test=backpressure``.
   * - DR-13
     - ``rst_core_n`` cuts a record in progress.
     - Minor
     - The receiver shares ``rst_core_n``, and the header beat carries a
       record-start flag.
     - Bench run ``test=reset_core``. Integration notes.
   * - DR-14
     - The register port acknowledges round commands while the core side is
       in reset.
     - Minor
     - SLVERR on CONTROL writes during the core reset or the initialization
       walk, with status bits for both.
     - Bench run ``test=reset_core``.
   * - DR-15
     - Flop image and memory writes share the last 8 KB.
     - Minor
     - None needed. Both mark one segment of one state space, and the
       specification now states it.
     - Bench run ``test=traffic``.
   * - DR-16
     - The gather rate depends on the state-read latency, which the plan did
       not state.
     - Minor
     - The specification states the bench's latency (L = 8) and the busy
       lanes that the 8/18 figure needs (five).
     - Bench run ``test=workload``.
   * - DR-17
     - The cell-count basis was not stated.
     - Minor
     - Placed cells without taps, fill and decap, with physical-only cells
       reported beside.
     - Flow run ``place-lane`` and the top's placement report.
   * - DR-18
     - Stock 10 um macro halos overfill a lane's pitch.
     - Minor
     - 2 um halos, banks pin edge to pin edge with the logic between.
     - Floorplan check in CI. Flow run ``floorplan-top``.
   * - DR-19
     - ``wd_stall``, ``div_sync`` and the test pins have no budget.
     - Minor
     - Assumed budgets, marked as assumptions: ``wd_stall`` 1.50 ns,
       ``div_sync`` 0.42 ns, scan pins 3.0 ns.
     - Sign-off port budgets at the top.
   * - DR-20
     - The skew figure at crossings was unclear.
     - Minor
     - None needed. Every crossing lies inside one level, so the 80 ps
       target applies there, and the specification now states it.
     - Flat timing report (crossing slack and skew).

One further case was reported and found not to be a fault. The journal output
budget had been computed with the clock tree's latency added. The budgets
count from the mean clock arrival at the port registers, so the latency
cancels. The journal registers must still sit near their pins.

3 Second review
===============

The cases of the second review are given in the following table. Each fix is
now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Failing case
     - Fix
     - Covered by
   * - Journal-buffer segments on an abort or ``rst_half_n``. Ownership
       lasted until the journal port accepted the record, so a segment
       already in the journal buffer was both returned by its lane and sent,
       or discarded after its bit had been cleared.
     - Ownership ends when the top accepts the last ``sg`` beat. An abort and
       ``rst_half_n`` never discard journal contents, and an abort ends with
       a final short record.
     - Bench runs ``test=abort``, ``test=backpressure`` and
       ``test=reset_half``. Round-protocol model.
   * - Reports after ``wd_stall``. The cluster sees the stall late, so
       reports still arrived after the lane declared itself drained or the
       pending buffer was full.
     - STALL_REPORT_LIMIT = 2 reports at most after the edge on which
       ``wd_stall`` rises, then zeros until it falls. Drained waits that many
       edges, and the pending-buffer reserve covers them.
     - Bench runs ``test=closing`` and ``test=bank_worst``, with the cluster
       model reporting on both edges after the rise.
   * - Asynchronous reset assertion into synchronous logic. The synchronizer
       asserted asynchronously, so its output reached synchronous-reset
       flops at any point of the cycle and a handshake could be taken on one
       side only.
     - Plain two-flop synchronizers with synchronous assertion and release,
       timed. Minimum reset lengths derived from synchronizer stages,
       cross-domain reset registers and pipelines.
     - Bench run ``test=reset_min``, each reset in each cycle of a transfer
       between clocks. Sign-off crossing check.
   * - ``div_sync`` latency to phase 0. The plan loaded all dividers on one
       edge but did not say which, so the clusters' dividers could run one
       to three core cycles off the block's.
     - A pulse sampled high on core edge S loads every divider on S + 2,
       where ``clk_half`` and ``clk_qtr`` both rise. The clusters' dividers
       must produce that phase modulo four.
     - Bench run ``test=div_sync`` against the bench's cluster dividers.

4 Found by the protocol model
=============================

The round model found one case after the review, given in the following
table. It is closed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Failing case
     - Fix
     - Covered by
   * - ``rst_half_n`` alone during a closing round. The lanes return their
       owned segments as set masks into words that the scanner has already
       passed. The clusters are stalled, so no later scan reads them before
       the round completes, and the snapshot misses those segments.
     - A closing round during which ``rst_half_n`` is asserted ends as
       aborted, as an abort does, and software repeats it. The round
       controller takes the top's synchronized reset through one core
       register. A pre-copy round goes on, because the next round copies the
       returned segments.
     - Bench run ``test=reset_half``. Round-protocol model.
