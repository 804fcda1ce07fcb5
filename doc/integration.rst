================================
Prairie-SNAP Integration Notes
================================

1 Block
=======

Prairie-SNAP is placed four times on the chip, once per quarter of the
emulation processor, each serving eight emulation clusters. It is delivered
as GDS, netlists, constraints for the func and shift modes, and the lane
partition's abstract. This note gives what the chip must provide around it.
The ports and their rules are in the Prairie-SNAP interface specification,
and the design in the Prairie-SNAP specification.

2 Clocks
========

The block takes the clocks of the following table. It makes ``clk_half`` and
``clk_qtr`` itself and has no clock output.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Pin
     - Frequency
     - Requirement
   * - clk_core
     - 1.2 GHz
     - The DDR5-4800 controller clock, the master of every functional clock.
       Must run during every reset and every ``div_sync`` pulse.
   * - clk_test
     - 100 MHz
     - Scan shift clock, used only with ``test_mode`` = 1.

The insertion delay inside the block, from the ``clk_core`` pin, is at most
595 ps to the ``clk_core`` sinks and at most 715 ps to the divided sinks. The
port budgets count from the mean clock arrival at the block's port
registers, so the chip's clock tree latency to the pin adds to both sides of
each chip-level path alike.

The latencies measured on the routed layout of run pass-13 (flat timing,
func mode, SS, ``make insertion``) are given in the following table. Lanes
0 to 3 meet both targets; lanes 4 to 7 miss 595 ps at 166 of their
``clk_core`` sinks, by at most 1.7 ps. Of the top's 13,696 ``clk_core``
sinks, 3 miss 595 ps, the journal memories latest. Every divided sink meets
715 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - From the ``clk_core`` pin to
     - Least
     - Greatest
   * - each lane's ``clk_core`` pin (at the lane's root buffer)
     - 289.9 ps
     - 293.8 ps
   * - the lanes' ``clk_core`` sinks
     - 318.0 ps
     - 596.7 ps
   * - the lanes' divided sinks
     - 572.5 ps
     - 605.2 ps
   * - the top's ``clk_core`` sinks
     - 351.3 ps
     - 613.2 ps
   * - the top's ``clk_half`` sinks
     - 550.5 ps
     - 559.4 ps

The least figures of the ``clk_core`` groups are the divider flops. The
lanes' dividers sit on the raw clock net near each lane's clock pin, and
the top's divider takes its clock from the spine's centre buffer.

3 Divider synchronization
=========================

The nine dividers of the block and the clusters' dividers must agree in
phase. The chip provides one ``div_sync`` pulse to all four blocks and to the
clusters, with the following rules.

* ``div_sync`` is high for exactly one ``clk_core`` cycle, with an input
  budget of 0.42 ns (an assumption of the specification).
* When the pin is sampled high on core edge S, every divider of the block
  loads on edge S + 2. ``clk_half`` and ``clk_qtr`` both rise on S + 2, then
  ``clk_half`` on every edge S + 2 + 2k and ``clk_qtr`` on every edge
  S + 2 + 4k.
* The clusters' dividers must produce that phase modulo four. A cluster whose
  ``clk_qtr`` rises one to three core cycles off this phase breaks the
  write-detect and state-read timing without any report from the timing
  tools.
* The pulse is required while all three resets are asserted, at power-up and
  after every return from shift mode. A pulse that agrees with the running
  phase may come at any time and changes nothing. A pulse that disagrees is
  allowed only while all three resets are asserted.

4 Resets
========

4.1 Pins and lengths
--------------------

The three reset pins are asynchronous and active low. Each is synchronized
inside each level. The minimum low time of each pin is given in the following
table. The dividers must run in phase during the whole length.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Pin
     - Domain
     - Minimum
     - Time
   * - rst_core_n
     - clk_core
     - 16 cycles
     - 13.3 ns
   * - rst_half_n
     - clk_half
     - 8 cycles
     - 13.3 ns
   * - rst_qtr_n
     - clk_qtr
     - 4 cycles
     - 13.3 ns

4.2 Sequence
------------

At power-up and after shift mode, the resets are applied in the following
order.

1. Set ``test_mode`` and ``scan_en`` to 0 and run ``clk_core``.
2. Assert all three resets.
3. Give one ``div_sync`` pulse.
4. Hold each reset for at least its minimum length after the load edge
   S + 2.
