r13: release run of commit 1afddd0 from an empty build
======================================================

A clean clone of commit ``1afddd0`` (r10's layout files, r12's bench) with an
empty ``build/`` ran ``make signoff`` and then ``make -k -j 3 release``, with
8 threads for the layout and 4 sign-off jobs, on a 15-core machine. ``make
signoff`` rebuilt both levels to GDS, revision B and the hole alone by their
ECO scripts, and ran the sign-off of every level and ``make checks`` and
``make checks-b`` (44 items, all PASS). It ended with status 0 in 37 min 52 s;
the release bars took 15 min 42 s and ended with status 2, since revision B's
frozen item fails the release bar.

Every figure of the slice, revision A and the hole alone equals r10's; revision
B's equal r10's but for its coverage and mutants, which are r12's (branches
100%, mutants 100% and 90%). The record check of each level passed.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
     - Excerpt
   * - ``rsu_slice``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS
     - ``signoff/r13_rsu_slice.txt``, ``signoff/r13_release_rsu_slice.txt``
   * - ``rsu_top`` (revision A)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS
     - ``signoff/r13_rsu_top.txt``, ``signoff/r13_release_rsu_top.txt``
   * - ``rsu_top_b`` (revision B)
     - SIGNOFF OPEN, 30 checks passed, frozen open on the ``tool:`` row
     - SIGNOFF FAIL: frozen, layer/M1, 171 changes, all VIA12
     - ``signoff/r13_rsu_top_b.txt``, ``signoff/r13_release_rsu_top_b.txt``
   * - ``rsu_top_hole`` (the hole alone)
     - SIGNOFF PARTIAL: equivalence passes, frozen open on the ``tool:`` row
       (layer/M1, 75 changes, all VIA12); no other check is run
     - not run
     - ``signoff/r13_rsu_top_hole.txt``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Revision A
     - Revision B
   * - Setup slack, SS
     - +26.1 ps
     - +28.7 ps, ``sc_ready`` to a lane's output clock gate
     - +22.7 ps, ``sc_ready`` to ``prefetch_count[0]``
   * - Hold slack, FF
     - +12.2 ps
     - +11.6 ps
     - +11.6 ps
   * - Flat timing with the slices
     - \-
     - setup +31.1 ps (SS), hold +29.3 ps (SS), +11.6 ps (FF)
     - setup +24.4 ps (SS), hold +25.0 ps (SS), +11.3 ps (FF)
   * - Static IR drop, worst rail
     - 0.792%
     - 1.448% (2.240% with the slice's)
     - 1.447% (2.239%)
   * - Power, TT, workload
     - 8.24 mW
     - 49.40 mW
     - 49.30 mW
   * - Mutants caught, all and control
     - 96.7% and 90%
     - 100% and 90%
     - 100% and 90%
   * - Goals
     - die 4,698 um2
     - die 33,510 um2; 5,537 cycles for N = 4096; latency 10 cycles
     - die 33,510 um2; 5,468 cycles; latency 11 cycles; 255 hole cycles

Run on r10's build, not in this run: ``make checks-fail-once``, ``make
frozen-m1-fail-once``, ``make spare-map-fail-once`` (each check rejected its
bad input) and ``make handoff`` (every view, and a spare map with 110 cells
used by revision B and no fault). The CI command (``.ci/run`` with an empty
``HOME`` on a clean clone of ``1afddd0``) passed in 5 min 26 s.

Open
----

* Revision B is not signed off: sign-off 1.6d, run again here, counts each
  VIA12 that the ECO adds or moves on a cell pin as an M1 change. No M1 shape
  changed (``make frozen-m1``: 457 VIA12 added and 353 removed, each inside a
  cell's M1 pin). The rows stay in ``signoff/pending``.
