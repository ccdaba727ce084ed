r26: CI with coverage, the slice's mutants and revision B's benches
===================================================================

Until ``e9cca34``, ``make ci`` ran the top's sign-off with ``--only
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

One clean clone of ``a206f6e`` ran ``.ci/run`` with an empty HOME, as CI runs
it, at ``-j 4``. It ended with status 0 in 896 s, within the 20-minute aim, so
nothing asked for is left out. The machine was shared with other work (load
average 3.1 to 9.3 over the run), so CI alone on its 15 cores should take
less. Each part's time is taken from the end of the part before it.

.. list-table::
   :header-rows: 1

   * - Part
     - Before (r25, ``fcb4ff9``)
     - r26 (``a206f6e``)
   * - Top: lock, design, bench, mutants, and now coverage
     - lock, design, bench, mutants
     - 393 s
   * - Slice: lock, design, and now bench, coverage, mutants
     - lock, design
     - 204 s
   * - Revision B's bench
     - not run
     - 48 s
   * - The hole alone's bench
     - not run
     - 46 s
   * - Signed-key mode and mutants, with the fail-once case
     - run
     - 69 s
   * - Slice synthesis and global placement, equivalence, early sign-off
     - run
     - 136 s
   * - Whole of ``.ci/run``
     - 559 s
     - 896 s

Run alone at ``-j 4`` on ``c0c5b36`` (machine shared, load 4 to 11), the
added checks took 39 s for the top's coverage, 37 s, 41 s and 123 s for the
slice's bench, coverage and mutants, and 36 s and 37 s for the benches of
revision B and the hole alone. The top's four checks before took 357 s.
Within one sign-off run, bench, coverage and mutants overlap, so coverage
adds less than its own time.

Results
-------

From the run's log and reports:

.. code-block:: text

   signoff run signoff/rsu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j 4
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 390 s
   lines: 100 % (at least 90), 650 of 650 covered
   branches: 100 % (at least 90), 262 of 262 covered
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

   signoff run signoff/rsu_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice -j 4
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 202 s
   lines: 100 % (at least 90), 118 of 118 covered
   branches: 100 % (at least 90), 41 of 41 covered
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

   signoff run signoff/rsu_top_b.toml --only lock,design,bench --out build/signoff/ci_top_b -j 4
   PASS  bench        16 of 16 items passed, 46 s
   figures: bench_record_latency_max=11 bench_sort_cycles=5468 bench_sort_records=4096 bench_sort_cycles_raw=5723 bench_hole_cycles=255

   signoff run signoff/rsu_top_hole.toml --only lock,design,bench --out build/signoff/ci_top_hole -j 4
   PASS  bench        16 of 16 items passed, 44 s
   figures: bench_record_latency_max=11 bench_sort_cycles=5468 bench_sort_records=4096 bench_sort_cycles_raw=5723 bench_hole_cycles=255

The slice's four runs of its own bench passed without a mutant, as the
mutant check requires before it draws.

The slice's draw leaves three survivors, each within the bars and each with
a proof in ``make mutant-proofs``, as the top's survivors are accepted:

.. code-block:: text

   note: survivor 6 (all): rtl/rsu_offset_table.sv:67: u_offset_table.prefix_write stuck at 1 in 'prefix_write & (prefix_bucket == 6'(b))', in the logic of u_offset_table.g_bucket[36].prefix_load
   note: survivor 91 (control): rtl/rsu_offset_table.sv:71: '|hit' stuck at 1 in 'reset_core | base_load | prefix_load | (|hit)', in the logic of u_offset_table.g_bucket[26].u_bucket_gate.enable
   note: survivor 92 (control): rtl/rsu_hist_lane.sv:78: 'reset_core | hit' stuck at 1, in the logic of g_lane[0].u_lane.u_stage_gate.enable

``slice_6`` with ``slice_order``, ``slice_91`` and ``slice_92`` were run again
on ``c0c5b36`` and all four proved (23 s, 3 s, 12 s and 1 s). The slice's RTL
is unchanged since r25. The top's survivors are 25, 96, 99 and 109, whose
notes give the changes that ``top_25``, ``top_96``, ``top_99`` and ``top_110``
prove (for 109 the note names slice 1's copy of the digit unit, not the lane).
r24 and r25 drew the last three as 97, 100 and 110, so the register port
change of ``c0c5b36`` moved the draw. These proofs were not run again here.

Not run
-------

* The mutant proofs are not part of ``make ci``. A new survivor within the
  bars passes CI, at either level, and is seen only in the run's notes.
* The lock check is N/A in a clean clone, since the locked files that it
  compares are not part of the checkout.
* The benches of revision B and of the hole alone run on the RTL only. Their
  coverage and mutants, and the signed-key change alone's sign-off bench,
  stay in ``make signoff``.
