Turnstone RSU specification
===========================

The RSU is the vector radix-sort unit of one analytics cluster. It sorts a
segment of up to 32768 records of 64 bits by their 32-bit key, least
significant 8-bit digit first, at four records a cycle on a 1.06 GHz core clock
(0.943 ns) in ASAP7. There is one unit in each cluster and 16 on a chip. The
ports, registers and their behaviour are specified in the interface
description. This document is the plan: units, pipeline, memories, clocks,
partitions, floorplan and power, with the sizes and margins derived from the
requirements.

Operation
---------

A segment runs five passes over its records:

#. The histogram pass reads the source region and counts digit 0 of every key.
#. Scatter passes 1 to 4 each read the current region, write every record to
   its place in the other region by digit p - 1, and count digit p of every
   key for the next pass (pass 4 counts nothing).

Between passes, each slice runs an exclusive prefix scan over its 64 buckets,
``rsu_chain`` adds the four slice totals into slice base offsets, and every
bucket's offset is loaded with the destination base plus its prefix. A record's
destination is its bucket's offset plus its rank among the records of its
vector that share its digit and come in a lower lane. Every bucket's offset then
advances by the vector's count of its digit. Records are taken in input order,
lane 0 first, so the sort is stable.

Each pass reads N/4 beats. With no back-pressure a segment takes 5N/4 cycles
plus the hand-overs, which we budget as follows:

.. list-table::
   :header-rows: 1

   * - Hand-over
     - Cycles
   * - Histogram clear at segment start (overlaps the first reads)
     - 64 + 4
   * - Histogram pipeline drain, scan, chain and base load, per pass (4)
     - 6 + 64 + 2 + 6 = 78
   * - Last scatter beat to the segment's completion
     - 9
   * - Total
     - about 400 of the 500 allowed

The next pass's first beat reaches the unit before its offsets are loaded as
long as the load latency is under about 50 cycles, because its reads may be
issued 8 cycles after the previous pass's last scatter beat, about 20 cycles
after its last record arrived. We budget for a load latency of 40 cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``rsu_regport``
     - top
     - Register-port handshake on ``clk_reg``, the crossing into ``clk``, and
       the registers of the core domain.
   * - ``rsu_desc_queue``
     - top
     - Four-entry descriptor queue with the entry checks.
   * - ``rsu_sequencer``
     - top
     - Segment and pass control, completion status.
   * - ``rsu_reader``
     - top
     - Read requests, the record-stream input register and ``rec_ready``.
   * - ``rsu_digit``
     - top
     - Digit extraction, rank, and the broadcast register to the slices.
   * - ``rsu_chain``
     - top
     - Slice base offsets from the slice totals.
   * - ``rsu_stage_fifo``
     - top
     - Address merge, 64-entry staging FIFO in five SRAMs, prefetch buffer,
       output register and the scatter port.
   * - ``rsu_slice``
     - hardened, four copies
     - Buckets 64k to 64k + 63 of slice k.
   * - ``rsu_hist_lane``
     - slice, four copies
     - Histogram of one lane in one SRAM.
   * - ``rsu_scan``
     - slice
     - Exclusive prefix scan and clear of the histogram SRAMs.
   * - ``rsu_offset_table``
     - slice
     - 64 offsets of 16 bits in flops, four read ports.
   * - ``rsu_sram_64x64``
     - wrapper
     - ``fakeregfile_64x64``, 1R1W, 64 words of 64 bits.
   * - ``rsu_clock_gate``
     - wrapper
     - ICG cell with its test enable on ``scan_en``.
   * - ``rsu_sync``
     - wrapper
     - Two-flop synchronizer.

Record path
-----------

Cycle 0 is the cycle in which a beat is accepted (``rec_valid && rec_ready``).
Each row names the register or SRAM write that takes place at the end of that
cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Stage at the end of the cycle
   * - 0
     - ``rsu_reader``
     - input register
   * - 1
     - ``rsu_digit``, ``rsu_stage_fifo``
     - digit, rank and lane-valid register; record SRAM write
   * - 2
     - ``rsu_digit``
     - broadcast register
   * - 3
     - ``rsu_slice``
     - slice input register
   * - 4
     - ``rsu_offset_table``
     - offset read register and offset advance; histogram SRAM read
   * - 5
     - ``rsu_offset_table``
     - rank added, slice output register; histogram SRAM write
   * - 6
     - ``rsu_stage_fifo``
     - merge register
   * - 7
     - ``rsu_stage_fifo``
     - address SRAM write, entry valid
   * - 8
     - ``rsu_stage_fifo``
     - SRAM read sampled
   * - 9
     - ``rsu_stage_fifo``
     - output register
   * - 10
     - scatter port
     - first offer

Revision A offers a record in cycle 10. One stage may be added in revision A
(first offer in cycle 11) and none later, because revision B's scatter hole can
delay a beat that finds no entry ahead of it by one more cycle and the limit is
12. No SRAM word is read on the edge that writes it, except where a bypass
discards the read data.

Internal interfaces
-------------------

