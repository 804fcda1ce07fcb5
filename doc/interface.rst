=====================================
Prairie-SNAP Interface Specification
=====================================

1 Interfaces
============

Prairie-SNAP connects to eight emulation clusters, the DDR5 controller and a
register master. Each cluster L, from 0 to 7, has a write-detect port
(``wdL_``) on which it reports its writes on every emulated step, and a
state-read port (``srL_``) on which the block reads dirty 64-byte segments.
The journal port (``jn_``) sends the copied segments in records to the DDR5
controller. The AXI4-Lite register port (``axi_``) starts and aborts rounds
and reports status and counters. This document gives every port of
``snap_top`` and ``snap_lane`` and the rules seen at them, fully enough to
verify the block from. The design and its derivations are in the Prairie-SNAP
specification.

2 Conventions
=============

A signal is sampled on the rising edge of the clock named for its port. A
transfer on a valid/ready interface takes place on every edge of that clock
at which both valid and ready are high. Once valid is high, it stays high with
a stable payload until the transfer, except where this document states
otherwise. Every output of both levels is driven from a register, and every
ready of the block is a register output.

Buses are numbered from bit 0, the least significant. A byte k of a segment
is byte k of its 64 bytes in the cluster's state space, segment s covering
bytes 64s to 64s + 63. The phrase "in reset" means that the synchronized
reset of the port's domain is active in the level that drives the port.

The interface parameters are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Parameter
     - Value
     - Meaning
   * - STALL_REPORT_LIMIT
     - 2
     - ``clk_qtr`` edges after the rise of ``wd_stall`` on which a cluster may
       still present a report
   * - SR_MAX_LATENCY
     - 16
     - ``clk_half`` cycles from the edge that accepts a state-read request to
       the edge that delivers its last response beat, at most
   * - READ_BUFFER_DEPTH
     - 2 (1 to 4)
     - State-read requests that one lane can have outstanding
   * - FLOP_BASE_SEGMENT
     - 16256
     - Segment of flop group 0
   * - ROUND_BITS
     - 12
     - Width of the round number

3 Ports of snap_top
===================

3.1 Clocks, resets and test
---------------------------

The clock, reset and test ports of ``snap_top`` are on the west edge and are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - 1.2 GHz master clock, period 833.3 ps
   * - clk_test
     - in
     - 1
     -
     - 100 MHz scan clock, shift mode only
   * - div_sync
     - in
     - 1
     - clk_core
     - Divider synchronization pulse, one core cycle (section 10)
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - Reset of the ``clk_core`` domain, active low
   * - rst_half_n
     - in
     - 1
     - asynchronous
     - Reset of the ``clk_half`` domain, active low
   * - rst_qtr_n
     - in
     - 1
     - asynchronous
     - Reset of the ``clk_qtr`` domain, active low
   * - test_mode
     - in
     - 1
     - static
     - 0 in func mode, 1 in shift mode
   * - scan_en
     - in
     - 1
     - static
     - 0 in func mode, 1 in shift mode
   * - scan_in
     - in
     - 8
     - clk_test
     - Scan chain inputs, chain k on bit k
   * - scan_out
     - out
     - 8
     - clk_test
     - Scan chain outputs, chain k on bit k

3.2 Write-detect ports
----------------------

Each lane L, 0 to 7, has the write-detect ports of the following table, on
the south edge and on ``clk_qtr``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - wdL_valid
     - in
     - 2
     - Bit i high when ``wdL_addr<i>`` carries a memory write of this step
   * - wdL_addr0
     - in
     - 17
     - Word address (8-byte words) of the first memory write
   * - wdL_addr1
     - in
     - 17
     - Word address of the second memory write
   * - wdL_flop_dirty
     - in
     - 128
     - Bit g high when flop group g changed in this step
   * - wdL_stall
     - out
     - 1
     - Stall request to the cluster (section 5.3)

3.3 State-read ports
--------------------

Each lane L has the state-read ports of the following table, on the south
edge and on ``clk_half``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - srL_req_valid
     - out
     - 1
     - A request is offered
   * - srL_req_segment
     - out
     - 14
     - Segment index to read
   * - srL_req_ready
     - in
     - 1
     - The cluster accepts the request
   * - srL_rsp_valid
     - in
     - 1
     - A response beat is delivered, no ready
   * - srL_rsp_data
     - in
     - 256
     - Response beat data

