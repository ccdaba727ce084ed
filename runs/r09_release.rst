r09: release run from an empty build
====================================

A clean clone of commit ``1bf4cfd`` with an empty ``build/`` ran ``make
signoff`` and then ``make -k -j 3 release``, with 8 threads for the layout
and 4 sign-off jobs, on a 15-core machine. ``make signoff`` rebuilt both
levels to GDS (synthesis, floorplan with the spares, placement, clock tree,
routing, the top's hold ECO), revision B and the hole alone by their ECO
scripts, and ran the sign-off of every level and the project's own checks.
It ended with status 0 in 41 min 23 s; the release bars took 17 min 1 s and
ended with status 2, since revision B's frozen item fails the release bar.

The layout reproduced r07's revision A and r08's revision B exactly: the
record check of each top, which compares the figures in ``runs/signoff.csv``,
passed, and the figures below equal those of r07 and r08.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
     - Excerpt
   * - ``rsu_slice``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS
     - ``signoff/r09_rsu_slice.txt``, ``signoff/r09_release_rsu_slice.txt``
   * - ``rsu_top`` (revision A)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS
     - ``signoff/r09_rsu_top.txt``, ``signoff/r09_release_rsu_top.txt``
   * - ``rsu_top_b`` (revision B)
     - SIGNOFF OPEN, 30 checks passed, frozen open on the ``tool:`` row
     - SIGNOFF FAIL: frozen, layer/M1, 179 changes, all VIA12
     - ``signoff/r09_rsu_top_b.txt``, ``signoff/r09_release_rsu_top_b.txt``
   * - ``rsu_top_hole`` (the hole alone)
     - SIGNOFF PARTIAL: equivalence passes, frozen open on the ``tool:`` row
       (layer/M1, 74 changes, all VIA12); no other check is run
     - not run
     - ``signoff/r09_rsu_top_hole.txt``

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
     - +25.4 ps, ``sc_ready`` to a lane's output clock gate
     - +15.6 ps, ``sc_ready`` to ``beat_accepted``
   * - Hold slack, FF
     - +12.2 ps
     - +11.6 ps
     - +11.6 ps
   * - Static IR drop, worst rail
     - 0.792%
     - 1.450% (2.242% with the slice's)
     - 1.449% (2.241%)
   * - Power, TT, workload
     - 8.24 mW
     - 49.96 mW
     - 49.85 mW
   * - Mutants caught, all and control
     - 96.7% and 90%
     - 100% and 90%
     - 90% and 85%
   * - Goals
     - die 4,698 um2
     - die 33,510 um2; 5,537 cycles for N = 4096, 83 under the bound;
       latency 10 cycles
     - die 33,510 um2; 152 cycles under the bound; latency 11 cycles;
       255 hole cycles

The project's own checks (``make checks`` and ``make checks-b``) all passed in
this run: scan flush (6 chains in the slice, 32 at the top, for A and for B),
four-state reset (2,551 samples, for A and for B), flat timing at SS and FF in
the functional and shift modes, the floorplan targets (slice utilization
56.8% of the outline's rows, SLVT 11.5% and 13.3%, 11.9% for the unit, spares
2.01% and 1.96%, 1.83% left in B with 101 in use, every point within 17.0 um
and 20.9 um of a group, channels 10.26 and 1.99 um), the drop split and
``make frozen-m1`` for B and for the hole alone.

Open
----

* Revision B is not signed off. Sign-off 1.6d, run again here, counts each
  VIA12 that the ECO adds or moves on a cell pin as a change of M1; no M1
  shape changed (``make frozen-m1``). The rows stay in ``signoff/pending``.
* The items listed as open in r07 and r08 stand.
