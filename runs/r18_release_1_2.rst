r18: release 1.2, release run of commit c62bf66
===============================================

Release 1.2 is revision A with via-ready spares at both levels and in the
1.12 GHz grade, revision B with every VIA12 of revision A kept, the hole
alone, and revision B on the grade's top. Its release run is one clean clone
of ``c62bf66`` with an empty ``build/``, 8 threads for the layout and 4
sign-off jobs on a 15-core machine, with two chains side by side (the
grade's started 7 minutes later, so that the two did not apply revision B's
RTL patches at once):

* ``make signoff SIGNOFF_FLAGS=--record``, ``make -k -j 3 release``, ``make
  handoff`` and ``make checks-fail-once frozen-m1-fail-once
  spare-map-fail-once``;
* ``make signoff-fast SIGNOFF_FLAGS=--record``, ``make release-fast`` and
  ``make handoff-fast``; and, since ``make checks`` of the grade stopped at
  flat timing, ``make -k RSU_GRADE=fast scan-flush four-state target-checks
  drop-split mutant-proofs`` after it in the same clone.

Sign-off
--------

``make signoff`` ended with status 0 in 46 min 34 s and the release bars with
status 0 in 19 min 36 s. ``make signoff-fast`` ended with status 2 in 44 min
23 s: revision B on the grade's top failed, and so did the grade's flat
timing.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Release bars
   * - ``rsu_slice``
     - SIGNOFF PASS, 28 checks passed: setup +26.0 ps, hold +12.4 ps (FF)
     - SIGNOFF PASS
   * - ``rsu_top`` (revision A)
     - SIGNOFF PASS, 29 checks passed: setup +21.0 ps (``sc_ready`` to a
       lane's output clock gate), hold +11.2 ps (FF), port skew 28.0 ps
     - SIGNOFF PASS
   * - ``rsu_top_b`` (revision B)
     - SIGNOFF PASS, 30 checks passed: frozen 7 of 7 (``layer/M1`` 0
       changes), setup +18.3 ps, hold +11.0 ps (FF), port skew 32.8 ps
     - SIGNOFF PASS
   * - ``rsu_top_hole``
     - SIGNOFF PARTIAL as run (lock, equivalence and frozen, all 3 PASS)
     - not run
   * - ``rsu_slice_fast``
     - SIGNOFF PASS, 28 checks passed: setup +16.3 ps, hold +9.4 ps (FF)
     - SIGNOFF PASS
   * - ``rsu_top_fast``
     - SIGNOFF PASS, 29 checks passed: setup +25.8 ps, hold +9.3 ps (FF),
       port skew 28.1 ps
     - SIGNOFF PASS
   * - ``rsu_top_b_fast`` (revision B on the grade's top)
     - SIGNOFF FAIL, 25 checks passed; failed: frozen (3 VIA12), routing (7
       router faults), drc (1, M3.S.6), parasitics (63 nets partial),
       electrical (one slew, 0.3365 ns against 0.32)
     - SIGNOFF FAIL (26 passed; frozen, routing, drc, parasitics,
       electrical fail)
   * - ``rsu_top_hole_fast``
     - SIGNOFF FAIL as run: frozen, 1 VIA12
     - not run

Excerpts: ``signoff/r18_*.txt``. Pictures: ``pictures/`` (the routed and
placed slice and top, and the grade's routed slice and top).

Before and after the via-ready spares
--------------------------------------

Revision A's figures in release 1.1 (r14 for 1.06 GHz, r16 for the grade)
and in release 1.2 (this run). Every level was laid out again, so all
figures move a little, not only by the landings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.1 / 1.2
     - Top 1.1 / 1.2
     - Grade slice 1.1 / 1.2
     - Grade top 1.1 / 1.2
   * - Setup, SS
     - +26.1 / +26.0 ps
     - +28.7 / +21.0 ps
     - +18.3 / +16.3 ps
     - +42.6 / +25.8 ps
   * - Hold, FF (SS)
     - +12.2 / +12.4 ps (+33.6)
     - +11.6 / +11.2 ps (+30.5)
     - +9.5 / +9.4 ps (+30.2)
     - +11.3 / +9.3 ps (+33.9)
   * - DRC, LVS, routing check
     - pass / pass
     - pass / pass
     - pass / pass
     - pass / pass
   * - Antenna
     - not applicable to ASAP7 in sign-off, both
     - as slice
     - as slice
     - as slice
   * - Spares: share and reach (target check)
     - 2.01%, 17.0 um / 2.01%, 17.0 um
     - 2.28%, 20.6 um / 2.20%, 20.9 um
     - 1.95%, 16.7 um / 1.95%, 16.7 um
     - 2.21%, 20.7 um / 2.17%, 21.2 um
   * - IR drop (est.)
     - 0.792% / 0.792%
     - 1.448% / 1.450%
     - 0.902% / 0.902%
     - 1.534% / 1.537%
   * - Power at TT (est.)
     - 8.24 / 8.24 mW
     - 49.40 / 49.73 mW
     - 8.72 / 8.72 mW
     - 52.55 / 52.67 mW
   * - Flat timing, SS setup / SS hold / FF hold (top rows)
     - \-
     - +31.1, +29.3, +11.6 / +24.2, +29.0, +6.9 ps
     - \-
     - +18.5, +10.6, +10.8 / +17.9, +21.1, -2.3 ps (missed)

Landings in this run: 296 spare outputs and 464 tied spare pins in the slice
(297 and 465 in the grade's), 392 and 668 at the top in both. Revision B's
routing at 1.06 GHz kept the cuts of 1,612 pins (228 others have none of
their own: pins reached on M2 shapes and the slices' pins); 6 pins gave
theirs up and were reached again at the same points; the hole alone kept 686
and gave up 1, reached again at the same point. ``make frozen-m1``: 0 of 45,415 V1 cuts changed for revision B
and for the hole alone; on the grade's top 3 of 46,513 and 1.

Hand-off and fail-once checks
-----------------------------

``make handoff`` wrote the slice's GDS, LEF, netlist and Liberty at three
corners (6 files) and revision A's and revision B's tops each with GDS, LEF,
netlist, Liberty and SPEF at three corners and SDC for ``func`` and
``shift`` (11 files each), then stopped with status 2 in 2 min 3 s at the
spare map: it counted every spare output on its via-ready landing's net as
used. With the map's fix (``scripts/spare_map.tcl``, the commit after
``c62bf66``) copied into the clone, ``make spare-map spare-map-fail-once``
passed: slice 296 cells and top 392, none used; revision B 111 used, 0
faults; the fail-once case still rejected.

``make checks-fail-once frozen-m1-fail-once spare-map-fail-once`` ended with
status 0 in 3 min 7 s: every check rejected its bad input, among them an
added M1 wire and a moved VIA12 (rejected by ``frozen_m1.py`` and by
``via12_causes.py``). The grade's remaining checks (scan flush 6 and 32
chains, four-state 2,551 samples, target checks, drop split 2.440% in all,
and the mutant proofs) passed with status 0 in 4 min 45 s.

``make release-fast`` ended with status 2 in 49 min 23 s (revision B on the
grade's top fails its bar), and ``make handoff-fast`` with status 0 in 2 min:
``build/fast/handoff`` holds the grade's slice (6 files) and its revision A
and revision B tops (11 files each).

After this run, the frozen items of revision B and the hole alone on the
grade's top were put into ``signoff/pending`` with their counts and cause
(no ``tool:`` rows); r18's run had an empty pending list.