3.4 Journal port
----------------

The journal port is on the south edge east of lane 7, on ``clk_core``, and is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - jn_valid
     - out
     - 1
     - A journal beat is offered
   * - jn_last
     - out
     - 1
     - The beat is the last of its record
   * - jn_data
     - out
     - 256
     - Header or segment beat (section 7)
   * - jn_ready
     - in
     - 1
     - The receiver accepts the beat

3.5 Register port
-----------------

The AXI4-Lite register port is on the west edge, on ``clk_half``, and is given
in the following table. It has no protection signals.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - axi_awvalid
     - in
     - 1
     - Write address valid
   * - axi_awready
     - out
     - 1
     - Write address ready
   * - axi_awaddr
     - in
     - 12
     - Write byte address
   * - axi_wvalid
     - in
     - 1
     - Write data valid
   * - axi_wready
     - out
     - 1
     - Write data ready
   * - axi_wdata
     - in
     - 32
     - Write data
   * - axi_wstrb
     - in
     - 4
     - Write byte strobes
   * - axi_bvalid
     - out
     - 1
     - Write response valid
   * - axi_bready
     - in
     - 1
     - Write response ready
   * - axi_bresp
     - out
     - 2
     - Write response, OKAY (00) or SLVERR (10)
   * - axi_arvalid
     - in
     - 1
     - Read address valid
   * - axi_arready
     - out
     - 1
     - Read address ready
   * - axi_araddr
     - in
     - 12
     - Read byte address
   * - axi_rvalid
     - out
     - 1
     - Read data valid
   * - axi_rready
     - in
     - 1
     - Read data ready
   * - axi_rdata
     - out
     - 32
     - Read data
   * - axi_rresp
     - out
     - 2
     - Read response, OKAY (00) or SLVERR (10)

4 Ports of snap_lane
====================

4.1 South, clock and test ports
-------------------------------

``snap_lane`` has the write-detect and state-read ports of section 3 without
the lane number (``wd_valid``, ``wd_addr0``, ``wd_addr1``,
``wd_flop_dirty``, ``wd_stall``, ``sr_req_valid``, ``sr_req_segment``,
``sr_req_ready``, ``sr_rsp_valid``, ``sr_rsp_data``), with the same
directions, widths, clocks and rules. Its clock, reset and test ports have
the names, widths and meaning of section 3.1. Its ``div_sync`` port is
driven by the top's ``div_sync`` register, not by the pin. Its
``scan_in[k]`` and ``scan_out[k]`` are the lane's part of top chain k.

4.2 North ports
---------------

The north ports face the top and are given in the following table. All are
on ``clk_core`` and every output is a register inside the lane.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - bm_set_valid
     - out
     - 1
     - A set mask is offered
   * - bm_set_ready
     - in
     - 1
     - The top accepts the set mask
   * - bm_set_index
     - out
     - 8
     - Bitmap word index
   * - bm_set_mask
     - out
     - 64
     - Bits to set in the word, never zero
   * - bm_scan_valid
     - in
     - 1
     - A scanned word is offered
   * - bm_scan_ready
     - out
     - 1
     - The lane accepts the scanned word
   * - bm_scan_index
     - in
     - 8
     - Word index of the scanned word
   * - bm_scan_word
     - in
     - 64
     - Dirty bits of the word, never zero
   * - sg_valid
     - out
     - 1
     - A segment beat is offered
   * - sg_ready
     - in
     - 1
     - The top accepts the beat
   * - sg_last
     - out
     - 1
     - 0 on beat 0, 1 on beat 1 of the segment
   * - sg_data
     - out
     - 256
     - Segment bytes 0 to 31 on beat 0, 32 to 63 on beat 1
   * - sg_segment
     - out
     - 14
     - Segment index, valid on both beats
   * - sg_crc
     - out
     - 32
     - CRC-32C of the whole segment, valid on both beats
   * - ctl_round_active
     - in
     - 1
     - Level, high while a round is in progress
   * - ctl_stall_request
     - in
     - 1
     - Level, high from the start of a closing round until it ends or is
       aborted
   * - ctl_abort
     - in
     - 1
     - Pulse of one cycle, abort the round
   * - st_drained
     - out
     - 1
     - The stall is in effect and no set mask is pending
   * - st_idle
     - out
     - 1
     - The lane owns no segment
   * - st_owned_count
     - out
     - 7
     - Segments owned by the lane, 0 to 65 + READ_BUFFER_DEPTH

