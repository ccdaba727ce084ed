r14: release 1.0, release run of commit e0bb8d1 from an empty build
===================================================================

Release 1.0 is revision A at 1.06 GHz with its slice, revision B and the hole
alone, at commit ``e0bb8d1``. That commit changes no design or layout input
from r13's: it renames the equivalence targets and the simulation include,
moves the tool check into ``tools/``, copies the lock (which now also holds
the testbench, the model and revision A's design files) and mends documents.

A clean clone of ``e0bb8d1`` with an empty ``build/`` ran ``make signoff``, then
``make -k -j 3 release`` and ``make handoff``, with 8 threads for the layout and
4 sign-off jobs, on a 15-core machine. ``make signoff`` ended with status 0 in
33 min 41 s, the release bars in 14 min 31 s with status 2 (revision B's
frozen item fails its bar), and ``make handoff`` with status 0 in 1 min 33 s.

Every figure of every level equals r13's. The excerpts differ from r13's in
the order of the checks and in one more ``lock`` item, the locked pending
list. The record check of each level passed.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
     - Excerpt
   * - ``rsu_slice``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS
     - ``signoff/r14_rsu_slice.txt``, ``signoff/r14_release_rsu_slice.txt``
   * - ``rsu_top`` (revision A)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS
     - ``signoff/r14_rsu_top.txt``, ``signoff/r14_release_rsu_top.txt``
   * - ``rsu_top_b`` (revision B)
     - SIGNOFF OPEN, 30 checks passed, frozen open on the ``tool:`` row
     - SIGNOFF FAIL: frozen, layer/M1, 171 changes, all VIA12
     - ``signoff/r14_rsu_top_b.txt``, ``signoff/r14_release_rsu_top_b.txt``
   * - ``rsu_top_hole`` (the hole alone)
     - SIGNOFF PARTIAL: equivalence passes, frozen open on the ``tool:`` row
       (layer/M1, 75 changes, all VIA12)
     - not run
     - ``signoff/r14_rsu_top_hole.txt``

``make checks`` and ``make checks-b`` gave 44 items, all PASS: scan flush
(6 and 32 chains), four-state reset (2,551 samples), target checks, drop
split, flat timing at SS and FF in both modes, and revision B's M1 mask
(``make frozen-m1``). Their figures are those of r13.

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
     - +28.7 ps
     - +22.7 ps
   * - Hold slack, FF
     - +12.2 ps
     - +11.6 ps
     - +11.6 ps
   * - Static IR drop, worst rail (est.)
     - 0.792%
     - 1.448% (2.240% with the slice's)
     - 1.447% (2.239%)
   * - Power, TT, workload (est.)
     - 8.24 mW
     - 49.40 mW
     - 49.30 mW
   * - Goals
     - die 4,698 um2
     - die 33,510 um2; 5,537 cycles for N = 4096; latency 10 cycles
     - die 33,510 um2; 5,468 cycles; latency 11 cycles; 255 hole cycles

Hand-off
--------

``make handoff`` wrote to ``build/handoff``:

* ``rsu_slice/``: ``rsu_slice.gds``, ``rsu_slice.lef``, ``rsu_slice.v`` and
  ``rsu_slice_slow.lib``, ``_typical.lib`` and ``_fast.lib``.
* ``rsu_top/`` and ``rsu_top_b/``: for each, the GDS, LEF and netlist, a
  Liberty view and a SPEF file for each of the slow, typical and fast
  corners, and an SDC file for each of the modes ``func`` and ``shift``
  (11 files each).
* ``spare_map.txt``: the slice 6 groups of 296 cells with none used, revision
  A's top 31 groups of 392 cells with none used, and revision B's top the
  same groups with 110 cells used, 0 faults.

Not run here: ``make checks-fail-once``, ``make frozen-m1-fail-once`` and
``make spare-map-fail-once``, whose inputs and scripts are those of r13's
commit (last run on r10's build, each check rejected its bad input).

Open
----

* Revision B is not signed off: sign-off 1.6d, run again here, still counts
  each VIA12 that the ECO adds or moves on a cell pin as an M1 change. The
  rows stay in ``signoff/pending``.
