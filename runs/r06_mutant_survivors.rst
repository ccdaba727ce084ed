r06: the six mutant survivors, a slice bench and proofs
=======================================================

r05 left six mutants of the sign-off draw alive, each with an argument and no
proof: slice 6, 91, 92 and 105, and top 96 and 99. The draw was run again at
commit ``3b7a7de`` (``signoff run signoff/rsu_slice.toml --only mutants`` and
the same for the top, 4 threads) and gave the same six. The design was not
changed. The figures after the work are from commit ``6dab8c9``.

Why the bench missed them
-------------------------

The slice is tested where it stands, inside the top's bench, which may only
look at the top's ports. None of the six changes a top port:

* 105 makes ``total`` load the running prefix on every bucket of a scan. The
  slice's ``total`` port then moves while a scan runs, but the chain uses
  the totals only after every slice's ``done``.
* 6 loads bucket 36 with a stale prefix while the clear walks past it. With
  free slice inputs a scatter vector to bucket 36 after a clear and before a
  scan shows it at ``addr_data``, but the top never sends one.
* 91, 92 and 96 open a clock gate in more cycles. The extra loads put the same
  value back (91) or fill registers that are read only under a valid bit
  (92, 96).
* 99 keeps ``finish_ready`` high in IDLE after a completion, where nothing
  reads it.

So 105 needs a check of the slice's own port, and the other five need proofs.

The slice bench
---------------

The specification said that ``total`` is held "until the next scan starts",
which 105 obeys. The RTL holds it until the scan's ``done``, so the slice's
port table now says that ``total`` changes only on the edge that raises
``done`` at the end of a scan, and is 0 after a reset.

``tb/rsu_slice_tb.sv`` drives one slice alone, in the top's order, and checks
``done`` timing, ``total`` in every cycle and the destination of every owned
lane against a model of the offsets. It runs four times (one slice index
each, 6,200 cycles, well under a second) as an ``[[extra_bench]]`` of
``signoff/rsu_slice.toml``. It passes on the RTL and fails on 105 at the
first scan:

.. code-block:: text

   BENCH ERROR at cycle 644: total 0006, expected 0000
   BENCH ERROR at cycle 645: total 000e, expected 0000

Sign-off then lists 105 as caught by ``rsu_slice_tb.seed=3``.

Equivalence checker
-------------------

Each mutant was first written into a copy of the RTL by its sed case
(``tests/cases/mutant_NAME.sed``), synthesized and checked against the RTL
register by register by the equivalence checker, through the make target that
the tool notes list (at the slice for the slice's mutants and 96, at the
sequencer for 99). None was proved:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Points that differ
   * - 6
     - not equivalent
     - 17, the data of bucket 36's register (a true difference with free
       slice inputs, see above)
   * - 91
     - inconclusive, also with clock gates taken as enables
     - the enable pin of bucket 26's clock gate
   * - 92
     - not equivalent
     - the enable pins of the four lanes' write-stage clock gates
   * - 96
     - not equivalent
     - the enable pin of ``u_vector_gate``
   * - 99
     - inconclusive
     - the data of ``finish_ready``
   * - 105
     - not equivalent
     - 16, the data of ``total``

The checker compares a clock gate's enable as a point and a register's next
state as a function, and these mutants change exactly those.

Output proofs
-------------

``scripts/mutant_proof.tcl`` reads the unit and its mutated copy side by
side, starts both from zeros, runs gated clocks on the clock's own edges
(``clk2fflogic``, the clock is a free input) and cuts each SRAM out at the
pins that count: read address only while reading, write address, mask and
masked data only while writing. Those pins are compared and the read data is
shared, which is sound because the macro's words and read data depend on
nothing else. Equal registers are merged by induction (``&scorr``) and PDR
proves the rest. ``make mutant-proofs`` runs the seven cases in about four
minutes:

.. code-block:: text

   mutant_proof: slice_91 PROVED, 0 registers left after merging (1 s)
   mutant_proof: slice_92 PROVED, 169 registers left after merging (0 s)
   mutant_proof: slice_6 PROVED, 2828 registers left after merging (5 s)
   mutant_proof: slice_order PROVED, 57 registers left after merging (3 s)
   mutant_proof: top_96 PROVED, 1198 registers left after merging (17 s)
   mutant_proof: table_lanes PROVED, 2791 registers left after merging (3 s)
   mutant_proof: top_99 PROVED, 358 registers left after merging (167 s)