5 Write-detect port
===================

5.1 Reports
-----------

The capture register of lane L takes ``wdL_valid``, ``wdL_addr0``,
``wdL_addr1`` and ``wdL_flop_dirty`` on every rising edge of ``clk_qtr``,
including edges in any reset. Each edge is one step report. A report with
``wdL_valid`` = 0 and ``wdL_flop_dirty`` = 0 reports nothing. The two
addresses are independent, and they may be equal.

A memory write at word address A dirties segment A[16:3], bit A[8:3] of
bitmap word A[16:9]. A set bit g of ``wdL_flop_dirty`` dirties segment
16256 + g, bit g of word 254 for g below 64 and bit g - 64 of word 255
otherwise. A memory write into the last 8 KB of the state space and a flop
group in the same segment dirty the same bit.

5.2 Write latency
-----------------

A memory write captured on ``clk_qtr`` edge Q is in the bitmap from core edge
Q + 9 on, without contention. A scan read of its word clocked on core edge
Q + 10 or later sees it. The bound holds for both memory writes of a step. At
the ports it decides only in which round the segment is journaled (section
12).

5.3 Stall
---------

``wdL_stall`` is a ``clk_qtr`` register. Let it rise on edge E. The cluster
may present reports on edges E + 1 and E + 2, up to STALL_REPORT_LIMIT edges
after E. On every later edge E + k, with k of 3 or more, at which
``wdL_stall`` has stayed high since E, the cluster must present
``wdL_valid`` = 0 and ``wdL_flop_dirty`` = 0. Once ``wdL_stall`` has fallen,
the next edge takes a report again. A report presented on any edge is never
lost.

``wdL_stall`` is high in the following cases.

* A closing round is in its drain or scan, from the edge after
  ``ctl_stall_request`` reaches the lane, at the latest from the second
  ``clk_qtr`` edge after the B transfer of the start, until the round ends or
  is aborted.
* The lane's pending buffer is too full to take every report that may still
  arrive. This happens only under sustained writes to new words of one bank.
* The lane's ``clk_qtr`` reset is active.
* The lane's ``clk_core`` side is in reset.

6 State-read port
=================

6.1 Requests
------------

A request transfers on a ``clk_half`` edge with ``srL_req_valid`` and
``srL_req_ready`` high. ``srL_req_valid`` stays high with a stable
``srL_req_segment`` until the transfer. The segment index is the bitmap word
index in bits 13:6 and the bit in bits 5:0. The lane offers a new request at
most every second ``clk_half`` edge, and ``srL_req_valid`` is low on the edge
after each transfer. The lane has at most READ_BUFFER_DEPTH requests
outstanding. A request is outstanding from the edge that accepts it through
the edge that delivers its last beat. ``srL_req_ready`` may be low for any
time.

6.2 Responses
-------------

Each request gets exactly two response beats, each on an edge with
``srL_rsp_valid`` high. Beat 0 carries bytes 0 to 31 of the segment and beat
1 bytes 32 to 63. Byte k of a beat is ``srL_rsp_data[8k+7:8k]``. Responses
come in request order. The two beats of a request need not be consecutive,
and beats of successive requests may follow each other on consecutive edges.
The last beat of a request arrives no later than SR_MAX_LATENCY ``clk_half``
cycles after the edge that accepted the request. The lane always has room for
the beats of every accepted request, so the port needs no ready.

6.3 After a reset
-----------------

While the lane's gather is in reset, by ``rst_half_n`` or by ``rst_core_n``,
``srL_req_valid`` is low and response beats are dropped. After the release
the lane issues no request for SR_MAX_LATENCY + 2 = 18 ``clk_half`` cycles.
A response beat that arrives with no request outstanding is dropped. The
cluster therefore may keep answering requests that it accepted before the
reset, and those answers never reach the journal.

7 Journal port
==============

7.1 Transfers
-------------

