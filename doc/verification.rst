Verification plan
=================

The unit is verified at its ports by one self-checking testbench,
``tb/rsu_tb.sv``, written from the interface description and checked against
the reference model in ``model/rsu_model.sv``. The same runs serve the sign-off
command's bench, gate-level, coverage and mutant checks at both levels, since
each slice is tested where it stands. A bench of the slice alone adds checks of
the slice's own ports.

Testbench
---------

The testbench holds a 65536-word scratchpad. Its load unit returns beats in
request order after a set latency (0 to 40 cycles) with random gaps, and drops
every outstanding response when ``rst_n`` is asserted. Its crossbar applies a
scatter write to the scratchpad 8 cycles after acceptance and flags any read of
a word whose write is not yet visible. Its register master runs the four-phase
handshake on ``clk_reg``.

Every run checks every scatter beat of every pass against the model (address,
data and strobe), the final contents of the source region, the port rules
(stable while waiting, no transfer while the logic behind a port is in reset,
at most 48 reads outstanding), one beat a cycle at full rate, and a first offer
at most 11 cycles after acceptance.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=workload``
     - one sort of 4096 records with no back-pressure and a load latency of
       40, printing ``sort_cycles``, ``sort_records`` and
       ``record_latency_max``
   * - ``test=backpressure`` (three seeds)
     - random back-pressure on the read requests, the record stream and the
       scatter port
   * - ``test=sizes``
     - N = 0 to 5 with foreign words beyond the segment, segments ending at
       word 65535, and the largest segment, N = 32768
   * - ``test=digits``
     - equal digits within one vector, long runs to one bucket in one lane, a
       segment whose lanes each count 8192 records in one bucket, and a skewed
       sort whose local prefixes pass 8192
   * - ``test=latency``
     - load latency 1, so that a pass's first beats arrive before its offsets
       are loaded
   * - ``test=fifo_fill`` (in the run of ``test=latency``)
     - load latency 1 with a beat offered every cycle, then one cycle in four.
       In four scatter passes the grant is withdrawn after the fourth beat for
       800 cycles, and ``rec_ready`` must stay low only with at least 64 beats
       inside the unit (accepted in the pass, less those scattered)
   * - ``test=reset_core``
     - ``rst_n`` alone with reads outstanding and during a long scatter stall
       with a full FIFO, with an access in the first cycle after the reset
       ends, and register reads afterwards
   * - ``test=reset_reg``
     - ``rst_reg_n`` alone during a register access, with a request in the
       first cycle after it ends
   * - ``test=reset_both`` (in the run of ``test=reset_reg``)
     - both resets asserted across a write of ``CONTROL.HOLD``, a staging
       register or ``DESC_PUSH``, at 30 points from the edge that raises
       ``reg_req`` to 11 ns after it, with ``rst_n`` held five edges and
       ``rst_reg_n`` 5 to 12. ``CONTROL``, ``STATUS``, ``ERROR`` and the
       staging registers must then read 0, and no segment may start
   * - ``test=registers``
     - every register, every descriptor error, a full queue and ``HOLD``
   * - ``test=queue``
     - short segments pushed as the running one completes, so that pushes
       meet the sequencer's pop, many of them re-sorting the region just
       written
   * - ``test=reset_restart``
     - ``rst_n`` alone during the histogram clear and during the scans, then
       a new segment as early as the register port allows. This run clocks
       ``clk_reg`` at 1.6 ns, within the clock ratio that the interface
       allows, because at 5 ns the new segment cannot start before a leftover
       clear or scan would have ended.

Slice bench
-----------

The top's bench sees only the top's ports, so a slice output that the top
never reads (``total`` during a scan, for example) is checked by a bench of
its own, ``tb/rsu_slice_tb.sv``. It drives one slice in the top's order: two
segments of a clear, a histogram pass and four scans, base loads and scatter
passes, then a reset in the middle of a scan and a third segment. In every
cycle it checks ``done`` (66 cycles after a clear, 68 after a scan),
``total`` (the count of the scanned half at each scan's ``done``, unchanged
between them, 0 after a reset) and the destination of every owned lane
against a model of the offsets. It runs once for each slice index, as an
extra bench of the slice's sign-off, where it counts for mutants and coverage
but not at a release.