5. Release the resets in any order.
6. Wait until STATUS reads core_in_reset = 0 and init_busy = 0 before the
   first CONTROL start. The initialization walk takes about 130 core cycles.

Any reset may later be applied alone, with its minimum length, and the block
keeps every dirty segment. ``rst_core_n`` alone makes every segment dirty, so
the next round copies the whole state of the eight clusters.

4.3 Partners sharing a reset
----------------------------

The journal receiver in the DDR5 controller must share ``rst_core_n``. The
reset cuts a record in progress, and the receiver must drop it. The header
beat of every record carries a record-start flag that frames the next
record.

The AXI4-Lite master must share ``rst_half_n``. A transaction in progress when
the reset takes effect gets no response.

The clusters must obey the stall rule with any reset. After the edge on which
``wdL_stall`` rises, a cluster may present reports on at most two more
``clk_qtr`` edges and then only empty reports until ``wdL_stall`` falls. A
cluster must answer every accepted state-read request with its two beats
within 16 ``clk_half`` cycles, also across ``rst_half_n``.

5 Pins
======

5.1 Edges and order
-------------------

The south edge faces the cluster array and carries 3,763 pins in the array's
pin order. Lanes 0 to 7 follow each other from west to east, each lane's 438
pins within that lane's own width and in the order of the lane's port list:
the write-detect pins (165), then the state-read pins (273). The 259 journal
pins follow east of lane 7, from west to east: ``jn_valid``, ``jn_last``,
``jn_data[0]`` to ``jn_data[126]``, ``jn_ready``, then ``jn_data[127]`` to
``jn_data[255]``. ``jn_ready`` enables all 256 of the journal port's output
registers and stands in the middle of the row, so that none of them lies
more than half the row's width from it. South pins are on M3 and M5.

The west edge carries the 106 AXI4-Lite pins and the 24 clock, reset and test
pins, on M4 and M6. The north and east edges carry no signal pins. The exact
pin positions are in the block's LEF.

5.2 Budgets
-----------

The chip-level paths to and from the block must fit the complements of the
block's port budgets, which are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Clock
     - Budget
     - Basis
   * - Write-detect inputs
     - clk_qtr
     - 1.50 ns in
     - required
   * - ``wdL_stall``
     - clk_qtr
     - 1.50 ns out
     - assumption
   * - State-read request outputs
     - clk_half
     - 0.75 ns out
     - required
   * - State-read ready and response inputs
     - clk_half
     - 0.83 ns in
     - required
   * - Journal port
     - clk_core
     - 0.42 ns each way
     - required
   * - AXI4-Lite
     - clk_half
     - 0.67 ns each way
     - required
   * - ``div_sync``
     - clk_core
     - 0.42 ns in
     - assumption
   * - ``scan_in``, ``scan_out``
     - clk_test
     - 3.0 ns each way
     - assumption

``test_mode`` and ``scan_en`` are constant in each mode.

6 Power
=======