A beat transfers on a ``clk_core`` edge with ``jn_valid`` and ``jn_ready``
high. ``jn_valid``, ``jn_last`` and ``jn_data`` stay stable until the
transfer. ``jn_ready`` may be low for any time, and no data is lost.
``jn_valid`` can be low between records and between beats of one record, so
the receiver frames records by the record-start flag and ``jn_last``. A record
already started always finishes when ``jn_ready`` allows.

With ``jn_ready`` high and enough dirty segments, the port sends 8 segments
in 18 core cycles, two full records of nine beats.

7.2 Record format
-----------------

A record is one header beat followed by n segments, n from 1 to 4, two beats
per segment. ``jn_last`` is 1 on the record's last beat and 0 on every other.
A record has four segments unless it is the last of a round, which may be
short.

The header beat carries four 64-bit entries, ``jn_data = {entry3, entry2,
entry1, entry0}`` with entry i in bits 64i + 63 to 64i. Entry i describes the
i-th segment of the record. The fields of an entry are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - Field
     - Value
   * - 31:0
     - CRC
     - CRC-32C of the segment's 64 bytes
   * - 45:32
     - Segment
     - Segment index
   * - 48:46
     - Lane
     - Lane L whose state-read port read the segment
   * - 49
     - Valid
     - 1 for entries 0 to n - 1
   * - 61:50
     - Round
     - Number of the round that scanned the segment
   * - 62
     - Reserved
     - 0
   * - 63
     - Start
     - 1 in entry 0, 0 in every other entry

Unused entries, n to 3, are all zeros. The segment beats follow in entry
order, entry 0 beat 0, entry 0 beat 1, entry 1 beat 0 and so on. Beat 0 of a
segment is the 256 bits of its state-read response beat 0, and beat 1 those of
response beat 1, so byte k of a segment beat is ``jn_data[8k+7:8k]``.

7.3 CRC-32C
-----------

The CRC is the standard CRC-32C over the 64 bytes of the segment, byte 0
first and each byte least significant bit first. It uses the reflected
Castagnoli polynomial 0x82F63B78, initial value 0xFFFFFFFF and final XOR
0xFFFFFFFF. The check value of the ASCII string "123456789" is 0xE3069283.
This is the digest of Internet Small Computer Systems Interface (iSCSI),
whose appendix B.4 (CRC Examples) gives further test values.

7.4 Order
---------

The order of the journal is given by the following rules.

* Every record of a round is sent before any record of the next round.
* The segments of one lane appear in the order of that lane's state-read
  requests, which within a round is increasing segment index.
* The order between lanes is free. The arbiter grants the lanes round robin,
  and one record can hold segments of several lanes.
* A segment appears at most once per round.

8 Lane handshakes
=================

8.1 Common rules
----------------

The north ports of the lane carry three valid/ready interfaces on
``clk_core``, with the rules of section 2. Each ready is a register output of
the receiving side, and the sender may use ready only to load its own output
register. A side in reset holds its valid and its ready low. The two levels
may leave reset one or two cycles apart.

8.2 Set masks
-------------

One set mask transfers on ``bm_set`` per transfer, a word index and a
non-zero 64-bit mask that the top ORs into the word. The top raises
``bm_set_ready`` only when it can take a mask for either bank, and holds it
low during its core reset and its initialization walk. The lane sends the
memory-write masks and returned masks of a step before its flop-word masks.

8.3 Scanned words
-----------------

One non-zero scanned word transfers on ``bm_scan`` per transfer. The lane
raises ``bm_scan_ready`` when its current word has been fully issued, and
holds it low while its gather is in reset or in the quiet time of section
6.3. The lane owns the word's set bits from the transfer. The top holds up to
three scanned words ahead of the lane. After an abort it may withdraw an
offered word without a transfer, and it writes every word that it holds back
to the bitmap. This is the one case in which a valid falls without a
transfer.

8.4 Segments
------------

A segment transfers as two beats on ``sg``, beat 0 with ``sg_last`` = 0 and
beat 1 with ``sg_last`` = 1, with ``sg_segment`` and ``sg_crc`` valid on both.
The lane raises ``sg_valid`` only with beat 0, when the whole segment and its
CRC are in its read buffer. After beat 0 transfers, it presents beat 1 in the
next cycle with ``sg_valid`` still high.

