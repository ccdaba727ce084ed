r22: the signed-key change alone in its own bench mode; release 1.6
===================================================================

One clean clone of ``7c801a1`` with an empty ``build/`` ran, in two chains
side by side: ``make signoff SIGNOFF_FLAGS=--record`` (status 0, 3,346 s),
``make -k -j 3 release`` (status 0, 2,294 s), ``make handoff`` (status 0,
230 s), ``make checks-fail-once frozen-m1-fail-once spare-map-fail-once
keys-mode-fail-once keys-mutants keys-mutants-fail-once`` (status 0, 221 s);
and ``make signoff-fast SIGNOFF_FLAGS=--record`` (status 2, 3,445 s), ``make
release-fast`` (status 2, 2,979 s), ``make handoff-fast`` (status 0, 161 s).

What changed
------------

The testbench has a fourth revision, ``+rev=keys``: ``CONTROL.SIGNED`` as in
revision B, the hole rule off as in revision A. Its diff is 8 lines in and 5
out (the selection, two messages, the header). ``designs/rsu_top_keys.json``
runs ``workload``, ``signed``, ``signed_switch``, ``backpressure`` seeds 1 to
3, ``sizes`` then ``digits``, ``latency``, ``reset_core`` then
``reset_reg``, ``registers``, ``queue`` and ``reset_restart`` under it. The
layouts, RTL and constraints are unchanged.

Results
-------

* ``rsu_slice``, ``rsu_top``, ``rsu_top_b``, ``rsu_top_hole`` and
  ``rsu_top_keys``: SIGNOFF PASS, and each release bar SIGNOFF PASS. Every
  figure in each report equals r21's but the RTL simulation time;
  ``make signoff``'s record left ``runs/signoff.csv`` unchanged.
* ``rsu_top_keys`` bench: 12 of 12 runs pass, ``signed``, ``signed_switch``
  and ``registers`` among them; the runs that r21 ran under ``+rev=a`` give
  the same cycle counts (workload 5,537 sort cycles, 5,887 in all). Gate
  simulation 24 of 24; mutants 30 of 30 and 18 of 20, survivors 96 and 99
  (revision A's proved pair).
* The benches of revision A, revision B and the hole alone: the same runs
  pass with the same cycle and segment counts as r21 (36 of 36 runs
  compared in the development build, which ran the same bench).
* Grade: ``rsu_slice_fast`` and ``rsu_top_fast`` SIGNOFF PASS with release
  bars; ``rsu_top_b_fast`` SIGNOFF OPEN on the frozen comparison alone (1
  VIA12, rows in ``signoff/pending``), its release bar FAIL on that item
  alone; ``rsu_top_hole_fast`` PARTIAL (lock, equivalence, frozen only), as
  in r21.
* Fail-once: every check rejected its bad input; the keys mode fails
  ``signed`` and ``registers`` on revision A's RTL; ``keys-mutants`` caught
  its eight cases and reported the unseeable case as a survivor.

Excerpts: ``runs/signoff/r22_*.txt``.