Lane l of a 4-lane bus is in bits w*l + w - 1 : w*l, where w is the width of one
lane. All signals are on ``clk``. A pulse lasts one cycle.

Reset tree
~~~~~~~~~~

``rst_n`` is synchronized by ``rsu_sync`` in ``rsu_top`` (``reset_sync``), then
delayed by three flops into ``reset_early``, ``reset_core`` and
``reset_late``, all active high. ``reset_core`` resets the logic of the top.
Each slice's ``rst_n`` comes from a flop of its own loaded from
``reset_sync``, and the slice registers it once more, so the slices are in
reset in exactly the cycles of ``reset_core``. The handshake
flops of the ports (``rd_valid``, ``rec_ready``, ``sc_valid``) are reset by
``reset_port = reset_early | reset_core | reset_late``, so they enter reset one
edge before the logic and leave it one edge after. The register domain does
the same with ``rst_reg_n`` for ``reg_ack``. Every clock gate of registers has
its enable forced on while its domain's ``reset_core`` is asserted. The SRAM
port gates follow the port enables alone, because an SRAM has no reset.

``rsu_slice``
~~~~~~~~~~~~~

Every input is driven by a top-level flop and every output comes from a slice
flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a top-level flop.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - Scan; six chains.
   * - ``slice_index``
     - in
     - 2
     - k, tied at the top. The slice owns digits with bits 7:6 equal to k.
   * - ``bc_scatter``
     - in
     - 4
     - Lane takes part in the offset read and advance (scatter passes).
   * - ``bc_hist``
     - in
     - 4
     - Lane takes part in the histogram.
   * - ``bc_digit``
     - in
     - 32
     - Current digit of each lane.
   * - ``bc_rank``
     - in
     - 8
     - Rank of each lane, 0 to 3.
   * - ``bc_next``
     - in
     - 32
     - Next digit of each lane.
   * - ``bc_half``
     - in
     - 1
     - Half of the histogram word being built (0: bits 31:0, 1: bits 63:32).
   * - ``ctl_clear``
     - in
     - 1
     - Pulse: write 0 to both halves of all 64 words of every lane SRAM.
   * - ``ctl_scan``
     - in
     - 1
     - Pulse: scan half ``ctl_half`` and clear it behind the scan.
   * - ``ctl_half``
     - in
     - 1
     - Half to scan, held stable during the scan.
   * - ``ctl_base_load``
     - in
     - 1
     - Pulse: add ``ctl_base`` to every offset.
   * - ``ctl_base``
     - in
     - 16
     - Base offset of this slice.
   * - ``addr_own``
     - out
     - 4
     - Lane's digit is owned here and the lane scatters.
   * - ``addr_data``
     - out
     - 64
     - Destination of each owned lane, 0 for the others.
   * - ``done``
     - out
     - 1
     - Pulse at the end of a clear or a scan.
   * - ``total``
     - out
     - 16
     - Sum of all counts of the half just scanned. It changes only on the
       edge that raises ``done`` at the end of a scan, and is 0 after a reset.

A broadcast vector takes the same cycles in every slice, so ``rsu_stage_fifo``
merges the four slices' outputs with an OR. The control inputs pass the slice
input register with the broadcast. The slice raises ``done`` 66 cycles after
``ctl_clear``, and 68 cycles after ``ctl_scan``, with the local exclusive
prefix of every bucket loaded into its offset. The sequencer sends
``ctl_scan`` in cycle 7 of the pass's last beat, after its last histogram
write. ``ctl_base_load`` must come at least one cycle after ``done`` and at
least one cycle before the first vector of the pass is on ``bc_``. The
sequencer allows acceptance in the cycle after it, so the first vector reaches
the slice input register 5 cycles after the base load.

A clear or a scan is sent only when the slice is idle, after the ``done`` of
the one before or after a reset. ``bc_scatter`` stays 0 from a reset or a
``ctl_clear`` until a later scan has raised ``done``, because the offsets hold
no defined value until then.

``rsu_hist_lane``
~~~~~~~~~~~~~~~~~

The read-modify-write of one count a cycle. The SRAM read address is taken
from the slice input register (cycle 3), the read is sampled at the end of
cycle 4, and the count plus 1 is written with the half's 32-bit mask at the end
of cycle 5. When the record in cycle 4 hits the bucket that is written at the
end of cycle 4, the SRAM read returns unknown data, and the written value is
forwarded instead (one-deep bypass). During a clear or a scan the lane's SRAM
ports belong to ``rsu_scan``.

``rsu_scan``
~~~~~~~~~~~~

For b = 0 to 63, reads word b of the four lane SRAMs, adds the four counts of
the scanned half, writes the running exclusive prefix into offset b, and writes
0 into the scanned half of word b one cycle after the read data returns. It
never writes a word on the edge that reads it. A clear writes 0 to all 64 words
with the full mask. Counts are 32 bits in the SRAM. Prefixes and the total are
16 bits, because N is at most 32768.

``rsu_offset_table``
~~~~~~~~~~~~~~~~~~~~