The top grants a lane by holding ``sg_ready`` high for exactly two
consecutive cycles. It grants only a lane whose ``sg_valid`` it has sampled
high on an edge at which that lane's ``sg_ready`` was low, so a valid that a
grant has already met is never granted twice. Both beats therefore transfer
on consecutive edges. The top makes no grant in the cycle after another, so
it takes at most one segment every two core cycles over all lanes.

The lane's ownership of a segment ends when the top accepts beat 1. If beat 1
does not transfer on the edge after beat 0, because the lane's gather was
reset in between, the top drops beat 0 and the lane returns the segment to
the bitmap.

8.5 Round control and status
----------------------------

The round control inputs and status outputs behave as follows.

* ``ctl_round_active`` is high from a round start until the round completes,
  and falls at once on an abort.
* ``ctl_stall_request`` is high from the start of a closing round until it
  completes or is aborted. The lane holds ``wd_stall`` high while it is high.
* ``ctl_abort`` is a pulse of one cycle. The lane stops issuing requests and
  returns every owned segment to the bitmap as set masks on ``bm_set``: the
  unsent bits of its current word and every slot whose segment the top has
  not accepted. Response beats of requests issued before the abort are taken
  and discarded. A request first offered up to 4 core cycles after the edge
  that samples ``ctl_abort`` can still transfer. Its beats are discarded and
  its segment is returned.
* ``st_drained`` is high when ``wd_stall`` has been high at the cluster for at
  least STALL_REPORT_LIMIT + 1 ``clk_qtr`` edges, the coalescer holds no
  pending mask and ``bm_set_valid`` is low. It can stay high up to 6 core
  cycles after ``wd_stall`` falls.
* ``st_idle`` is high when the lane owns no segment: no unsent bit, no
  occupied slot, no segment in the sender and no request outstanding.
* ``st_owned_count`` counts the unsent bits of the current word, the
  occupied slots and the segment in the sender, 0 to 65 + READ_BUFFER_DEPTH.

Both ``st_idle`` and ``st_owned_count`` follow the owned set within 8 core
cycles, or 10 at a READ_BUFFER_DEPTH of 4, and ``st_owned_count`` can read one above it while a request is
offered.

9 Register port
===============

9.1 Transfers
-------------

The port follows the AMBA AXI and ACE Protocol Specification, chapter B1
(AMBA AXI4-Lite). A write needs one transfer on the AW channel and one on the
W channel, which may come in either order or together. The port then answers
on B. It holds ``axi_awready`` and ``axi_wready`` low from the transfer of
each channel until the B transfer, so one write is outstanding at a time. A
read needs one transfer on AR, and the port answers on R, holding
``axi_arready`` low until the R transfer. A read and a write may be in
progress together. The response latencies are not fixed, and a master must
accept any latency.

The register is selected by address bits 11:2. Address bits 1:0 are ignored.
``axi_wstrb`` matters only for CONTROL, where bit 0 must be 1 for the write
to act.

9.2 Register map
----------------

The registers are given in the following table. All are 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 14 42

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x000
     - CONTROL
     - write, reads 0
     - 0
     - Round commands
   * - 0x004
     - STATUS
     - read
     - see 9.3
     - Round and reset state
   * - 0x008
     - ROUND
     - read
     - 0
     - Bits 11:0, number of the current or last round, others 0
   * - 0x00C
     - SEGMENTS
     - read
     - 0
     - Segments whose last beat was accepted on the journal port since
       ``rst_core_n``, wrapping at 2^32
   * - 0x010
     - RECORDS
     - read
     - 0
     - Records whose last beat was accepted on the journal port since
       ``rst_core_n``, wrapping
   * - 0x014
     - STALL_CYCLES
     - read
     - 0
     - Core cycles with the closing-round stall request active since
       ``rst_core_n``, wrapping
   * - 0x018
     - ROUNDS_DONE
     - read
     - 0
     - Rounds completed and not aborted since ``rst_core_n``, wrapping

Addresses 0x01C to 0xFFC are unmapped.

9.3 CONTROL and STATUS bits
---------------------------

The CONTROL bits are given in the following table. Bits 31:3 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Name
     - Effect of writing 1
   * - 0
     - start_precopy
     - Start a pre-copy round
   * - 1
     - start_closing
     - Start a closing round
   * - 2
     - abort
     - Abort the round in progress

