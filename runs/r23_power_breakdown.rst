r23: power breakdown of release 1.6
===================================

We broke down the power of release 1.6 from the sign-off outputs that r22 (one
clean clone of ``7c801a1``, layouts unchanged since r21) left in
``build/signoff/``. No flow or sign-off ran. The script reads each level's
``report.json``, ``power/instances.tsv``, ``activity/activity.tcl`` and
``layout/final.v``, and only adds up sign-off's own figures::

   python3 scripts/power_breakdown.py --run r22 build/signoff/rsu_slice build/signoff/rsu_top \
       > runs/signoff/r23_power_breakdown.txt

It ran with status 0 in about 3 s. The power is at TT on the workload run.
Sign-off counts each SRAM at a flat 1.5 mW, and the SRAM view has typical
timing only, so every figure below is an estimate. Sign-off's activity comes
from a run without cell delays, so glitch power is left out.

Sign-off figures
----------------

At both levels the sums of ``instances.tsv`` agree with ``report.json``.
Internal, switching and leakage power are the sums of their columns.
``power_mw`` is the sum of ``total_w`` plus 1.5 mW for each SRAM and, at the
top, 8.236 mW for each slice, which is the slice's own run.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``rsu_slice``
     - ``rsu_top``
   * - Power
     - 8.236
     - 49.728
   * - Internal
     - 0.940
     - 4.996
   * - Switching
     - 0.759
     - 3.620
   * - Leakage
     - 0.536
     - 0.668
   * - Clock
     - 0.694
     - 1.846
   * - Sequential
     - 0.482
     - 3.217
   * - Combinational
     - 0.545
     - 3.505
   * - Macro
     - 6.516
     - 41.160
   * - SRAM figure
     - 6.000 (4 SRAMs)
     - 7.500 (5 SRAMs)
   * - Slices' runs
     - \-
     - 32.945 (4 slices)
   * - Workload energy (5,551.6 ns)
     - 45.7 nJ
     - 276.1 nJ

Logic power
-----------

Without the 21 SRAM figures the unit draws 18.23 mW. The top's cells and the
four slices' cells take about half each.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - ``rsu_top`` power
     - 49.728
     - \-
   * - SRAM figure, 21 SRAMs at 1.5 mW
     - 31.500
     - \-
   * - Logic power
     - 18.228
     - 100%
   * - ``rsu_top`` cells
     - 9.284
     - 50.9%
   * - ``rsu_slice`` cells, 4 slices
     - 8.945
     - 49.1%
   * - ``rsu_slice`` cells, each
     - 2.236
     - 12.3%

Where it goes
-------------

By cell class over the whole unit (the top and four slices), flops, clock
buffers and repair buffers draw the most.

