r11: release run of revision A and B from an empty build
========================================================

A clean clone of commit ``3ccb10b`` (r10's files) with an empty ``build/``
ran ``make signoff`` and then ``make -k -j 3 release``, with 8 threads for the
layout and 4 sign-off jobs, on a 15-core machine. ``make signoff`` rebuilt
both levels to GDS, revision B and the hole alone by their ECO scripts, and
ran the sign-off of every level and ``make checks`` and ``make checks-b``. It
ended with status 0 in 46 min 1 s; the release bars took 18 min 51 s and
ended with status 2, since revision B's frozen item fails the release bar.

Every figure of every level's report equals that of r10 (the same 89, 98,
109 and 5 figures of the slice, the two tops and the hole), and the record
check of each level, against the ``runs/signoff.csv`` that r10 wrote, passed.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
     - Excerpt
   * - ``rsu_slice``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS
     - ``signoff/r11_rsu_slice.txt``, ``signoff/r11_release_rsu_slice.txt``
   * - ``rsu_top`` (revision A)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS
     - ``signoff/r11_rsu_top.txt``, ``signoff/r11_release_rsu_top.txt``
   * - ``rsu_top_b`` (revision B)
     - SIGNOFF OPEN, 30 checks passed, frozen open on the ``tool:`` row
     - SIGNOFF FAIL: frozen, layer/M1, 171 changes, all VIA12
     - ``signoff/r11_rsu_top_b.txt``, ``signoff/r11_release_rsu_top_b.txt``
   * - ``rsu_top_hole`` (the hole alone)
     - SIGNOFF PARTIAL: equivalence passes, frozen open on the ``tool:`` row
       (layer/M1, 75 changes, all VIA12); no other check is run
     - not run
     - ``signoff/r11_rsu_top_hole.txt``

The project's own checks passed every item, with r10's figures: scan flush
of 6 and 32 chains for A and B, 2,551 four-state samples for A and B, flat
timing at SS and FF in both modes, the floorplan targets, the drop split and
``make frozen-m1`` for B and for the hole alone. The figures are in
``r10_spare_groups.rst`` and the README.

Not part of this run: ``make checks-fail-once``, ``make frozen-m1-fail-once``,
``make spare-map-fail-once`` and ``make handoff`` were run on r10's build
(each rejected its bad inputs; the hand-off built every view and a spare map
with 110 cells used by revision B and no fault).

Open
----

* Revision B is not signed off: sign-off 1.6d counts each VIA12 that the ECO
  adds or moves on a cell pin as an M1 change. No M1 shape changed (``make
  frozen-m1``). The rows stay in ``signoff/pending``.