The STATUS bits are given in the following table. Bits 7 and 31:16 read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 24 12 54

   * - Bit
     - Name
     - Reset value
     - Meaning
   * - 0
     - round_active
     - 0
     - A round is in progress
   * - 1
     - closing
     - 0
     - The round in progress is a closing round
   * - 2
     - init_busy
     - 0
     - The core side has left reset and the initialization walk has not
       ended. Reads 0 while core_in_reset is 1.
   * - 3
     - core_in_reset
     - 1 during the reset
     - The core side of the top is in reset
   * - 4
     - last_round_aborted
     - 0
     - Set when an abort takes effect or ``rst_half_n`` ends a closing round
       (section 11.2), cleared when the next round starts
   * - 5
     - stall_active
     - 0
     - The closing-round stall request is active
   * - 6
     - last_control_rejected
     - 0
     - The most recent CONTROL write was answered SLVERR. Reset by
       ``rst_half_n`` only.
   * - 15:8
     - lane_idle
     - 0xFF
     - Bit 8 + L is ``st_idle`` of lane L

A round can be started when core_in_reset, init_busy and round_active all
read 0.

9.4 Responses
-------------

A write to CONTROL is answered and acts as the following table gives. The
first row that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Case
     - Response
     - Effect
   * - The core side is in reset or the initialization walk has not ended
     - SLVERR
     - none
   * - ``axi_wstrb[0]`` = 0, or bits 2:0 all 0
     - OKAY
     - none
   * - More than one of bits 2:0 set
     - SLVERR
     - none
   * - A start bit while a round is in progress
     - SLVERR
     - none, the round goes on
   * - A start bit with no round in progress
     - OKAY
     - the round starts and the round number increments
   * - Abort while a round is in its drain or scan pass
     - OKAY
     - the round is aborted
   * - Abort while a round is already aborting or flushing its last records,
       or with no round in progress
     - OKAY
     - none

Every CONTROL write updates last_control_rejected. A write to any other
address, mapped or not, is answered SLVERR and has no effect. A read of a
mapped address returns its value with OKAY, and CONTROL reads 0. A read of an
unmapped address returns 0 with SLVERR.

A read of STATUS or ROUND whose AR transfers on or after the edge of the B
transfer of an accepted start shows that start. Counter values are sampled
from ``clk_core`` registers by a timed transfer, so all bits of one read
come from one core cycle, at most 4 core cycles older than the AR transfer.
Separate registers are not read atomically.

9.5 Register port and resets
----------------------------

While ``rst_half_n`` holds the register port in reset, every ready and valid
output of the port is low. A transaction in progress when the reset takes
effect gets no response, so the AXI4-Lite master must be reset with
``rst_half_n``. While only ``rst_core_n`` is active, the port answers
normally. STATUS then reads core_in_reset = 1 with the other core-side bits
at their reset values, the counters and ROUND read 0, and CONTROL writes are
answered SLVERR.

10 Clocks, div_sync and modes
=============================

``clk_half`` and ``clk_qtr`` are made inside the block from ``clk_core`` and
are not outputs. The write-detect ports are sampled on the rising edges of
``clk_qtr`` and the state-read and register ports on those of ``clk_half``.

``div_sync`` is sampled on ``clk_core``. When it is sampled high on edge S,
every divider of the block loads on edge S + 2, and ``clk_half`` and
``clk_qtr`` both rise on S + 2. ``clk_half`` then rises on edges S + 2 + 2k
and ``clk_qtr`` on edges S + 2 + 4k. The clusters must divide ``clk_core``
with the same phase modulo four. The outcome of a pulse is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Pulse
     - Outcome
   * - In phase, at any time
     - No change
   * - Out of phase, while all three resets are asserted
     - The divided clocks take phase 0 on S + 2 after one short or long
       cycle. Each reset must then last its minimum length after S + 2.
   * - Out of phase, while any reset is released
     - Not allowed. The state of the divided domains is undefined until a
       full reset sequence.
   * - Longer than one core cycle
     - Not allowed

A pulse is required while all three resets are asserted, at power-up and
after every return from shift mode.

The modes are func, with ``test_mode`` = 0 and ``scan_en`` = 0, and shift,
with both at 1. Other combinations are not used. In shift mode every scanned
register of both levels shifts on ``clk_test``, the synchronized resets are
held inactive and the functional ports have no meaning. ``scan_out`` has no
meaning in func mode.