.. list-table::
   :header-rows: 1

   * - Case
     - What is proved
     - Inputs
   * - ``slice_91``
     - ``rsu_offset_table`` and its mutant give the same outputs in every
       cycle
     - all free
   * - ``slice_92``
     - ``rsu_hist_lane`` and its mutant give the same ``scan_count`` and SRAM
       pins, so the mutant may stand in any lane, lane 0 among them
     - all free
   * - ``top_99``
     - ``rsu_sequencer`` and its mutant give the same outputs
     - all free
   * - ``top_96``
     - ``rsu_slice`` and its mutant give the same outputs and SRAM pins, with
       the offset table cut out and its inputs compared, except the digit and
       rank of lanes that do not scatter
     - all free
   * - ``table_lanes``
     - two copies of ``rsu_offset_table`` that differ only in the digit and
       rank of lanes that do not scatter give the same outputs
     - all free
   * - ``slice_6``
     - ``rsu_offset_table`` and its mutant give the same outputs while no
       vector scatters when bucket 36 may hold a stray prefix (the scan's
       bucket was 36 without its write since the last write of 36)
     - free, scatter held at 0 while the prefix is stray
   * - ``slice_order``
     - in one slice, no scattering vector meets a stray prefix of bucket 36
     - free, with the controls in the order below

Together ``top_96`` and ``table_lanes`` prove that 96 changes no slice output,
and so no top output, whatever drives the slice. ``slice_6`` and
``slice_order`` prove 6 under the order in which the top sends a slice its
controls, which the specification now states: a clear or a scan only when the
slice is idle, and ``bc_scatter`` at 0 from a reset or a clear until a later
scan has raised ``done``. The proof needed the first half of that rule. With
only the second, PDR found a trace of 134 cycles in which a clear was sent
while a scan's ``done`` was still on its way, counted as the clear's, and a
scan then began just as the clear ended, with bucket 36 not yet reloaded.

Two earlier attempts on the whole slice (96, and 6 with the order as inputs)
were stopped undecided after 739 s and 1,246 s, with thousands of registers
left for PDR after merging. Cutting the offset table out and proving it apart
took them to seconds. ``slice_105`` fails, as it should, in step 7,
and ``checks-fail-once`` now gives the driver a write stage without the hit
in its enable, which fails in step 1.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before (``3b7a7de``)
     - After (``6dab8c9``)
     - After, own bench alone (release)
   * - ``rsu_slice``
     - all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - ``rsu_slice``
     - control
     - 17 of 20 (85%)
     - 18 of 20 (90%)
     - 17 of 20 (85%)
   * - ``rsu_top``
     - all
     - 30 of 30, 1 proved equivalent
     - 30 of 30, 1 proved equivalent
     - the same
   * - ``rsu_top``
     - control
     - 18 of 20, 1 proved equivalent
     - 18 of 20, 1 proved equivalent
     - the same

The slice's report after the change:

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   note: control: 85.0% by the design's own bench alone, which is what binds at a release

Every bar passes (85% of all, 70% of control). ``--only design,bench`` passes
at both levels after the change, with the twelve runs unchanged, and slice
coverage stays at 100% of lines and branches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
   * - slice 6
     - proved under the slice's control order (``slice_6``, ``slice_order``)
   * - slice 91
     - proved (``slice_91``)
   * - slice 92
     - proved (``slice_92``)
   * - slice 105
     - killed by the slice bench, ``rsu_slice_tb`` with ``+seed=3``
   * - top 96
     - proved (``top_96``, ``table_lanes``)
   * - top 99
     - proved (``top_99``)

Not run or open
---------------

* Sign-off still counts 6, 91, 92, 96 and 99 as survivors. Its own proof
  found the miter's output asserted in frame 0 for 91, 92 and 96, whose only
  change is a clock-gate enable, and stopped at its limit of 8 frames for 6
  and 99. The proofs above are the project's own and do not enter its figures.
* The slice bench does not count at a release, where 105 is a survivor again
  and the slice's control draw stays at 17 of 20.
* That the top keeps the slice's control order is argued from the sequencer
  (CLEAR and SCAN wait for every slice's ``done``, and scatter passes begin
  only after LOAD), not proved.
* The proofs use the project's model of the clock-gating cell and start from
  zeros, as sign-off's do. Gate-level simulation was not run in this work.
