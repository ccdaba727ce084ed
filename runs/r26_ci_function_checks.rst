r26: CI with coverage, the slice's mutants and revision B's benches
===================================================================

Until ``ff034e4``, ``make ci`` ran the top's sign-off with ``--only
lock,design,bench,mutants`` and the slice's with ``--only lock,design``.
Coverage never ran on a landing, nor did the slice's own bench, the slice's
mutant draw or the benches of revision B and of the hole alone, so a
regression in any of them showed only in ``make signoff``.

The top and the slice now run ``--only lock,design,bench,coverage,mutants``.
The slice's own bench (``tb/rsu_slice_tb.sv``, one run for each slice index)
is an extra bench, which sign-off runs within coverage and mutants and not in
its bench check, so it comes in through those two. ``make bench-b`` and
``make bench-hole`` make the patched RTL and run ``--only lock,design,bench``
of ``signoff/rsu_top_b.toml`` and ``signoff/rsu_top_hole.toml``, each into its
own folder under ``build/signoff``.

The run
-------

One clean clone of ``6c5fb6a`` ran ``.ci/run`` with an empty HOME, as CI runs
it, at ``-j 4``. It ended with status 0 in 809 s, within the 20-minute aim, so
nothing asked for is left out. The release run r27 ran on the machine at the
same time, so CI alone should take less. The function checks' own times, as
sign-off printed them:

.. list-table::
   :header-rows: 1

   * - Part
     - Before (r25's dry run of ``fcb4ff9``)
     - ``6c5fb6a``
   * - Top: lock, design, bench, mutants, and now coverage
     - lock, design, bench, mutants
     - bench 65 s, coverage 64 s, mutants 334 s (the three overlap)
   * - Slice: lock, design, and now bench, coverage, mutants
     - lock, design
     - bench 102 s, coverage 102 s, mutants 175 s
   * - Revision B's bench
     - not run
     - 41 s
   * - The hole alone's bench
     - not run
     - 41 s
   * - Whole of ``.ci/run``
     - 559 s
     - 809 s

Run alone at ``-j 4`` on the mended RTL ahead of the bench tests, with the
machine shared, the added checks took 39 s for the top's coverage, 37 s, 41 s
and 123 s for the slice's bench, coverage and mutants, and 36 s and 37 s for
the benches of revision B and the hole alone.

Results
-------

From the run's log and reports:

.. code-block:: text

   signoff run signoff/rsu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j 4
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 334 s
   lines: 100 % (at least 90), 650 of 650 covered
   branches: 100 % (at least 90), 262 of 262 covered
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

   signoff run signoff/rsu_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice -j 4
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 175 s
   lines: 100 % (at least 90), 118 of 118 covered
   branches: 100 % (at least 90), 41 of 41 covered
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

   signoff run signoff/rsu_top_b.toml --only lock,design,bench --out build/signoff/ci_top_b -j 4
   PASS  bench        16 of 16 items passed, 41 s
   figures: bench_record_latency_max=11 bench_sort_cycles=5468 bench_sort_records=4096 bench_sort_cycles_raw=5723 bench_hole_cycles=255

   signoff run signoff/rsu_top_hole.toml --only lock,design,bench --out build/signoff/ci_top_hole -j 4
   PASS  bench        16 of 16 items passed, 41 s
   figures: bench_record_latency_max=11 bench_sort_cycles=5468 bench_sort_records=4096 bench_sort_cycles_raw=5723 bench_hole_cycles=255

The slice's four runs of its own bench passed without a mutant, as the
mutant check requires before it draws.

The slice's draw leaves three survivors, each within the bars and each with
a proof in ``make mutant-proofs``, as the top's survivors are accepted:

.. code-block:: text

   note: survivor 6 (all): rtl/rsu_offset_table.sv:67: u_offset_table.prefix_write stuck at 1 in 'prefix_write & (prefix_bucket == 6'(b))', in the logic of u_offset_table.g_bucket[36].prefix_load
   note: survivor 91 (control): rtl/rsu_offset_table.sv:71: '|hit' stuck at 1 in 'reset_core | base_load | prefix_load | (|hit)', in the logic of u_offset_table.g_bucket[26].u_bucket_gate.enable
   note: survivor 92 (control): rtl/rsu_hist_lane.sv:78: 'reset_core | hit' stuck at 1, in the logic of g_lane[0].u_lane.u_stage_gate.enable

The slice's RTL is unchanged since r25. The top's survivors are 25, 96, 99
and 109, whose notes give the changes that ``top_25``, ``top_96``, ``top_99``
and ``top_110`` prove (for 109 the note names slice 1's copy of the digit
unit, not the lane); r24 and r25 drew the last three as 97, 100 and 110, and
the register port's mend moved the draw. ``make mutant-proofs`` on the mended
RTL proved all ten cases (r27).

Not run
-------

* The mutant proofs are not part of ``make ci``. A new survivor within the
  bars passes CI, at either level, and is seen only in the run's notes.
* The benches of revision B and of the hole alone run on the RTL only. Their
  coverage and mutants, and the signed-key change alone's sign-off bench,
  stay in ``make signoff``.