11 Resets
=========

11.1 Minimum lengths
--------------------

Each reset pin is asynchronous and active low. The minimum time that a pin
must be held low is given in the following table. The dividers must run in
phase during the whole length.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Pin
     - Minimum
     - In core cycles
     - Time
   * - rst_core_n
     - 16 ``clk_core`` cycles
     - 16
     - 13.3 ns
   * - rst_half_n
     - 8 ``clk_half`` cycles
     - 16
     - 13.3 ns
   * - rst_qtr_n
     - 4 ``clk_qtr`` cycles
     - 16
     - 13.3 ns

11.2 Each reset alone
---------------------

The effect of each reset alone at the ports is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After the release
   * - rst_core_n
     - ``jn_valid`` low, a started record is cut. Every ``wdL_stall`` high.
       Every ``srL_req_valid`` low and response beats dropped. The register
       port answers, with core_in_reset = 1 and CONTROL writes SLVERR.
     - The initialization walk runs with init_busy = 1 and every
       ``wdL_stall`` follows the pending buffers. When it ends, a round can
       start. Every segment is dirty, so the first round copies all 16,384
       segments of every lane. The counters and ROUND restart at 0.
   * - rst_half_n
     - Every ``srL_req_valid`` low and response beats dropped. The register
       port's outputs low. Segments owned by the lanes return to the bitmap.
       A closing round ends aborted and its stall is released. A pre-copy
       round goes on. The journal port goes on sending.
     - The state-read quiet time of section 6.3. A pre-copy round completes,
       and returned segments whose words were already scanned are journaled
       by the next round. An aborted closing round must be started again.
   * - rst_qtr_n
     - Every ``wdL_stall`` high. Reports are still captured and kept.
     - ``wdL_stall`` follows its other causes again.

The round controller takes ``rst_half_n`` from the top's synchronizer. Let H
be the first ``clk_half`` edge at which the top samples the pin low, one or
two ``clk_half`` edges after the fall. On core edge H + 4 a closing round in
progress is aborted. In its drain or scan pass the round runs the sequence of
a written abort, and in its flush it is only marked aborted, because nothing
is left to stop or return. On that edge last_round_aborted is set,
stall_active clears and ``ctl_stall_request`` falls, so every ``wdL_stall``
that has no other cause falls on a following ``clk_qtr`` edge. The round ends,
and round_active falls, once every lane is idle and the journal has sent every
segment it holds, which can be before or after the release of the reset.
ROUNDS_DONE does not count the round. The register port is in reset from H + 4
until after the release, so every STATUS read after the reset shows
last_round_aborted = 1 until the next round starts.

The journal receiver must be reset with ``rst_core_n``, because a record in
progress is cut. The AXI4-Lite master must be reset with ``rst_half_n``.

11.3 The first cycles after a reset
-----------------------------------

No port accepts a transfer while the logic behind it is in reset. Each level
releases its synchronized reset 2 to 3 cycles of the domain's clock after the
pin rises, and the two levels may release one or two cycles apart. The
register port raises its readies one ``clk_half`` cycle after its release. A
transfer offered in the first cycle after the pin rises is therefore accepted
only after the release, and a master must hold it until then. A report on the
write-detect port is captured on every edge, before, during and after any
reset.

11.4 Power-up and shift mode
----------------------------

After power-up and after shift mode, all three resets are asserted with
``clk_core`` running, a ``div_sync`` pulse is given, and each reset is held
for at least its minimum length after the load edge S + 2. The resets may then
be released in any order.