Mutant proofs
-------------

Mutants of the sign-off draw that no test can reach are proved to change no
output by ``scripts/mutant_proof.tcl`` (``make mutant-proofs``), on a copy of
the RTL that ``tests/cases/mutant_NAME.sed`` changes. Each proof starts from
zeros with every input free, the clock included, except where the
specification orders a slice's controls. An SRAM is cut out at the pins that
count while its port is enabled, which are compared, and its read data is
shared. Where a proof needs the slice around the mutated unit, the part it
takes is proved on its own. The run record on the mutant survivors gives the
cases and their results.

The register port's mend moved sign-off's draw back by one from mutant 26
on: the top's survivors are 25, 96, 99 and 109, with the notes of the changes
that ``top_25``, ``top_96``, ``top_99`` and ``top_110`` prove (r24 and r25 drew
the last three as 97, 100 and 110; the proofs keep their names). Mutant 25 enables the
chain base's clock gate outside the scan state; ``top_25`` proves, on the
sequencer and the chain against a model of how a slice takes the base, that it
changes no base a slice adds (PDR, 10 s), and a variant that loads the base
in the load state instead fails in step 33. In r24 the top's draw caught 29
of 30 and 17 of 20 in control logic, the slice's 29 of 30 and 18 of 20.

Mutant 109 (``top_110``) holds lane 3 of slice 1's histogram valid on while ``pass_hist``
is low, which is only in the last pass and in reset, so that slice counts the
last pass's digits into half 0 of its lane-3 histogram SRAM. No scan follows
the last pass, and every segment starts with a clear of all 64 words before
any count or scan. The proof is cut at slice 1's inputs with a monitor of
that order (``scripts/proofs/hist_order.v``, phases tail, clearing, ready and
scanning). ``top_110`` proves, on the sequencer, the reader and the original
and mutated digit units, that slices 0, 2 and 3 see the same broadcast and
slice 1 sees extra counts only in the tail, with the order kept (PDR, 2 s).
``last_pass_slice`` proves, on two copies of the slice under that order with
the offset table cut out, that ``done``, ``total`` and the table's pins are
equal and that every lane-3 read sees a word that both copies last wrote
alike, one word chosen freely and tracked (PDR, 250 s). A clear that covers
the low half of each word only fails ``last_pass_slice`` in step 137, and the
mutation moved to lane 2, whose broadcast the proof holds equal, fails ``top_110``
in step 121. In r27 and r28 the draws caught as in r24 and r25, and ``make
mutant-proofs`` proved all ten cases on the mended RTL (r28, and r28b and r29b for the
grade's build).

Revision B
----------

The same testbench serves revision B. With ``+rev=b`` the model sorts each
segment with the copy of ``CONTROL.SIGNED`` taken when it starts, ``CONTROL``
bit 0 reads back, and every run applies the hole rule of the interface
description (Revision B, Scatter hole) cycle by cycle. The bench keeps its own
count of accepted beats, requires ``sc_valid`` low in the cycle after each
16th, and clears the count only when the core enters reset. Hole cycles are
left out of the first-offer latency, the full-rate check and ``sort_cycles``.
A record counts for ``record_latency_max`` when its predecessor left the port,
holes left out, in time for it to be offered at the limit. ``+rev=hole``
applies the hole rule alone, with bit 0 reserved, for the copy that carries
only the hole patch.

``designs/rsu_top_b.json`` runs the patched copy in ``build/rev_b/rtl`` (made
by ``make rtl-b``) with these runs, all with ``+rev=b``:

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=workload``
     - revision A's workload, printing also ``sort_cycles_raw`` and
       ``hole_cycles`` for the measured segment
   * - ``test=signed``
     - ``CONTROL`` written and read back with its reserved bits set, then
       signed sorts of keys at and next to 0x80000000, 0x7FFFFFFF, 0xFFFFFFFF
       and 0, of keys whose top digits are 0x7F, 0x80, 0xFF and 0x00 with few
       low values, at N = 1 to 5 and up to 3001, load latencies 1 to 40, then
       the same keys unsigned
   * - ``test=signed_switch``
     - ``SIGNED`` inverted while pass 0, 1, 2, 3 and 4 of a segment runs, with
       the next segment queued, so that the running one keeps its mode and the
       next takes the new one; a segment pushed under ``HOLD`` takes the value
       at its start, not at its push
   * - ``test=hole``
     - with ``sc_ready`` held high, sizes chosen from the count so that holes
       follow full and partial last beats of a pass and the first beat of a
       pass, short segments back to back, a full FIFO and a released backlog;
       then ``sc_ready`` toggling at random and in bursts. The run fails unless
       the holes landed where planned and some holes had the grant high
   * - ``test=reset_hole``
     - ``rst_n`` alone and ``rst_reg_n`` alone with the count stopped between
       4 and 10, each followed by an access in the first cycle after it and a
       backlog released so that the next hole must come at 16 after ``rst_n``
       and at the remaining count after ``rst_reg_n``; ``SIGNED`` cleared by
       ``rst_n`` and kept through ``rst_reg_n``; both resets again with beats
       flowing
   * - ``test=backpressure`` (seeds 1 and 2), ``test=sizes`` followed by
       ``test=digits``, ``test=reset_core`` followed by ``test=reset_reg``,
       ``test=registers``, ``test=queue``, ``test=reset_restart``
     - revision A's runs, under the hole rule. ``+then=NAME`` runs a second
       test in the same run once the first has ended and the unit is idle,
       since the sign-off bench takes twelve runs at most; revision A's
       ``backpressure`` seed 3 and ``latency`` are left out

Before ``+then`` (r08), the twelve runs left out ``digits`` and
``reset_reg``, and sign-off's mutants of revision B had four survivors that
revision A's draw did not have: the register reset's synchronizer stuck
deasserted, bit 13 of a lane's bucket count, all four lanes hitting one
bucket, and the register port's answer taken in any state. r12 runs them.

The twelve runs of r08 (before ``+then``) were run on the patched copy, and also on revision A's RTL and on
a copy of the patched RTL whose hole does not hold the output register and the
prefetch buffer. On revision A eleven runs fail, at the first hole or at the
first ``CONTROL`` read. ``test=reset_restart`` passes there, because its passes
have 16 beats, so every hole falls after a pass's last beat with nothing
waiting. Without the hold eleven runs fail on a lost beat or a hung pass.

Each change alone
-----------------

Each change of revision B alone is a variant that may ship, and each is
signed off in full like revision B. ``designs/rsu_top_hole.json`` runs the
copy with the hole patch alone (``build/rev_hole/rtl``) under ``+rev=hole``:
``workload``, ``hole``, ``reset_hole`` and revision A's runs but ``latency``
and ``backpressure`` seed 3, under the hole rule; the hole goal holds
``hole_cycles`` to 256.

``designs/rsu_top_keys.json`` runs the copy with the signed-key patch alone
(``build/rev_keys/rtl``) under ``+rev=keys``: ``CONTROL.SIGNED`` is read back
and applied as in revision B, and the hole rule is off, as in revision A. Its
twelve runs are ``workload``, ``signed``, ``signed_switch``, ``registers`` and
revision A's other runs, with ``digits`` after ``sizes`` and ``reset_reg``
after ``reset_core`` (``+then``), since the sign-off bench takes twelve runs at
most. The seeds are those of revision A's and revision B's runs. Release 1.5
ran revision A's runs but ``registers`` under ``+rev=a`` on this copy, since the
bench then had no such mode.

Two checks of the project stand beside it, and both run in CI:

* ``make keys-mode-fail-once`` runs ``+rev=keys`` with ``test=signed`` and
  ``test=registers`` on the copy, where both must pass, and on revision A's
  RTL, where ``CONTROL`` bit 0 is reserved and both must fail: the mode is seen
  to fail on a bad input.
* ``make keys-mutants``: sign-off's mutant draw of this variant has no mutant
  in the lines that the patch adds. Each case in ``tests/cases/keys_*.sed``
  changes one of them in a copy of the RTL (the sign inversion stuck at 0, stuck
  at 1 and lost in one lane; the write of ``CONTROL.SIGNED`` stuck at 0 and taken
  from the wrong bit; its read stuck at 0; its reset lost; the segment's sign
  taken in every cycle instead of at the start), and all twelve runs run on
  each; at least one must fail, after all have passed on the unchanged copy.
  ``make keys-mutants-fail-once`` gives it a case that no run can see (the
  segment's sign reset to 1, which every start loads again before a pass reads
  it) and requires it to be reported as a survivor. These runs are in the
  project's simulator, in four states; sign-off's bench runs in two.

In release 1.6's run (r22, ``7c801a1``), sign-off of ``rsu_top_keys`` passed
its bench (12 of 12 runs), gate simulation (24 of 24), coverage (658 of 658
lines, 267 of 267 branches) and mutants (30 of 30, and 18 of 20 in control
logic; the two survivors are revision A's proved 96 and 99, and none of the
draw lies in the patch's lines); ``make keys-mode-fail-once`` showed both
tests passing on the copy and failing on revision A's RTL (``register 04
read 00000000, expected 00000001``), and ``make keys-mutants`` caught all eight
cases, ``keys_segment_start_stuck1`` by ``signed_switch`` alone and the
sign inversion's cases by ``signed`` and ``signed_switch``.

The 1.12 GHz grade
------------------

The grade is judged by the same bench. Its design files
(``designs/rsu_top_fast.json`` and ``designs/rsu_slice_fast.json``) hold
revision A's twelve runs unchanged, each with ``+period_ns=0.893``, and the
slice's own bench runs the same way. The grade's RTL is revision A's, so the
mutant proofs and the four-state check hold for it as they are. The other own
checks run on its layout (``make RSU_GRADE=fast checks``).

Own checks
----------

Beside the sign-off command, the project runs a scan shift through every
chain at both levels, a four-state simulation from power-up with ``rst_n``
released first, in which no control output is unknown after reset and the
core's registers read 0, flat timing across the hierarchy, the target checks
of the floorplan (utilization, channels, SLVT share, spare cells and their
reach), and the mutant proofs. Revision B gets the same checks on its own
layout and patched RTL (``make checks-b``), with spare coverage counted over
the spares left after its ECOs, and each change alone gets them too but the
mutant proofs, which are of revision A's RTL (``make checks-hole`` and ``make
checks-keys``). Each of the three has a check of its M1 and V1 masks against
revision A (``make frozen-m1``): no M1 wire changes, and no V1 cut (VIA12 or
the grid's via1 arrays) comes, goes or moves, in regular and special wiring
alike. ``make via12-causes`` sorts any VIA12 that differs by the pin it lands
on and that pin's nets before and after; it gave the breakdown of the 171
nets that sign-off's frozen comparison found changed in r14, before revision
A's spares were via-ready (r17).

Each of these checks is run once on an input that it must reject (``make
checks-fail-once``, ``make frozen-m1-fail-once`` and ``make
spare-map-fail-once``): flat timing with a 400 ps setup margin, a scan chain
with a cut link, RTL with a lost reset, a slice with half its small cells
gone, a channel widened, an SLVT-heavy top, half the spare groups removed, the
hole's spare group three AO22 short of twice the hole's, a drop split over
the top's share, a mutant proof of a wrong write stage, an added M1 wire, a
moved VIA12 (rejected by both ``frozen_m1.py`` and ``via12_causes.py``) and a
spare input moved off its tie. The scan-chain trace follows the clock
inverters (``CKINV*``) that timing repair placed on a chain in the grade's
slice, and still rejects the cut chain (r16).
