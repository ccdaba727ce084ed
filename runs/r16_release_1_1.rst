r16: release 1.1, release run of commit 3beacf7
===============================================

Release 1.1 adds the 1.12 GHz grade of revision A (``rsu_slice_fast`` and
``rsu_top_fast``) to release 1.0, at commit ``3beacf7``. Its release run has
two parts, each a clean clone with an empty ``build/``, 8 threads for the
layout and 4 sign-off jobs on a 15-core machine:

* Commit ``c9e3282``: ``make signoff``, ``make -k -j 3 release``, ``make
  handoff`` and the fail-once checks for the 1.06 GHz levels, and beside
  them ``make signoff-fast``, ``make release-fast`` and ``make
  handoff-fast``. ``3beacf7`` differs from it only in the recipe of the
  grade's sign-off, so the 1.06 GHz part stands for ``3beacf7``.
* Commit ``3beacf7``: ``make signoff-fast``, ``make release-fast`` and
  ``make handoff-fast`` again, because in ``c9e3282`` the grade's sign-off
  laid out revision B's ECOs under ``-j 2``, where the flow merged the GDS
  before its report had written the DEF, and both ECO variants stopped.
  ``3beacf7`` lays them out alone first.

1.06 GHz levels (commit c9e3282)
--------------------------------

``make signoff`` ended with status 0 in 36 min 23 s, the release bars in
16 min 16 s with status 2 (revision B's frozen item fails its bar), ``make
handoff`` with status 0 in 1 min 41 s, and ``make checks-fail-once
frozen-m1-fail-once spare-map-fail-once`` with status 0: every check rejected
its bad input, the scan-chain trace (now following ``CKINV*``) among them.
Every figure of every level equals r14's; the excerpts differ only in their
paths. ``make checks`` and ``make checks-b`` gave 44 items, all PASS, and the
mutant proofs 14 of 14.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
   * - ``rsu_slice``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS
   * - ``rsu_top`` (revision A)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS
   * - ``rsu_top_b`` (revision B)
     - SIGNOFF OPEN, frozen open on the ``tool:`` row
     - SIGNOFF FAIL: frozen, layer/M1, 171 changes, all VIA12
   * - ``rsu_top_hole``
     - SIGNOFF PARTIAL: equivalence passes, frozen open on the ``tool:`` row
     - not run

Excerpts: ``signoff/r16_rsu_*.txt`` and ``signoff/r16_release_rsu_*.txt``.

1.12 GHz grade (commit 3beacf7)
-------------------------------

``make signoff-fast`` ended with status 0 in 38 min 23 s. Every figure of
both grade levels equals r15's, and the record check passed at both.
``make release-fast`` ended with status 0 in 29 min 1 s, and ``make
handoff-fast`` with status 0 in 56 s. It wrote ``build/fast/handoff``: the
slice's GDS, LEF, netlist and Liberty at the slow, typical and fast corners,
and the top's GDS, LEF, netlist, Liberty and SPEF at the three corners and
SDC for ``func`` and ``shift`` (11 files).

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff-fast``
     - Release bars
   * - ``rsu_slice_fast``
     - SIGNOFF PASS, 29 checks passed: setup +18.3 ps, hold +9.5 ps (FF)
     - SIGNOFF PASS
   * - ``rsu_top_fast``
     - SIGNOFF PASS, 30 checks passed: setup +42.6 ps, hold +11.3 ps (FF),
       port skew 26.5 ps, 52.55 mW (est.)
     - SIGNOFF PASS
   * - ``rsu_top_b_fast`` (revision B's scripts on the grade's top)
     - SIGNOFF PARTIAL: equivalence and timing pass (setup +36.9 ps, hold
       +11.3 ps), frozen open on the ``tool:`` row (158 VIA12)
     - not run
   * - ``rsu_top_hole_fast``
     - SIGNOFF PARTIAL: equivalence passes, frozen open on the ``tool:`` row
       (71 VIA12)
     - not run

The grade's own checks (``make RSU_GRADE=fast checks``) all passed, with the
figures of r15, and ``make frozen-m1`` on the grade found no M1 wire changed
(424 VIA12 added and 326 removed for revision B, 259 and 211 for the hole).
Excerpts: ``signoff/r16_rsu_*_fast.txt`` and
``signoff/r16_release_rsu_*_fast.txt``.

The first part's grade run (``c9e3282``) gave the same figures for both
grade levels and passed their release bars, and its revision B variants
stopped as described above.

Open
----

* Revision B and the hole alone stay open on the frozen M1 ``tool:`` rows at
  1.06 GHz and on the grade's top.
* The grade's hold margins are thinner than 1.0's (slice +9.5 ps at FF, flat
  timing +10.6 ps at SS and +10.8 ps at FF).