Each of the 64 buckets holds a 16-bit offset. In a cycle with a vector in the
slice input register, bucket b compares the four lanes' digits (bits 7:6 equal
to ``slice_index``, bits 5:0 equal to b, ``bc_scatter`` set), counts them (0 to
4) and adds the count through its 16-bit adder. ``ctl_base_load`` adds the
base through a second adder, which is smaller and faster than a shared adder
with an operand mux because a base load and a vector never meet. The scan
writes a bucket's prefix directly, and a clock gate for each bucket holds the
value in every other cycle. Each read port l selects the offset of lane l's digit (64 to 1,
before the advance) into the offset read register at the end of cycle 4, and
adds the rank into the slice output register at the end of cycle 5.

Top-level units
~~~~~~~~~~~~~~~

``rsu_reader`` issues the reads of a pass from ``pass_base`` for
``ceil(N/4)`` beats once ``read_go`` is high, keeps at most 48 outstanding, and
holds the input register. Its ``rec_ready`` is high only when the sequencer
allows acceptance for this pass, the staging FIFO grants room, and beats of the
pass remain to be taken. The input register carries ``beat_valid``,
``beat_data``, ``beat_lanes`` (lanes within the segment) and ``beat_last``.

``rsu_digit`` takes the input register's keys and the pass's digit select and
gives, one register later, each lane's current and next digit, rank and lane
valid, then the broadcast register (``bc_*``). In the histogram pass
``bc_scatter`` is 0 and ``bc_next`` is digit 0. In scatter pass p, ``bc_digit``
is digit p - 1 and ``bc_next`` is digit p. Each slice's copy marks a lane in
``bc_scatter`` only when the lane's current digit falls in the slice's buckets,
and in ``bc_hist`` only when its next digit does. The copy's digit, next digit
and rank of a lane load only when the slice owns them, and hold otherwise, so
three of every four copies stay still. A slice still compares bits 7:6 itself,
so it sees the same vectors as before for the lanes it owns. Revision B's
signed-key change acts here alone: it inverts key bit 31 where digit 3 is
extracted.

``rsu_chain`` registers the four slice totals and gives base k = destination
base + the sum of totals 0 to k - 1, with ``ctl_base_load`` two cycles after
the sequencer's request. Its registers are clocked only while the sequencer is
in its scan or base-load state, which opens before the slices report their
totals, so the sums are those of a free-running chain.

``rsu_stage_fifo`` allocates an entry at the end of cycle 1 for every
scattering beat and writes its four records into the lane SRAMs. The merged
addresses of the entry are written into the address SRAM at the end of cycle
7, in the same order, and the entry becomes valid. It grants the reader room
from a flop when at least 4 entries are free (``ROOM_FREE`` = 4), because at
most 3 beats can be allocated after the grant is decided (the grant flop,
``rec_ready`` and the input register). The FIFO therefore fills to its 64th
entry before ``rec_ready`` falls. An entry is freed when its SRAM read is
issued, so neither the free count nor the grant depends on ``sc_ready``. The
output register and a two-entry prefetch buffer sit behind the SRAMs. SRAM
reads are issued from registered state alone, ahead of need. The output
register loads from the prefetch buffer, or straight from the SRAM read data
when the prefetch buffer is empty, the source being chosen by registered
state. ``sc_ready`` drives only the output register's enable and
the prefetch buffer's read pointer and count. The strobes of a pass's one
partial beat are held in flops with its entry index, because the address word
has no spare bits.

``rsu_sequencer`` starts a segment from the queue head when idle and
``CONTROL.HOLD`` is clear, orders the clear, the passes, the scans and the base
loads, and counts accepted scatter beats to know when a pass is complete. It
allows the next pass's reads, and reports completion, 9 edges after the
previous pass's last scatter beat was accepted (one more than the crossbar's
visibility delay), and allows acceptance only once the new offsets are loaded.
The reads of scatter pass 1 follow the histogram pass's reads at once, because
the histogram pass writes nothing.

Memories
--------

All 21 memories are ``fakeregfile_64x64`` (8.36 x 28 um, pins on the left edge
on M4, separate read and write clocks, both on ``clk``), behind the wrapper
``rsu_sram_64x64``. Writes take a 64-bit bit mask. The read data appears
218 ps after the read clock edge (typical view, derated 10% at sign-off), so
figures that depend on it are estimates. Read-during-write to one address
returns unknown data in our model and is never relied on.

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Contents
   * - histogram
     - 16 (4 a slice)
     - word b: two 32-bit counts of bucket b, built and consumed in alternate
       passes
   * - record
     - 4
     - one lane of each staged beat
   * - address
     - 1
     - the four 16-bit destinations of each staged beat

Clocks, resets and scan
-----------------------