.. list-table::
   :header-rows: 1

   * - Class
     - ``rsu_top``
     - ``rsu_slice``
     - Unit
     - Share of logic power
   * - Flops
     - 3.217
     - 0.482
     - 5.144
     - 28.2%
   * - Clock-tree buffers, SRAM clock buffers included
     - 1.822
     - 0.658
     - 4.456
     - 24.4%
   * - Repair buffers
     - 3.131
     - 0.205
     - 3.952
     - 21.7%
   * - SRAM rows (pins and the views' leakage)
     - 0.716
     - 0.516
     - 2.780
     - 15.3%
   * - Other combinational
     - 0.373
     - 0.339
     - 1.730
     - 9.5%
   * - Clock gates
     - 0.024
     - 0.035
     - 0.165
     - 0.9%

By unit, cells without a hierarchical prefix take the unit of the first named
cell that their output reaches in ``final.v``, or else of their driver. That
placed 9,048 cells at the top and 1,693 in a slice, and none was left
unattributed. Shares are of the level's own cells.

.. list-table::
   :header-rows: 1

   * - ``rsu_top`` unit
     - mW
     - Share
   * - Staging FIFO
     - 2.203
     - 23.7%
   * - Clock tree
     - 1.822
     - 19.6%
   * - Digit extraction
     - 1.783
     - 19.2%
   * - Reader
     - 1.352
     - 14.6%
   * - SRAMs, with 1,271 cells that drive their pins (0.406 mW)
     - 1.122
     - 12.1%
   * - Queue and sequencer
     - 0.676
     - 7.3%
   * - Chain
     - 0.233
     - 2.5%
   * - Register port
     - 0.077
     - 0.8%

.. list-table::
   :header-rows: 1

   * - ``rsu_slice`` unit
     - mW
     - Share
   * - Clock tree
     - 0.658
     - 29.4%
   * - Offset table
     - 0.563
     - 25.2%
   * - SRAMs
     - 0.527
     - 23.6%
   * - Input registers
     - 0.252
     - 11.3%
   * - Histogram lanes
     - 0.195
     - 8.7%
   * - Prefix scan
     - 0.040
     - 1.8%

Registers clocked while they hold
---------------------------------

These flops see a clock edge on at least 95% of cycles while their D pin
toggles at most 0.05 times a cycle. At the top there are 846 of them
(1.078 mW), and 47 in each slice (0.061 mW).

.. list-table::
   :header-rows: 1

   * - ``rsu_top`` register
     - Flops
     - mW
     - Clock/clk
     - D per cycle
   * - ``u_desc_queue.entry_src[*]``
     - 64
     - 0.082
     - 1.00
     - 0.000
   * - ``u_desc_queue.entry_dst[*]``
     - 64
     - 0.082
     - 1.00
     - 0.000
   * - ``u_desc_queue.entry_count[*]``
     - 64
     - 0.082
     - 1.00
     - 0.000
   * - ``u_chain.ctl_base``
     - 64
     - 0.082
     - 1.00
     - 0.000
   * - ``u_chain.total_reg[*]``
     - 48
     - 0.061
     - 1.00
     - 0.000
   * - ``u_desc_queue.entry_tag[*]``
     - 32
     - 0.041
     - 1.00
     - 0.000
   * - ``u_regport.core_rdata``
     - 32
     - 0.041
     - 1.00
     - 0.000
   * - ``u_desc_queue.candidate_src``
     - 16
     - 0.021
     - 1.00
     - 0.000
   * - ``u_desc_queue.candidate_count``
     - 16
     - 0.020
     - 1.00
     - 0.000
   * - ``u_desc_queue.candidate_dst``
     - 16
     - 0.020
     - 1.00
     - 0.000

By instance: ``u_desc_queue`` 333 flops (0.427 mW), ``u_chain`` 178
(0.225 mW), ``u_sequencer`` 170 (0.218 mW), ``u_regport`` 43 (0.055 mW),
``u_stage_fifo`` 43 (0.053 mW).

Repair buffers by source
------------------------

Each repair buffer was traced back through buffers to the register or port
whose net it carries. At the top, repair inserted 7,910 cells (3.131 mW):
4,058 ``rebuffer`` (1.745 mW), 1,837 ``load_slew`` (0.987 mW) and 1,715
``hold`` (0.297 mW), with a few ``max_length``, ``input``, ``output`` and
``wire`` buffers.

.. list-table::
   :header-rows: 1

   * - Source at the top
     - Buffers
     - mW
     - ``rebuffer``
     - ``load_slew``
     - ``hold``
   * - ``u_reader.beat_data``
     - 1,982
     - 0.905
     - 887
     - 215
     - 852
   * - Port ``rec_data``
     - 1,354
     - 0.783
     - 822
     - 427
     - 0
   * - ``u_stage_fifo.g_lane[*].output_word``
     - 690
     - 0.528
     - 278
     - 221
     - 190
   * - ``u_digit.next_reg[*]``
     - 232
     - 0.195
     - 133
     - 80
     - 16
   * - ``u_digit.digit_reg[*]``
     - 187
     - 0.144
     - 74
     - 64
     - 48
   * - Slice pin ``addr_data``
     - 560
     - 0.135
     - 315
     - 238
     - 0

A slice has 1,156 repair cells (0.205 mW), the largest groups on the offset
table's logic (0.046 mW) and on the broadcast ports ``bc_digit`` (0.043 mW)
and ``bc_next`` (0.033 mW).

SRAM clock buffers
------------------

Each SRAM has its own clock buffer (``clkbuf_sram_*``) that drives both
clock pins on every cycle.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Buffers
     - Buffer mW
     - rclk/clk and wclk/clk
     - Read enable duty
     - Write enable duty
   * - Staging, ``u_stage_fifo`` (top)
     - 5
     - 0.160
     - 1.00
     - 0.696
     - 0.696
   * - Histogram, ``g_lane[*].u_lane.u_sram`` (each slice)
     - 4
     - 0.128
     - 1.00
     - 0.214 to 0.220
     - 0.225 to 0.231

Over the unit these buffers draw 0.672 mW (3.7% of the logic power).

Causes
------

The figures are what the cells draw now. We did not measure what a change
would save. These are the causes that a change could recover:

* Registers clocked on every cycle while they hold. At the top they draw
  1.078 mW in 846 flops. The descriptor queue holds 0.427 mW of it, in its
  entries (``entry_src``, ``entry_dst`` and ``entry_count`` at 0.082 mW
  each, ``entry_tag`` 0.041 mW) and its candidate (about 0.02 mW a field).
  The sequencer's registers draw 0.218 mW and the chain's 0.225 mW. Over
  the unit it is 1.321 mW (7.2%). The queue's and the sequencer's enables
  were mapped to hold muxes (flops named ``$_DFFE_PP_``), and the chain's
  registers load on every cycle with no enable. All of them sit on the
  ungated root of ``clk``, whose 86 buffers draw 1.018 mW at the top.
* The prefetch slots of the staging FIFO. ``slot0_word`` (324 flops) is
  written on every read, even when the output register takes the word
  directly, and draws 0.408 mW at a clock ratio of 0.70. ``slot1_word`` is
  clocked at a ratio of 0.01 and draws 0.039 mW. The clock tree below
  ``u_slot0_gate`` adds 0.173 mW.
* SRAM clocks. Every SRAM clock pin toggles on every cycle, while the
  histogram SRAMs of a slice are enabled on about 22% of cycles (read) and
  23% (write), and the staging SRAMs on 70%. Their buffers draw 0.672 mW over
  the unit, and the staging SRAMs' pins 0.071 mW. Sign-off's SRAM figure is
  flat, so gating these clocks shows in it only through the buffers and pins.
  The kit's view charges energy for each clock edge (see the
  specification's Power section), so the saving in silicon is larger.
* Repair buffers on the record path. At the top, ``rebuffer`` cells draw
  1.745 mW and ``load_slew`` cells 0.987 mW. The record path leads them:
  ``u_reader.beat_data`` (0.905 mW, 852 of its 1,982 buffers are ``hold``),
  port ``rec_data`` (0.783 mW), the FIFO's ``output_word`` (0.528 mW), and
  the digit and next registers that are broadcast to the slices (0.144 mW
  and 0.195 mW). Part of this is the wire from the west edge to the SRAMs
  and on to the east edge, and cannot move.
* The digit broadcast. ``u_digit`` sends every valid lane's current and next digit to all four
  slices, though only the slice that owns the digit uses it. The top's copies
  (``g_copy[*].copy_digit`` and ``copy_next``, 256 flops) draw 0.505 mW at a clock ratio of
  0.88 and 0.44 D toggles a cycle, and each slice's input registers draw 0.252 mW, of which
  ``vector_digit`` and ``vector_next`` take 0.146 mW. Three of the four copies of each digit
  toggle the broadcast wires and a slice's input registers and offset-table compares for
  nothing.
* The clock tree as a whole draws 4.456 mW, 24.4% of the logic power (top
  1.822 mW, slice 0.658 mW). It shrinks with the gating above.

Leakage is not a cause at TT. Of the top's 0.668 mW, the SRAM views leak
0.6445 mW (96.5%) and the cells 0.0232 mW, of which super-low threshold cells
leak 0.0201 mW. In a slice the SRAM views leak 0.5156 mW of 0.5365 mW and the
cells 0.0209 mW. Over the unit the cells leak 0.107 mW, 0.6% of the logic
power, so threshold flavours do not move the power at TT.

These cannot move:

* The SRAM figure, 31.5 mW for 21 SRAMs at 1.5 mW each.
* The SRAM views' leakage, 0.1289 mW per SRAM.
* The wires that carry records across the die, from the record stream on
  the west edge through the staging SRAMs to the scatter port on the east
  edge, and the broadcast to the four slices.

Checks
------

The script stops with status 1 and a message on a missing file, a missing
figure, a line of ``instances.tsv`` or ``activity.tcl`` that it cannot parse,
or a total that differs from ``report.json`` by more than 0.5%. On a copy of
the slice's folder with one corrupted line in ``instances.tsv`` it stopped
with status 1 and named the line.

Full output: ``runs/signoff/r23_power_breakdown.txt``.
