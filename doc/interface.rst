Interface
=========

The RSU sorts a segment of N 64-bit records between two regions of the cluster
scratchpad. A record holds its key in bits 31:0 and its row index in bits 63:32.
Software writes a descriptor through the register port, the unit reads the
segment through the read-request and record-stream ports and writes records
through the scatter port. The sorted segment ends in its source region, and the
destination region is used as scratch space.

Addresses on every port are 16-bit word addresses into the scratchpad, and one
word holds one record.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 0.943 ns. Every port except the register port is timed on it.
   * - ``clk_reg``
     - in
     - Register-port clock, 5.0 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. It is the cluster's core reset.
   * - ``rst_reg_n``
     - in
     - Register-port reset, active low, asynchronous at the pin.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - Scan chains. Chains 0 to 7 hold the top level's flops, chain 8 + 6k + j is
       chain j of slice k (k = 0 to 3, j = 0 to 5).

Each reset is synchronized in its own domain with two flops and then drives a
synchronous reset tree, so the port handshakes are low from the fourth edge of
its own clock after the pin falls, and the logic behind them is in reset from
the fifth. The clock must run while the reset is low. Each reset must be held
low for at least five edges of its own clock. A shorter pulse may be missed,
and a register write issued right after it may be carried out twice. A reset
of one domain alone clears only that domain.

From power-up, both resets must be asserted before either is released. Either
may then be released first.

Core reset (``rst_n``) alone:

* The descriptor queue, the running segment, the staging FIFO, the error and
  status registers, the descriptor staging registers and ``CONTROL`` are
  cleared. A sort in progress is abandoned, and its regions hold partial data.
* ``rd_valid``, ``rec_ready`` and ``sc_valid`` fall one edge before the logic
  behind them enters reset and rise no earlier than one edge after it leaves
  reset, so no transfer takes place on an edge where that logic is in reset.
* The load unit drops every read response that is outstanding when ``rst_n``
  is asserted (it shares the reset). No response to a read issued before the
  reset is delivered afterwards.
* A register request that needs core state is held without acknowledge until
  the core leaves reset, and is then carried out once. A request that the core
  had carried out before the reset is acknowledged and not repeated, and a
  read then returns the data from before the reset. Its effect is cleared by
  the reset like any earlier write, so a descriptor pushed just as ``rst_n``
  falls may be lost. ``RESET_STATUS`` answers at once.

Register reset (``rst_reg_n``) alone:

* ``reg_ack`` falls one edge before the register-side logic enters reset and
  stays low until one edge after it leaves reset. A request that is in progress
  is abandoned, and the master must wait for ``reg_ack`` low and start again.
  A write that had already reached the core may have taken effect.
* The core carries out no register access while it sees ``rst_reg_n`` low,
  from the fifth ``clk`` edge after the pin falls through the fourth after it
  rises.
* The core keeps running. Queued and running descriptors are not affected.

Read-request port
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rd_valid``
     - out
     - 1
     - A read of four consecutive words is requested.
   * - ``rd_ready``
     - in
     - 1
     - The load unit accepts the request.
   * - ``rd_addr``
     - out
     - 16
     - Word address of the first of the four words.

A request is transferred on an edge with ``rd_valid`` and ``rd_ready`` both
high. ``rd_valid`` and ``rd_addr`` come from flops. Once ``rd_valid`` is high
it stays high with ``rd_addr`` stable until the request is accepted, except
through ``rst_n``. Word addresses wrap at 65536.

Each pass reads its region in ascending order, one request per four records,
starting at the region's base. The last request of a pass covers the last
record and may cover up to three words beyond the segment.

The unit keeps at most 48 requests outstanding (accepted, with their beat not
yet accepted on the record stream).

Record stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rec_valid``
     - in
     - 1
     - A beat of four records is offered.
   * - ``rec_ready``
     - out
     - 1
     - The unit accepts the beat.
   * - ``rec_data``
     - in
     - 256
     - Word ``rd_addr + l`` of the request in bits 64l+63:64l.

Beats return in request order, one for each request. A beat is transferred on
an edge with ``rec_valid`` and ``rec_ready`` both high. The load unit keeps
``rec_valid`` high, with ``rec_data`` stable, until the beat is accepted.
``rec_ready`` comes from a flop and does not depend on ``rec_valid``.

The unit lowers ``rec_ready`` while a pass's offsets are not yet loaded, while
the histogram memories are being cleared at segment start, and while the
staging FIFO has no room. The lanes of a pass's last beat that lie beyond the
segment are ignored, whatever they hold.

The load latency assumed by the throughput budget is at most 40 cycles from
request acceptance to the beat being offered. Any latency is functionally
correct.