``clk`` has one tree in each level. Each SRAM port is clocked through a clock
gate of its own in ``rsu_sram_64x64``, enabled by the port's read or write
enable. The tree builder would clock such a gate with the registers and the SRAM
a gate delay later, so the gates are taken off the clock net before tree
building and each is joined after it to the tree level that brings its SRAM
pin nearest the mean register arrival. The five staging SRAMs stand together,
so their ten gates tend to join one net above the leaves, and their load slowed
every register below it: on the mended RTL's first layout a BUFx3 there came
0.1 ns late at SS and port skew failed at 99.7 ps. Where a join moves the mean
arrival of a net's other loads by 10 ps or more, the net's driver takes the
buffer size that brings it back nearest the arrival that the tree builder
balanced. On the 1.12 GHz grade's top one BUFx16f of the tree drove 25 leaf
buffers and the ten gates over 275 um of routed wire, 123 ps of slew at the
far leaves, and that branch came out of routing 30 to 60 ps after the rest of
the tree, with the staging FIFO's port registers 45.5 ps after their mean
(port skew failed, r28b). There, a net of the tree that drives only buffers
and clock gates, more than 16 of them (``RSU_CLOCK_SPLIT_LOADS``), gets a
second driver of the same master on the same input, before timing repair: its
loads are split at the median of the longer side of their spread, and the new
driver stands at the centre of the far half. Port skew was then 23.9 ps
(r29b). Revision A at 1.06 GHz has no such setting and no split net.
``clk_reg`` clocks only the register side of ``rsu_regport``.

A register request crosses into ``clk`` as a four-phase level handshake
through ``rsu_sync``, with the address, data and direction held in ``clk_reg``
flops until the acknowledge returns (a qualified crossing). The read data is
held in ``clk`` flops while the core's acknowledge is high and is captured on
the register side when the synchronized acknowledge rises. ``CORE_IN_RESET``
is ``rst_n`` synchronized into ``clk_reg``.

The core takes no request while it sees ``rst_reg_n`` low, through a
synchronizer in ``clk`` and two more stages. The register side's request level
and request registers are unknown until its reset takes hold, and that reset
clears the level while the pin is still low, so the core sees the pin rise
only after the cleared level has passed the request synchronizer.

Full scan. Chains never mix clocks and never end on a synchronizer's first
stage. Every chain is at most 500 flops. The slice has six chains on its own
ports, stitched by location after the first global placement, and the top
passes them to its own scan ports.

Partitions and floorplan
------------------------

The four slices are one hardened block placed 2 x 2 in the middle of the die,
the south row R0 and the north row MX, so every slice's pins face the
horizontal channel between the rows. Data flows west to east:

* West band: the ``rec_`` and ``rd_`` pins and the input register, with
  ``rsu_digit``, ``rsu_reader``, ``rsu_desc_queue`` and ``rsu_sequencer``.
  ``rsu_regport`` sits at its south end, over the ``reg_`` pins on the south
  edge.
* Channel between the slice rows, at most 12 um: the digit broadcast going
  east, the slices' addresses returning and ``rsu_chain``.
* North and south bands along the outer slice edges: lanes 0 and 1 of the
  record data along the north band, lanes 2 and 3 along the south band,
  because top-level wires cannot cross a slice (slices route to M6, and M7 is
  vertical).
* East band: the five staging SRAMs in a column, the prefetch buffer and the
  output register, with the ``sc_`` pins on the east edge.

The five staging SRAMs set the die's height. Stacked in the east column,
28 um each with 0.61 um between them, they fill a core 142.56 um high, more
than the slice rows need (two rows of 52.92 um, the 10.26 um channel and a
south band of 4.86 um). The rest of the height is a north band of 21.6 um.
The 1.6:1 outline then makes the die 231.55 x 144.72 um (33,510 um2). East of
the slices the band is the SRAM column, its keep-outs and 10 um for the output
register (24.4 um in all), and the west band takes the remaining 25.5 um.

So the top's rows are far from full. Outside the slices they hold 9,925 um2,
and the top's own cells took 1,224 um2 at the floorplan (13% of the area
outside the macros and their keep-outs) and 21.6% of the rows once routed
(target checks, r13), with the clock tree, repair and hold buffers and the
spare cells. We keep that room rather than a smaller die, since the slices
block M1 to M6 and every top wire that runs east to west must pass through the
bands or the channel. It keeps the cells of each unit near their pins and
leaves the lower layers to those wires. Only the channel runs short of
tracks (the global-routing overflow that stays open).

Inside a slice the four SRAMs stand along the edge away from the pins, with
their pins facing the logic, and the offset table sits between them and the
pin edge. The slice starts at 52% utilization. Sizes are derived from the first
synthesis in the floorplan notes.

Power
-----

ASAP7 rails run on M1 and M2. Each slice has M5 and M6 straps and its supply
pins on M6. The top has M5 and M6 straps over its own area and M7 straps over
the whole die that join the slices' M6 pins. Every SRAM has a macro grid with
M5 straps on its M4 supply pins, joined to M6 and M7, and at least two straps
of each rail across it. The static drop limit of 3% a rail is shared as 1%
inside a slice and 2% at the top. The top is fed where the cluster grid meets
its M7 straps, every 21.6 um along and across them, which gives 77 feed points
for each net.

Each SRAM counts as 1.5 mW. The kit's SRAM view states 1.345 pJ for every edge
of both clock pins, which would count about 7.2 mW, so the flow gives sign-off a
run-time copy of the view without its internal power tables, with its timing
unchanged. Power and drop figures are estimates.