The block takes its supply from feed points on M7 at the chip's bump pitch.
The chip connects VDD and VSS at those points: 48 points a net, one at each
site of a 50 um grid of 12 x 4 sites centred on the core, whose coordinates
stand in ``signoff/snap_top.toml`` (``[power]``). The static IR-drop limit
of 3% per rail is split into 1.0% in the lanes and 2.0% in the top, from
those feed points, and the chip's drop to the feed points comes on top of
it. On the routed layout of run pass-13 the top drops 1.87% on VDD and
1.88% on VSS (sign-off's ir check), and the lanes 0.32% on VDD and 0.24%
on VSS, so both levels meet their shares. Each lane draws 11.33 mW in the
sustained workload at TT, and the block 260.7 mW with the 21 macros at the
specification's figures (both from run pass-13's sign-off); a feed point
then carries about 7.8 mA at 0.7 V. The block's metal ends on M7, where
its supply straps take 80% of the tracks (the straps over the lanes are
VDD straps on tracks that the top's signals leave free).

7 Timing views
==============

The hand-off holds constraints for the func and shift modes and the lane
partition's abstract. The abstract refers the lane's checks to its
``clk_core`` pin, while its write-detect and state-read ports are sampled on
the lane's divided clocks. Its timing view carries arcs at those pins
referred to ``clk_core`` with the divided clock's insertion included, every
arc conditioned on ``test_mode``, so one view a corner serves both modes.
The setup and hold checks at every data input, on the divided clocks and
on ``clk_core`` alike, are tables over the pin's transition (5 to 160 ps),
since the top drives some of them through delay cells and long wires with
slow edges, and they carry the lane's 5% variation on cells and nets,
which the top's derates do not apply to a check. A top that times the lane
by this view must therefore not derate the view's checks again. The
clock-to-output arcs are delays without variation, which the top's cell
derate reaches. The lane's own constraints keep 60 ps of its
state-read response budget (890 ps against the interface's 830 ps) for
the top's port buffer in front of the lane pin; a top that drives those
pins otherwise must keep its own delay to the lane pin within 60 ps.
The top's constraints carry a multicycle of 4 or 2 on those ports against
``clk_core`` for the divided capture edge, each with its reason and a
bench assertion. The flat timing of all
eight lanes with the top, against the real divided clocks, is the reference
for chip integration. Its report gives slack and skew at every ratio
crossing.

8 Hand-off views
================

``make views`` writes the hand-off of both levels into ``build/views`` from
their final databases, with ``VIEWS_RUN`` naming the run. Each view is read
back by the tool that consumes it, and ``MANIFEST.csv`` is written only when
every readback has passed. It gives each file's SHA-256, the generating
commit (marked ``-dirty`` when the checkout holds changes) and the run. The
views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``snap_lane.gds``, ``snap_top.gds``
     - Layout. The top places the lane's cell eight times. The memory cells
       are empty, because the kit's memories come as abstracts only.
   * - ``snap_lane.v``, ``snap_top.v``
     - Netlist for timing and simulation. Taps, fill and decap are left
       out, since they have no Liberty view. The top instantiates
       ``snap_lane`` as a cell.
   * - ``snap_lane.lvs.v``, ``snap_top.lvs.v``
     - Netlist for LVS, with every cell and its supply pins.
   * - ``snap_lane.func.sdc``, ``snap_lane.shift.sdc``,
       ``snap_top.func.sdc``, ``snap_top.shift.sdc``
     - Constraints of each mode, for every corner.
   * - ``snap_lane.lef``
     - The lane's abstract.
   * - ``snap_lane_SS.lib``, ``snap_lane_TT.lib``, ``snap_lane_FF.lib``
     - The lane's timing view at each corner, serving both modes.
   * - ``snap_lane.spef``, ``snap_top.spef``
     - Parasitics of the routed layout, for every corner.

The project's constraints refer each port budget to the mean clock arrival
at the level's registers, which a procedure of the sign-off installation
measures when the SDC is read. The hand-off copies are read once on the
routed layout with SS, TT and FF loaded, and name the register that the
procedure chose in its place, so they read without it. They also propagate
the clocks without the flow's switch. On the lane of pass-3 in func mode at
SS, every port group's worst slack with the hand-off copy agreed with the
project's SDC within 0.1 ps.

The kit's extraction rules hold a single RC model, so each level has one
SPEF, and it serves all three corners. The corners differ only in the cells'
Liberty views.

The lane's timing views carry ``VDD`` and ``VSS`` as plain input pins, as
OpenSTA's timing model writer gives them, and not as supply pins.

9 Known limitations and open items
==================================

The block is signed off by the sign-off command at both levels. The
following items stand open against the block's own targets or limit what
the hand-off can show. Each is listed with its figures in
``signoff/pending`` and in the run records.

* Clock insertion (flat timing at SS, run pass-13): 3 of the top's
  ``clk_core`` sinks exceed 595 ps, to 613.2 ps at the journal memories,
  and lanes 4 to 7 exceed it at 166 of their ``clk_core`` sinks, to
  596.7 ps. Lanes 0 to 3 and every divided sink meet their targets.
* The top's ``clk_core`` tree spreads 86.4 ps on placement parasitics
  against the block's budget of 80 ps. Flat timing meets skew at every
  ratio crossing and lane interface (crossing report).
* The lane's divided roots (the test muxes' outputs) stand at 172.1 and
  205.4 ps against their budget of 120 ps; the lane's divided sinks meet
  the block's 715 ps target in flat timing.
* The lane's utilization is 63.6% against 58% in its frozen outline, and
  the block holds 232,806 placed cells, 20.6% over the plan's 193,000.
* The memories are the kit's abstract models: their timing views are
  typical only, their power is the specification's figure, and their
  cells in the GDS are empty.
* The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* The locked planned cell counts are twice the specification's estimates,
  so the size check is looser than the specification.