12 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
in the following table, or the table states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two writes of one step to one segment, or to two segments of one word
     - One mask with both bits. The segment is copied once per round.
   * - Writes of several steps to one word before it is merged
     - The masks merge in the pending buffer or by set-merge forwarding in
       the bank. The result is the OR of all of them.
   * - A flop group and a memory write into the last 8 KB on one segment
     - Both set the same bit. The segment is copied once.
   * - A write and the scan read-and-clear of its word
     - A mask merged before the scan read is delivered by that scan and
       journaled in this round. A mask that arrives between the read and the
       clear is written in place of the zero, and a later mask ORs into the
       cleared word. Both are journaled by the next round. Which case occurs
       is free within the bound of section 5.2. The bit is never lost and is
       delivered once per scan.
   * - A write to a segment after its state read
     - The bit is set again and the segment is journaled again by a later
       round, with the new contents.
   * - Set masks during the initialization walk
     - They wait, ``bm_set_ready`` is low. The walk sets every bit.
   * - Start during the core reset or the walk
     - SLVERR, no effect.
   * - Start while a round is in progress
     - SLVERR, the round goes on.
   * - Abort while a round is in progress
     - The stall is released at once. Each lane returns its owned segments.
       Segments already accepted by the top are sent, the last record of the
       round can be short, and the round ends after it. last_round_aborted
       reads 1.
   * - Abort with a part-sent record and ``jn_ready`` low
     - The record finishes when ``jn_ready`` allows, and the remaining
       segments follow in records of four and a final short record.
   * - Abort and the completion of a round in the same period
     - If the round has finished its scan pass, the abort has no effect and
       the round completes normally. Otherwise it is aborted. The response
       is OKAY in both cases, and last_round_aborted tells which.
   * - ``rst_half_n`` during a closing round
     - The round ends aborted as section 11.2 gives, in its drain, scan pass
       or flush. Segments already accepted by the top are sent, and
       ROUNDS_DONE does not count the round. Software starts a closing round
       again, which copies the returned segments.
   * - ``rst_half_n`` during a pre-copy round
     - The round goes on and completes. Returned segments whose words were
       already scanned are journaled by the next round.
   * - ``rst_half_n`` and the completion of a closing round
     - A round that completes on core edge H + 3 or earlier (section 11.2)
       is not affected, and no segment of it is returned. A round that has
       not completed by then ends aborted. A reset whose pin falls while any
       lane has a state-read request outstanding always aborts the round.
       last_round_aborted tells which.
   * - Abort and a scanned word offered to a lane
     - The lane either takes the word and returns its segments, or the top
       withdraws it and writes it back. The order is free, and nothing is
       lost.
   * - Abort and a segment between its two ``sg`` beats
     - Cannot occur, both beats transfer on consecutive edges.
   * - ``rst_half_n`` and a segment between its two ``sg`` beats
     - The top drops beat 0 and the lane returns the segment.
   * - ``rst_half_n`` and requests outstanding on a state-read port
     - Their beats are dropped. The segments return to the bitmap.
   * - ``rst_half_n`` and an AXI4-Lite transaction
     - The transaction gets no response. The master is reset with it.
   * - ``rst_core_n`` and a record on the journal port
     - The record is cut. The receiver is reset with it.
   * - ``rst_qtr_n`` and a report on the edge where it takes effect
     - The report is captured and reaches the bitmap.
   * - ``wd_stall`` for several causes at once
     - The causes are ORed. ``wd_stall`` falls when none remains.
   * - Segments of several lanes for the journal
     - Granted round robin. The order between lanes is free, the order
       within a lane is kept.
   * - A read of a register while it changes
     - The value before or after the change. The order is free.
   * - An AXI4-Lite read and write together
     - Both are served. A read of STATUS concurrent with a CONTROL write may
       show the state before or after it.
   * - ``div_sync`` in and out of phase
     - Section 10.

13 Properties for a testbench
=============================

A testbench that drives the clusters, the journal receiver and the register
master can check the following properties at the ports.

1. Every record has the format of section 7.2, with a start flag in entry 0,
   valid bits for the first n entries and ``jn_last`` only on the last beat.
2. Every segment beat equals the state-read response beat that the lane
   received for that segment's request, and every CRC matches the segment.
3. The lane field names the port that read the segment, and the round field
   is the value of ROUND for the round in which it was read.
4. A segment is journaled in a round only if its bit was set when the scan
   read its word: by a write, a flop group, a returned segment or the
   initialization walk.
5. At the end of a closing round that is not aborted, the last journaled
   copy of every segment equals the cluster's contents, and the bitmap is
   clean.
6. The journal sends 8 segments in at most 18 core cycles in the sustained
   workload, with ``jn_ready`` high.
7. No report is lost, under any stall, abort or reset of one domain.
8. After the stall rises, the cluster model's reports follow section 5.3, and
   ``wdL_stall`` never stays high once every cause has ended.
9. No port transfers while the logic behind it is in reset.