Clock gating
~~~~~~~~~~~~

Registers that hold between loads, and every SRAM port, are clocked through an
``rsu_clock_gate``. Release 1.7 added the gates below, from a breakdown of
release 1.6's power (run r23) that found the unit's logic power (sign-off's
power less 1.5 mW for each SRAM) at 18.23 mW. The saving of each is the
change of its unit's own cells between that breakdown and release 1.7's (run
r24), which gives 15.09 mW. The units' savings overlap a little, since a unit
owns the buffers and clock-tree cells that its registers drive.

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable
     - Registers behind them
     - Unit, r23 to r24
   * - ``u_desc_queue`` candidate, check and entry gates
     - push; check stage 0 or 1; accept or pop
     - candidate, ends, checks and the four entries (333 flops)
     - queue and sequencer 0.676 to 0.108 mW
   * - ``u_sequencer`` segment, status, chain-base and read-base gates
     - start; completion; scan with every slice done; start, restart or
       visible take
     - segment registers, ``done_count`` and ``last_tag``, ``chain_base``,
       ``read_base``
     - (in the row above)
   * - ``u_chain`` add gate
     - sequencer in the scan or base-load state
     - totals, sums and ``ctl_base`` (192 flops)
     - chain 0.233 to 0.019 mW
   * - ``u_digit`` copy gate of each slice, with a hold per lane
     - a lane's current or next digit owned by the slice
     - the slice's copy of each lane's digit, next digit and rank
     - digit extraction 1.783 to 1.296 mW; each slice's input registers
       0.252 to 0.116 mW and offset table 0.563 to 0.376 mW
   * - ``rsu_sram_64x64`` read and write gates of each SRAM
     - the port's read or write enable
     - the SRAM's ``rclk`` and ``wclk`` (histogram SRAMs enabled on 22% of
       cycles, staging SRAMs on 70%)
     - each slice's clock tree 0.658 to 0.581 mW, the SRAM clock buffers
       gone and 8 gates of 0.031 mW in their place

The top's clock tree fell from 1.822 to 1.326 mW with the gated registers. At
TT the cells leak 0.127 mW over the unit, so threshold flavours move the power
little. They still count against the SLVT share, and repair took SLVT for
many cells that keep slack once the layout is routed: in release 1.8's layout
1,276 of the top's SLVT cells and 472 of the slice's (r24: 2,154 and 1,753 in
all) had 60 ps of setup slack or more on the extracted wires. Before the final database is
written, each level therefore gives every such cell outside the clock network
the LVT cell of its footprint, which changes no wire, and puts SLVT back on
any path where a swapped cell then keeps less than 40 ps, and on the nets of
the worst path if that lost more than 1 ps (``flow/scripts/vt_recover.tcl``).
Only revision A's variants run it, since revision B keeps every cell's
flavour. The unit's SLVT share fell from 13.0% to 7.7% and its logic power
from 15.09 to 14.81 mW (r24 to r25), with every level's worst setup
unchanged.

The 21 SRAMs' 31.5 mW, their views' 2.7 mW of leakage and the wires that
carry records across the die stay. The repair buffers on the record path
(3.1 mW at the top) stayed as they were: keeping none of the placer's early
buffers, or estimating long wires on M4, left as many after repair (trials on
the development layout, recorded in r24).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Grant: ``sc_ready`` (613 ps after the mean clock edge) to the output
       register enable and the prefetch pointer and count, about 340 loads
     - 943 - 613 - 28 = 302 ps including setup
   * - Offset advance: compare, count, 16-bit add, hold mux
     - one cycle from the slice input register
   * - Offset read: 64 to 1 in each of four ports
     - one cycle, registered before the rank is added
   * - Histogram update: SRAM read (218 ps + 10%), bypass mux, 32-bit increment,
       write setup (50 ps)
     - about 530 of 943 ps
   * - Record stream and read request
     - 420 ps outside, 495 ps inside after uncertainty
   * - Register port on ``clk_reg``
     - 2.5 ns outside, 2.47 ns inside

Partition boundaries are registered on both sides, so a wire between the top
and a slice has a whole cycle less the clock-to-output and setup times. Timing
is signed off at SS, 0.63 V, 100 C with 5% on-chip variation, and hold also at
FF.

The grant paths from ``sc_ready`` are the top's most critical, and revision
B's hole adds a gate on some of them, so the top's routed ECO keeps them clear.
The flow's hold repair works on estimated wires and pads the stems that these
paths share with short ones. On the routed top, a hold buffer through which
the worst setup slack is under 25 ps is taken out wherever the worst hold
slack through it, less its own fast-corner delay, is still 15 ps on the
extracted wires, and the remaining hold misses are then mended at a margin of
12 ps. An end whose own setup slack cannot take a buffer is mended on its
worst hold path: from the end backward, a cell first takes a slower
threshold flavour of its own footprint, or else a cell input gets a buffer,
wherever the worst setup slack through it stays at least 15 ps, which leaves
revision B's hole gate on the grant paths about 4 ps (it cost them 14.2 ps on
the grade's top, r19).