Scatter port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sc_valid``
     - out
     - 1
     - A beat of up to four record writes is offered.
   * - ``sc_ready``
     - in
     - 1
     - The crossbar's grant. The beat is accepted on an edge with both high.
   * - ``sc_addr``
     - out
     - 64
     - Word address of lane l in bits 16l+15:16l.
   * - ``sc_data``
     - out
     - 256
     - Record of lane l in bits 64l+63:64l.
   * - ``sc_strb``
     - out
     - 4
     - Lane write enables. Bit l set writes lane l.

All scatter outputs come from flops. In revision B, ``sc_valid`` leaves its
flop through the hole's gate, which two more flops drive. Once ``sc_valid`` is
high the beat stays unchanged until it is accepted, except through ``rst_n``.
Every beat has ``sc_strb`` = 1111 except the last beat of a pass when N is not
a multiple of four, which has the low N mod 4 bits set. A lane with its strobe
clear carries no defined address or data.

Records leave in the order they arrived within a pass, so records with equal
digits keep their order and the sort is stable. Within one beat the four
addresses are distinct. Within a pass every address of the destination region
is written exactly once.

A write accepted on the scatter port must be visible to reads of the load unit
issued 8 cycles later (the crossbar's write visibility delay, ``V`` = 8). The
unit therefore issues no read of a pass earlier than 8 cycles after the
acceptance of the previous pass's last scatter beat, and reports a segment
complete no earlier than 8 cycles after its last scatter beat.

The first offer of a record is at most 11 cycles after its acceptance on the
record stream (cycle 0) when every beat of a scatter pass accepted before it
on the record stream has been accepted on the scatter port by its cycle 9. The
unit offers every such record in cycle 10, or in cycle 11 where cycle 10 is a hole.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request, four-phase handshake on ``clk_reg``.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 6
     - Register address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read.

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` rises. It then lowers
``reg_req`` and waits for ``reg_ack`` to fall before the next request. All four
inputs are sampled on ``clk_reg``. ``reg_ack`` and ``reg_rdata`` come from
flops.

Addresses 0x00 and 0x01 are answered in the register domain, with
``reg_ack`` high on the first ``clk_reg`` edge after the edge that samples
``reg_req`` high. Every other address is carried out in the core domain
through two synchronizers each way, with ``reg_ack`` high from the fourth edge
after that edge on, and by the sixth. A new request is taken only after the
previous acknowledge has fallen on both sides, so register accesses are
carried out one at a time, in order. This relies on ``clk`` being at least 1.5
times as fast as ``clk_reg``, which holds with a ratio of 5.3.

Registers
---------

Reserved bits read 0 and ignore writes. Addresses not listed read 0 and
ignore writes, and are answered by the core.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5253_0100
     - Unit identifier and revision (bits 15:8 are the major revision).
   * - 0x01
     - ``RESET_STATUS``
     - RO
     - 0
     - Bit 0 ``CORE_IN_RESET``: ``rst_n`` is asserted, read through a
       synchronizer in the register domain.
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``BUSY``: a segment is running. Bits 6:4 ``QUEUED``: descriptors
       waiting (0 to 4), the running one not counted. Bits 15:8 ``LAST_TAG``:
       tag of the last completed segment. Bits 31:16 ``DONE_COUNT``: segments
       completed since reset, modulo 65536.
   * - 0x03
     - ``ERROR``
     - RW1C
     - 0
     - Sticky descriptor errors, each cleared by writing 1. Bit 0
       ``QUEUE_FULL``, bit 1 ``COUNT_RANGE``, bit 2 ``SRC_RANGE``, bit 3
       ``DST_RANGE``, bit 4 ``OVERLAP``, bit 5 ``FLAGS_RESERVED``.
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - Bit 1 ``HOLD``: no new segment is started while set. Bit 0 is reserved
       in revision A and is ``SIGNED`` in revision B (see Revision B).
   * - 0x08
     - ``DESC_SRC``
     - RW
     - 0
     - Bits 15:0: base of the source region.
   * - 0x09
     - ``DESC_DST``
     - RW
     - 0
     - Bits 15:0: base of the destination region.
   * - 0x0A
     - ``DESC_COUNT``
     - RW
     - 0
     - Bits 15:0: record count N.
   * - 0x0B
     - ``DESC_PUSH``
     - WO
     - \-
     - A write submits the descriptor made of ``DESC_SRC``, ``DESC_DST``,
       ``DESC_COUNT`` and the tag in bits 7:0 of the written data. Reads 0.

Descriptor checks
-----------------

A write to ``DESC_PUSH`` checks the descriptor before it enters the queue. A
descriptor that fails any check is dropped, and every failed check sets its
bit in ``ERROR``. A push enters the queue, or sets its ``ERROR`` bits, on the
fourth ``clk`` edge after the core carries it out. The staging registers keep
their values.

.. list-table::
   :header-rows: 1

   * - Bit
     - Check fails when
   * - ``QUEUE_FULL``
     - four descriptors are already waiting
   * - ``COUNT_RANGE``
     - N > 32768
   * - ``SRC_RANGE``
     - SRC + N > 65536
   * - ``DST_RANGE``
     - DST + N > 65536
   * - ``OVERLAP``
     - N > 0 and the regions [SRC, SRC + N) and [DST, DST + N) overlap
   * - ``FLAGS_RESERVED``
     - bits 31:8 of the written data are not all 0

The largest legal segment has N = 32768, for example SRC = 0x8000 and DST = 0.
A descriptor with N = 0 is legal. It reads and writes nothing, ``BUSY`` is
high for one cycle, and ``DONE_COUNT`` increments on the edge after the start.

Segments
--------

Descriptors run in the order they were pushed, one at a time. A descriptor
starts on the first ``clk`` edge at which the unit is idle, ``CONTROL.HOLD``
is clear and the descriptor is at the head of the queue. It then leaves the
queue (``QUEUED`` falls and ``BUSY`` rises on that edge).

A segment runs one histogram pass over the source region and four scatter
passes, by digit 0 (key bits 7:0) up to digit 3 (key bits 31:24). Pass 1
scatters from SRC to DST, pass 2 from DST to SRC, pass 3 from SRC to DST and
pass 4 from DST to SRC. Keys are compared as unsigned numbers, and records with
equal keys keep their input order.

On the ninth ``clk`` edge after the edge that accepts the last scatter beat of
pass 4, ``DONE_COUNT`` increments, ``LAST_TAG`` takes the segment's tag and
``BUSY`` falls unless another segment starts on the same edge.

Writes that meet
----------------

* A descriptor that is pushed while the queue has room is queued, whatever the
  state of the running segment. The staging registers can be rewritten while a
  segment runs.
* A push checked in the cycle in which a segment leaves a full queue is
  refused with ``QUEUE_FULL``, since the place that the start frees is not
  counted.
* ``ERROR`` bits set by a push and a clearing write are never on the same edge,
  because register accesses are carried out one at a time.
* A segment completion and a ``STATUS`` read on the same edge return the
  status from before the completion.
* ``CONTROL`` is read by the sequencer when it starts a segment. Setting
  ``HOLD`` does not stop a running segment.
* Revision B adds ``CONTROL.SIGNED``. A write to it applies to segments that
  start after the write, never to a running one.

Revision B
----------

Revision B adds two functions to revision A. Everything else on the ports and
in the registers stays as above.

Signed keys
~~~~~~~~~~~

``CONTROL`` bit 0 is ``SIGNED`` (RW, reset 0, cleared by ``rst_n``, kept
through ``rst_reg_n``). It reads back through the register port as written.
A segment copies ``SIGNED`` in the cycle in which it starts (``QUEUED`` falls
and ``BUSY`` rises). While the copy is 1, key bit 31 is inverted wherever a
digit is taken from a key, so digit 3 is taken from bits 31:24 with bit 31
inverted, in the histogram of pass 3's next digit and in pass 4. Keys then sort
as two's-complement numbers, with equal keys in input order. Records leave the
unit as they came, with their keys unchanged. A write to ``SIGNED`` while a
segment runs applies to the segments that start after the write.

Scatter hole
~~~~~~~~~~~~

After the 16th beat accepted on the scatter port since the last hole,
``sc_valid`` is low for the next cycle (the hole), whatever the unit holds to
offer. A beat that was offered is held and offered again, unchanged, in the
cycle after the hole. The count of accepted beats follows these rules:

* Only accepted beats count. A cycle with ``sc_valid`` low or ``sc_ready`` low
  neither counts nor clears the count, so the 16 beats need not be accepted on
  consecutive edges.
* A pass's last beat counts as one beat, partial or not. The count runs on
  across passes and segments.
* The hole is taken in the cycle after the 16th acceptance even when no beat
  is waiting, and the count restarts from zero after it.
* ``rst_n`` clears the count. ``rst_reg_n`` alone leaves it unchanged.

With ``sc_ready`` held high the port therefore carries at most 16 beats in 17
cycles. The hole is the crossbar's flow control, like a low ``sc_ready``, so
the throughput bound below and the bound on the first offer of a record
(section Scatter port) leave out hole cycles.

Throughput
----------

With no back-pressure and a load latency of at most 40 cycles, a segment of N
records takes at most 5N/4 + 500 cycles from the acceptance of its descriptor
into the queue to the acceptance of its last scatter beat.
