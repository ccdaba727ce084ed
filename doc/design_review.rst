Design review
=============

The plan was read against the requirements by readers who had no part in it,
each working concrete cases through it. Every finding below was checked and the
plan changed. A second reading of the plan added S1 to S5. The power changes of
release 1.7 were read the same way, against the RTL and the clock-tree logs:
P1 to P3 are hazards of the change that the reading worked through and found
handled, and P4 to P7 are what it found. The last column
names the testbench run, assertion or sign-off check that covers each one.
Layout checks marked "at GDS" have not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reads issued from registered state with a two-entry prefetch give 3
       beats in 4 cycles, so a sort takes about 19N/12 cycles.
     - high
     - The output register loads straight from the SRAM read data when the
       prefetch buffer is empty, selected by registered state.
     - ``test=workload`` (``sort_cycles``), the full-rate assertion in every
       run
   * - R2
     - The address SRAM is read on the edge that writes it, so the first
       record of every pass gets an unknown address.
     - high
     - The read is sampled one edge after the write. First offer in cycle 10.
     - every run's scatter check, ``record_latency_max``
   * - R3
     - The next pass starts on the last scatter beat while the scan still runs,
       so early beats meet stale offsets. The scan and the pass share the
       histogram read port.
     - high
     - Reads go out early, but ``rec_ready`` stays low until the new offsets
       are loaded. The scan owns the read port while it runs.
     - ``test=latency`` (load latency 1), ``test=workload`` (latency 40)
   * - R4
     - The scan clears a count on the edge that reads it.
     - medium
     - The clear is written one edge after the read.
     - every full sort; the SRAM model returns inverted data on such a read
   * - R5
     - ``sort_cycles`` counted from the first read leaves out the histogram
       clear.
     - low
     - The figure counts from the descriptor's acceptance.
     - ``test=workload``
   * - R6
     - Lanes beyond the segment in the last beat are counted in the histogram
       and the offsets.
     - medium
     - A lane-valid bit gates rank, count and histogram. The partial beat's
       strobes are held beside the FIFO.
     - ``test=sizes`` (N = 0 to 5 with foreign trailing words)
   * - R7
     - A synchronous reset takes hold three edges late while the port
       handshakes stay high, so a beat is lost.
     - high
     - Port handshake flops enter reset one edge before the logic and leave it
       one edge after.
     - ``test=reset_core``, ``test=reset_reg``
   * - R8
     - A core reset with reads outstanding lets the next segment take old
       responses.
     - high
     - ``rst_n`` is the cluster's core reset and the load unit drops its
       responses. Stated in the integration notes.
     - ``test=reset_core``
   * - R9
     - Gated flops miss the synchronous reset during a long scatter stall.
     - medium
     - Every clock gate's enable is forced on during reset.
     - ``test=reset_core`` (reset during a stall with a full FIFO)
   * - R10
     - A status copy in ``clk_reg`` goes stale after either reset alone.
     - medium
     - Core state is read from the core at the time of the read.
     - ``test=reset_core``, ``test=reset_reg``
   * - R11
     - Revision B's scatter hole adds about 2,000 cycles and breaks the
       latency bound.
     - high
     - Both figures leave out the hole, which is the crossbar's flow control.
     - the bench's figure definitions; revision B's runs (not built yet)
   * - R12
     - The kit's SRAM view counts about 7.2 mW a macro.
     - high
     - Sign-off reads a copy of the view without its internal power tables.
     - ``scripts/sram_view.tcl``; sign-off power and ir at GDS
   * - R13
     - The top's SRAM column fed by M7 alone drops about 2.5%.
     - medium
     - Macro grids with M5 straps on every SRAM and M5/M6 straps over the
       top's own area.
     - sign-off grid and ir at the top, at GDS
   * - R14
     - A uniform spare grid leaves too few cells for revision B beside the
       output register.
     - medium
     - Two larger spare groups beside ``rsu_digit`` and the output register.
       AO22 stands in for a multiplexer.
     - the placement check's spare-cell figures; both revision B scripts
       (``eco/``), which take their cells from these groups
   * - S1
     - The top's drop check would leave out the slices' current.
     - high
     - None needed: sign-off counts a hardened block's power from its own run
       unless ``macro_mw`` overrides it.
     - sign-off power and ir at the top (r04): 41.14 mW of the top's
       49.69 mW lie in the four slices and five SRAMs, and the drop is 1.45%
   * - S2
     - Setting the signed-key bit during a sort corrupts the running segment.
     - high
     - A write to ``CONTROL.SIGNED`` applies to segments that start after it.
       A second spare flop copies the bit at segment start.
     - the bench run ``test=signed_switch`` of revision B and of the
       signed-key change alone (r22)
   * - S3
     - The next pass can read a word before the crossbar makes the last
       scatter write visible.
     - high
     - Writes are visible 8 cycles after acceptance. The next pass's first
       read and the completion wait for that.
     - every run (the bench's memory applies writes 8 cycles late and flags
       early reads)
   * - S4
     - Two added pipeline stages leave revision B at 13 cycles of latency.
     - medium
     - Revision A may add one stage at most. It uses none and offers in
       cycle 10.
     - ``record_latency_max`` at most 11 in every run
   * - S5
     - Spare flops ship with floating clock pins.
     - medium
     - Each spare flop's clock pin is tied low through a tie cell.
     - the spare-cell script and the placement check
   * - B1
     - The hole gated only after the ``sc_valid`` flop lets ``offer`` and
       ``advance`` move in the hole cycle with ``sc_ready`` high, so the output
       register overwrites a beat and ``beat_accepted`` counts it. Gating the
       flops' D inputs instead lets the idle load overwrite the beat.
     - critical
     - In the hole, with a beat offered, ``hold`` masks ``advance``, the output
       gates' enable and the acceptance into ``beat_accepted``, from flops
       alone. The count counts ``beat_accepted``. In the layout the masks go
       on the registered inputs of ``sc_ready``'s gates and after the gate
       that makes ``advance``, never between ``sc_ready`` and its gates.
     - revision B's bench runs ``test=hole`` and ``test=workload`` (every beat
       seen once, ``sc_ready`` held high and toggled, pass completion); the
       grant-path slack of revision B's sign-off
   * - B2
     - At full rate the hole backs the staging FIFO up, so records wait and the
       four scatter passes take about 2,044 more cycles at N = 32,768.
     - high
     - As R11: ``sort_cycles`` leaves out hole cycles and
       ``record_latency_max`` covers records with no entry ahead. The bench
       also prints the raw cycle count and the hole cycles.
     - revision B's ``test=workload`` figures ``sort_cycles_raw`` and
       ``hole_cycles``
   * - B3
     - A new flop on the nearest clock leaf can land behind a clock gate (the
       output gates, the vector copy gate) or on ``clk_reg``, where the hole
       stops its own count or the ``SIGNED`` copy misses segment starts.
     - high
     - Each new flop joins the nearest leaf of the ungated ``clk`` tree, checked
       to reach ``clk`` through buffers alone, and the nearest ``clk`` chain,
       ahead of a flop on that leaf. The added sinks are listed under the
       frozen comparison's exceptions.
     - revision B's equivalence and crossings checks, scan flush and frozen
       comparison
   * - B4
     - The spare groups do not fit the changes: the output group is short of
       the hole's gates, and the digit group sits on the broadcast copies far
       from where the key bit is inverted.
     - medium
     - Each patch is synthesized from the spare masters and counted, and
       counted again as revision B's layout takes it (r08). The top has three
       groups of at least twice the layout's counts, each at the centre of
       the registers that its patch reads and drives (r10).
     - ``make eco-count``, the placement check's group figures and the
       spare-cell map
   * - P1
     - With the broadcast's lanes marked valid only for the owning slice, a
       slice whose copy holds a lane's old digit would count it again if the
       lane's valid bit stayed set.
     - high
     - ``bc_scatter`` and ``bc_hist`` of each slice's copy are the owning
       terms themselves, loaded every cycle beside the held digits, so a held
       digit never comes with a set valid bit.
     - every bench run's scatter check and ``sort_cycles`` of 5,537 on the
       workload
   * - P2
     - A clock gate in front of each SRAM port clocks the SRAM a gate delay
       after the registers, so every SRAM input needs hold buffers and every
       SRAM read loses the same time.
     - high
     - The gates leave the clock net before the tree is built and are hung on
       the level of the register tree that brings the SRAM pin nearest the
       mean register arrival.
     - the clock-tree step's report of each gate's offset; setup and hold at
       sign-off
   * - P3
     - Clocking the chain only from ``chain_go`` loads the slice totals one
       cycle late and adds a cycle to every hand-over.
     - medium
     - The chain is clocked from the sequencer's scan state, which opens before
       the totals are reported, to the end of the base load.
     - ``sort_cycles`` of 5,537 on the workload; every run's scatter check
   * - P4
     - An SRAM port gate can only join an existing level of the tree, 40 to
       70 ps apart, so the SRAM pins at the top arrive 19 to 29 ps after the
       mean register arrival, and hold repair at the SRAM inputs grew (about
       250 more hold buffers over the unit).
     - medium
     - None in release 1.7: the level nearest the mean is taken. A delay cell
       to bridge the step is not tried.
     - hold at every corner at sign-off; the clock-tree step's gap report
   * - P5
     - The gates' target is the mean arrival of the ungated registers, while
       most registers that meet the SRAM pins are gated and a gate delay later.
     - low
     - Stated in the specification; the gaps are judged by sign-off timing.
     - setup and hold at sign-off
   * - P6
     - The new gate enables (the digit copies' ownership decode, the chain
       window, the queue's and sequencer's loads) get about 200 ps less time,
       since gates are clocked ahead of their registers.
     - low
     - The top's gates are SLVT at 1.06 GHz as in the grade; the grade is laid
       out again.
     - setup at SS at both grades
   * - P7
     - The grade's section still counted 22 clock gates at the top, and the
       signed-key patch applied to the new ``rsu_digit`` only with fuzz.
     - low
     - Text corrected; the patch regenerated, giving the same RTL.
     - revision B's and each change's bench runs on the patched RTL