In flat timing the slices' registers count towards the mean clock arrival
from which the port budgets count. On the grade's top they are clocked 18 ps
before the top's own registers on average, so the unit's mean comes 12.6 ps
earlier than the top's, and with it the reference of the input budgets: the
grade's flat hold at FF missed by 2.3 ps on ``sc_ready`` into a port register
that the top alone passed (r18). The hold ECO of both grades therefore also
times the inputs on ``clk`` from the unit's mean arrival, which it finds from
each slice's clock pin and the slice's own mean register latency
(``flow/scripts/slice_clock.tcl``): from the top register nearest that mean,
less the register's own distance from it, and mends their hold against the
earlier of the two references. It keeps 15 ps of setup slack while it does
so, since the grant paths from ``sc_ready`` into the prefetch registers have
both the top's worst setup and its worst hold, on cells that the two share.
On the grade's top it keeps 8 ps (``ECO_BRANCH_SETUP``), since its own timing
read the grade's worst setup 5.6 ps under sign-off's, and where an end takes
nothing it goes on to the next worst (``ECO_HOLD_GO_ON``): ``sc_valid`` takes
no buffer there, while ``prefetch_count[0]`` and ``prefetch_head`` behind it
do (flat hold at FF -0.5 -> 0.0 ps, the r29 record).

The 1.12 GHz grade
------------------

The grade is revision A's RTL, outline and targets at a core period of
893 ps. The register port (200 MHz) and scan shift (100 MHz) are unchanged,
and the crossbar and load-unit budgets keep their share of the period, 65.0%
(581 ps) and 44.5% (398 ps). Each level's constraints take the period from
``RSU_CORE_PERIOD_PS`` and derive both budgets from it, rounded up to the ps.
``make RSU_GRADE=fast`` sets the variable for synthesis, the layout and our
checks, and builds in ``build/fast``. The grade's sign-off configurations
set it in every mode.

The slice is synthesized at 943 ps, as in release 1.0, and is closed at
893 ps by the layout. Synthesis at 893 ps gave 12,405 cells and 2,566.8 um2,
3.2% more area, which at 52% starting utilization would have made the die
4,842 um2 against the goal of 4,700 um2. With release 1.0's netlist the slice
keeps its outline and placed with 7 ps to spare at 893 ps. Its worst path
still starts at ``slice_index``, which keeps its 300 ps input budget because
no exception covers it.

At the top the first routed pass at 893 ps missed only on clock-gate
enables. ``rec_valid`` reached the reader's input gate 5.3 ps late and
``sc_ready`` the output gates 0.1 ps late in the flow's timing. The gates are
clocked 165 to 250 ps ahead of the registers' mean arrival, from which the
port budgets count, and an RVT gate needs about 60 ps of enable setup at SS.
The grade therefore uses SLVT for the top's clock gates (about 40 ps of
setup), as the 1.06 GHz top does from release 1.7 on, and puts ``rec_valid`` and ``rec_ready`` on the west edge within 5 um
of the channel's height, about 85 um closer to the input gate than the north
corner, where the pin placer had put them.

Spare cells and revision B
--------------------------

Each level carries spare cells of about 2% of its routed cell area, in groups
of scan flops, NAND2, NOR2, inverters, XOR2, AO22, buffers and ties, on a grid
that puts every placeable point within 25 um of a group. The grid's groups
start from one scan flop and one of each two-input gate, and are filled in
turn until the share is reached (``RSU_SPARE_GROWTH`` scales the placed logic
to its routed area). Spare inputs are tied, and each spare flop's clock pin is
tied low through a tie cell with the connection on M2 or above, so that no
clock pin floats in revision A. The revision B scripts remove that connection
when they join a flop to a clock leaf.

The spares are via-ready, so that a metal-only change leaves V1 as it is as
well as M1. Before detailed routing (``flow/scripts/spare_landings.tcl``),
each spare output gets a VIA12 on its M1 pin and a minimum-area M2 landing
(38 x 18 nm), the wire of a net that holds only that pin, and each tied
spare pin reached on M1 (the inputs, and the tie cell's own output) a landing
of its own on its tie net. While the router runs, every landing stands in
for its pin as a pin of the net on M2, so that the router keeps M2's rules
from it; afterwards the pins join their nets with those cuts. Pins with M2
shapes of their own (the scan flops' ``D``, ``SI`` and ``SE``, XOR2 inputs)
are reached on M2 and have no cut. Landings sit on M2 tracks inside the
pin's vertical M1 strips, with 36 nm of M2 between landings on one track and
24 nm on neighbouring tracks, and clear of cells' own M2 by the same gaps,
so that any two of them can serve two different nets. A cell's pins are
placed together by a search over their points.

Revision B is built from these spares alone. Each change is written as a patch
to the RTL (``eco/``) and as a patch module (``eco/*_patch.sv``) that computes
what the change adds from revision A's registers and nets. Synthesis of each
patch module from the spare masters alone gives its cell count (``make
eco-count``). The hole also needs one AO22 for each of ``sc_ready``'s gates
that it masks, which only the layout shows (eleven in revision A's layout).
The top has three more groups of at least twice those counts, each at the
centre of the registers that its patch reads and drives. Where those
registers lie apart, the group is split: its registers are joined into
clusters of registers within 20 um of another, each cluster away from the
largest gets the group's per-register cells for each register it holds and a
few more, and the largest cluster keeps the rest. Each cluster has its own
pair of tie cells. The digit registers lie apart from release 1.7 on (the
next digits of lanes 0 and 1 in the north record band, lane 3 in the south,
60 um from the rest), and the digit group gives two XOR2 a register there and
a buffer and an inverter besides. From the group's centre the signed-key
change missed setup by 5 ps with the group's own XOR and by 25 ps with the
nearest grid XOR (r24); beside the register it met with +19.2 ps in revision B
(r25). The control group's registers lie 85 um apart, ``CONTROL.HOLD`` and
``core_rdata[0]`` in the register port and the sequencer's state and
``finish_ready``. From their mean the ``CONTROL.SIGNED`` decode missed setup by
158 ps on the mended RTL's first layout, so the register port's cluster takes
a flop, six NAND2, five NOR2, four INV and an AO22 for each of its two
registers, and a buffer. On the first cluster's ties those 35 cells gave
67 tie pins 0.38 ns of slew at FF, hence the ties of each cluster's own. The groups are sized
from the patches as revision B lays them out, since the hole's copy of
``beat_accepted``, its masks and the buffers of long wires come only with the
layout: the hole takes 6 flops, 14 AO22, 17 INV, 16 NAND2 and NOR2 and 3 BUF,
and the signed keys 2 flops, 8 XOR2, 27 NAND2 and NOR2, 11 INV, 2 AO22 and
3 BUF (r08). The far buffers of the signed keys' long wires are taken only
where a free one lies near the far loads, so their count follows the stock:
on the groups below the signed keys take 5 BUF and the hole 16 INV (r10).

.. list-table::
   :header-rows: 1

   * - Change
     - Cells of the patch in revision B's layout (r08)
     - Group, beside
     - Group's cells
   * - Scatter hole
     - 6 flops, 17 INV, 10 NOR2, 6 NAND2, 14 AO22 (masks among them), 3 BUF
     - ``spare_output`` (SLVT), the prefetch count and head, ``offer``,
       ``sc_valid``, ``beat_accepted`` and ``read_pending``
     - 12 flops, 4 XOR2, 26 NAND2, 26 NOR2, 38 INV, 30 AO22, 6 BUF
   * - Signed keys, digit part
     - 8 XOR2, 4 NOR2, 2 INV, 2 BUF
     - ``spare_digit`` (SLVT), bit 7 of the current and next digit registers
     - 2 flops, 16 XOR2, 8 NOR2, 4 INV, 4 BUF
   * - Signed keys, control part
     - 2 flops, 12 NAND2, 11 NOR2, 9 INV, 2 AO22, 1 BUF
     - ``spare_control``, ``control_hold``, ``core_rdata[0]``, the sequencer's
       state and ``finish_ready``
     - 4 flops, 2 XOR2, 24 NAND2, 22 NOR2, 18 INV, 4 AO22, 2 BUF

The digit part of the signed-key patch is the XOR gates and the gates that
feed only them. The buffers drive the long wires between the control and digit
parts. Each patch cell goes near the revision A cells on its nets and its
neighbours in the patch, a flop beside the logic at its D input, so that a
long wire from a flop has a whole cycle (``CONTROL.SIGNED``, placed between
the register port and the sequencer, drew its write decode out of the register port and
missed setup by 0.1 ns). A spare that reads a register of revision A reads
the copy of it nearest itself: the reset read in the register port and in
the sequencer from one copy gave an 80 um wire of 0.4 ns slew. A new wire
longer than 60 um gets a buffer beside its driver, and loads beyond 60 um get
a second buffer near them where a free one lies within 30 um. On both tops
(``RSU_ECO_MIDDLE_STAGES``), a wire from the driver's side to that second
buffer longer than 60 um is split by a free spare buffer near its middle, or
by two free spare inverters near its thirds, where no part is then longer than
two thirds of the whole: the grade's 151 um wire missed the slew limit at the
far buffer (0.336 ns against 0.32, r18). Where no free buffer lies near the
far loads, the middle stages run to the loads themselves. The hole's and
the digit's groups are SLVT because their cells join the grant path and the
digit registers' inputs, which are SLVT there too.

The changes are:

* Signed keys. ``CONTROL.SIGNED`` is a spare flop written through the register
  port, decoded from the request registers as ``CONTROL.HOLD`` is. A second
  spare flop copies it when a segment starts. It loads on the enable of the
  sequencer's segment clock gate (the start or ``reset_core``), with
  ``reset_core`` masking its data, so no start is decoded again: decoded from
  the queue count, ``CONTROL.HOLD``, the state and ``finish_ready``, the start
  spread over both control clusters and missed setup by 0.3 ns. That copy
  inverts bit 7 of each lane's current digit when the current digit is 3 and
  of each lane's next digit when the next digit is 3, by an XOR ahead of each
  of those eight digit-register inputs. The patch draws the eight XORs as
  cells, since synthesis otherwise may map them into AO22s, which only the far
  groups hold. It draws the decode of digit 3 as cells too, two NOR2 and an
  INV for each of the current and the next digit, masters that the digit group
  holds, and the script takes them from that group, beside the sequencer's
  digit registers that they read. The copy's inverted output is then the one
  wire from the sequencer's control cluster to the digit group, 82 um on the
  1.06 GHz top, on a buffer and two middle inverters. Left to synthesis, the
  decode's NAND2s came from the control cluster, which alone holds NAND2s, and
  its inverters from the digit group, so that four wires crossed, two of them
  on single inverters: 0.39 ns of slew against the 0.32 ns limit (r27c). The
  rank compares digits for equality, so it needs no change.
* Scatter hole. A 4-bit count of accepted beats and a flop ``at_last`` that
  holds count = 15, both cleared by ``reset_core``. The count reads a spare
  copy of ``beat_accepted``, because the register itself stands far from the
  port. The copy reads the acceptance at one of the nets from the acceptance
  gate to the register's D, through revision A's hold buffers on that way. Its
  load slows the gates ahead of the net it reads (from the first buffer it
  took 29 ps off the register's setup), so the script times each net and
  takes, among those where the copy's hold at the fast corner has 25 ps to
  spare, the one that leaves the worse of the two setups best. Only where none
  does, the copy gets delay stages of its own, a spare buffer or two inverters
  at a time, until its hold does. The hole is the copy and ``at_last``, both flops, and gates
  ``sc_valid`` ahead of the port's buffer. In the hole cycle, with a beat
  offered, ``hold`` does what ``sc_ready`` low would do. The masks sit on the
  registered inputs of ``sc_ready``'s gates and after the gate that makes
  ``advance``: each gate that ``advance`` reaches gets ``hold_n`` ANDed into
  another input of the same product term, the gates behind ``advance``'s
  inverter get ``hold`` ORed into another input of the same sum or a NAND2 of
  their own, the output gates' OAI21 gets ``hold_n`` on its AND term, and the
  acceptance AND gets ``hole_n`` on another input. The script finds each gate
  by query and picks the input from the cell's Liberty function, and stops on
  any structure that it does not know. Nothing is put between ``sc_ready`` and
  the gates it drives. A NAND2 is slower than the inverter it stands in for,
  and most buffers ahead of that inverter are revision A's hold buffers, so
  each NAND2 reads ``advance`` from the earliest buffer of that chain at which
  its paths still meet hold at the fast corner with 25 ps to spare, judged
  on estimated wires in the script's own timing run. Where no net of the
  chain does, the NAND2 gets delay stages of its own ahead of its ``advance``
  input, a spare buffer or two inverters at a time, while its setup keeps
  40 ps. Flat timing reads these paths up to 17 ps worse than the top alone:
  a NAND2 into ``prefetch_head`` on the ``advance`` gate's own net had 16.8 ps
  in the script and +0.2 ps flat (release 1.9's layout); behind one buffer
  flat hold at FF is +8.5 ps in revision B and the hole alone (r28).

The new flops are clocked from the nearest leaf of the ungated ``clk`` tree,
never from a leaf behind a clock gate (there the hole would stop its own
count, and a ``SIGNED`` copy on the vector copy gate would miss segment
starts), and never from ``clk_reg``. A leaf is a net of the tree that drives
no further clock buffer, and only leaves as deep in the tree as the nearest
one are taken, since the tree builder's names do not tell the levels apart:
on the grade's top a new flop on a net three levels above the leaves was
clocked 270 ps before its scan successor. Two new flops may share a leaf,
and each further flop on it counts as 5 um farther, so the hole's six flops
spread over the leaves beside the port registers: on one BUFx3 leaf they
clocked the port registers 3.7 ps later and flat hold at FF on ``sc_ready``
missed by 2.4 ps (r24). Each joins the nearest ``clk`` scan
chain, between two of its flops. The spare-cell map (``make spare-map``) names
the leaf, the chain and the cells that each script uses.

Sizes
-----

The requirements estimate about 20,000 cells a slice and 15,000 at the top,
with 256 buckets per pass, and accept 128 to 256 buckets. The first synthesis
of the full design gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - Largest unit
   * - ``rsu_slice``
     - 11,497
     - 1,529
     - 73
     - 6.4%
     - ``rsu_offset_table``, 9,897
   * - ``rsu_top`` (slices as blocks)
     - 7,983
     - 2,728
     - 22
     - 4.5%
     - ``rsu_stage_fifo``, 2,779

Fewer buckets would only shrink the design further, so we keep 256 buckets,
the nearest to the estimate, and correct the planned size to about 12,000
cells a slice and 8,000 at the top before scan, clock tree and repair, about
56,000 in all. The locked cell limits (40,000 a slice and 30,000 at the top)
leave ample room.
