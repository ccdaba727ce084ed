r20: revision B's last markers and joints on the grade's top; release 1.4
==========================================================================

This record has two parts: the work on what release 1.3 left open on
revision B of the 1.12 GHz grade's top (r19), done in the clone of
``f915f0e`` that r19's release run had built (its revision A unchanged, the
revision B scripts replaced), and the release run of release 1.4, one clean
clone of one commit with an empty ``build/``.

Partial parasitics
------------------

r19 left 7 nets of revision B on the grade's top with partial parasitics in
sign-off's extraction (``_0667_``, ``net3408``, ``net3662``, ``net3665``,
``net4791``, ``spare_output_low_data`` and ``u_desc_queue._0701_``), although
the routing check and LVS find their pins joined. The layout's own extraction
(``6_final.spef``) finds every one of them whole; sign-off's reads the DEF
and builds each net's network from the points of its paths anew.

Read on ``_0667_``: four of its pins have their kept cuts on one M2 bar of
revision A (x 122.107 to 122.837 um on the track at y 62.829 um), which
stood in for the four pins as four pins of the net for the router, with
the same shape. The router reached them by two vias down from M3 and by four
copies of one M2 piece along the bar, and the joins of ``landing_restore``
add pieces along the bar from each cut to the router's points. The DEF thus
holds several overlapping pieces on one track. Dumping the wire of
``_0667_`` as the extraction's reader orders it (OpenDB's ``orderWires``,
run by hand in OpenROAD on a copy of the DEF) shows the main tree running
along the bar to the right and back, and the branch to the scan input
``u_sequencer.digit_next[0]/SI`` as a path of its own that ends on the
bar's point at x 122.517 um without being joined to it: the pin is the island
that sign-off's report names.

The cure (``flow/scripts/wire_runs.tcl``): after the joins, each routed net's
wire is written anew as straight runs: on each layer and track the pieces of
one width are merged where they overlap or touch, and each run becomes a
path with a point at every via, every end or crossing of another piece and
every point of the old paths on it; vias and patches stay as they were. On a
copy of r19's routed database (653 nets that differ from revision A), the
rewritten wires draw the same metal (a KLayout XOR of the shapes of each net
and layer before and after, 4,464 net-layer pairs: 0 differences), and
OpenROAD's extraction of a DEF written from it leaves 0 partial nets, where
the unchanged DEF leaves the same 7 as sign-off.

Router faults
-------------

The router ends its rounds with no violation, but its closing check counts
M3 corner spacing (2) and M3 minimum area (1) among its markers, and after
the held nets return to plain wiring ``drt::check_drc`` on the whole top
finds exactly sign-off's three: ``net3288``'s via stack onto its kept
landing (minimum area, and corner to corner with the line end of
``net4769``, a net routed again beside it) and ``u_digit._0312_``'s M3 line
end corner to corner with the held ``net10431``. The router's
``finish_route``, tried on a copy, removed 297 VIA12 and added 171 (it
routes the nets anew, the via-ready landings of unused spares among them),
so it does not serve a metal-only change.

The cure (``flow/scripts/mend_markers.tcl``): the router's check runs on the
whole top after the joins; each marker on M3 or above is mended, where it
can be, by lengthening a wire piece of one of its nets at the marker along
its layer's direction, the nets that the change routed first, by half a
pitch, a pitch, a quarter, three quarters, one and a half and two pitches at
either end. A lengthening is kept only if the check then finds no marker in a
window of 0.5 um round the place and fewer in the whole top than before
(``begin_trial`` and ``end_trial -undo`` take the others back). On r19's
database a quarter pitch at ``net3288``'s lower end cleared both of its
markers but left its M3 1 nm past the neighbour's corner; half a pitch is
therefore tried first.

Frozen cuts: a fourth attempt
-----------------------------

r19 left two VIA12 moved on the grade's top. The landing clashes that made
them were printed from a copy of ``eco_revision_b.tcl`` run in the same
clone (``make RSU_GRADE=fast pnr-revb``, the printing not committed):

* ``spare_control_ao22x1_1/A1`` leaves the tie net for ``_1248_``; its cut is
  at (19.089, 47.871) um, and its landing, at full length, is revision A's
  tie bar from 18.859 to 19.103 um on that track. It clashed in the second
  pass with the landing of ``spare_control_ao22x1_0/B1`` (which stays tied)
  on the next track, cut back to 18.805 to 18.842 um: 17 nm apart in x at
  the corner, under M2's spacing. The first pass had cut back only the
  landings that clashed at full length, so ``A1``'s whole bar stayed and
  gave way.
* ``u_stage_fifo._3895_/A3`` keeps ``net9657`` and ``A2`` moves to the
  hole's net; their cuts lie 54 nm apart on one M2 track (x 226.503 and
  226.557 um at y 88.137 um on the grade's top). Cut back to the least
  length round each cut, the two M2 enclosures stand 26 nm apart, under
  the end-to-end spacing of 31 nm of the technology LEF, so no placement of
  the two landings is clear, and both gave way; the router then reached
  ``A2`` on its old cut and ``A3`` on a new one.

The change (``flow/scripts/eco_revision_b.tcl``): a landing left at its
full length that clashes with one cut back is cut back too, and every
landing cut back is placed again, until no clash names a landing at its
full length. On the grade's top this took two rounds, 143 landings were cut
back (r19: 142) and 2 given up (r19: 4); ``spare_control_ao22x1_1/A1`` and
``spare_control_ao22x1_0/B1`` keep their cuts, and sign-off's frozen item
counts 1 change (``net9657``'s new VIA12 at (226.503, 88.101)). At 1.06 GHz
213 landings were cut back in two rounds, 5 given up (r19: 6;
``spare_control_ao22x1_3/B1`` now keeps its cut), frozen 7 of 7 passes and
setup rose from +16.8 to +19.0 ps in the quick check (``--only
routing,frozen,parasitics,electrical,slack``). The second case is a
geometric limit of the pin pair, not of the script: whichever of the two
pins carries the hole's net, the other keeps ``net9657`` on the same bar.

Both changes were first judged in that clone with ``make RSU_GRADE=fast
layout-b`` (about a minute) and ``signoff run signoff/rsu_top_b_fast.toml
--only routing,frozen,parasitics,electrical,slack``: routing and parasitics
passed (the pending rows had nothing left to hold), setup +12.2 ps and hold
+11.4 ps; a whole sign-off of the grade's revision B then gave SIGNOFF OPEN
on frozen alone, DRC included (30 checks passed).

Release 1.4: the release run
----------------------------

Release 1.4 is ``8dfc6cc``. Its release run is one clean clone of that
commit with an empty ``build/``, 8 threads for the layout and 4 sign-off jobs
on a 15-core machine, with the two chains of r19 side by side (the grade's
started 7 minutes later):

* ``make signoff SIGNOFF_FLAGS=--record``, ``make -k -j 3 release``, ``make
  handoff`` and ``make checks-fail-once frozen-m1-fail-once
  spare-map-fail-once``;
* ``make signoff-fast SIGNOFF_FLAGS=--record``, ``make release-fast`` and
  ``make handoff-fast``.

A first release run of ``fb889c7`` was stopped after 9 minutes, when the
fourth attempt on the frozen cuts had been judged, and is not recorded.

``make signoff`` ended with status 0 in 44 min 34 s. ``make signoff-fast``
ended with status 2 in 46 min 44 s: revision B on the grade's top gives
SIGNOFF OPEN, which exits 0, but ``make frozen-m1`` counts its moved cut
(46,515 V1 cuts, 1 added and 1 removed, both inside ``_3895_``'s M1 pin)
and fails; every other step passed, the grade's flat timing among them.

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
       changes), setup +19.0 ps (r19: +16.8 ps), hold +10.9 ps (FF), port
       skew 32.9 ps
     - SIGNOFF PASS
   * - ``rsu_top_hole``
     - SIGNOFF PARTIAL as run (lock, equivalence and frozen, all 3 PASS)
     - not run
   * - ``rsu_slice_fast``
     - SIGNOFF PASS, 28 checks passed: setup +16.3 ps, hold +9.4 ps (FF)
     - SIGNOFF PASS
   * - ``rsu_top_fast``
     - SIGNOFF PASS, 29 checks passed: setup +19.7 ps (``sc_ready`` to
       ``prefetch_count[1]``), hold +11.5 ps (FF), port skew 28.1 ps
     - SIGNOFF PASS
   * - ``rsu_top_b_fast`` (revision B on the grade's top)
     - SIGNOFF OPEN, 29 checks passed; open: frozen alone (1 VIA12 moved,
       ``net9657`` at (226.503, 88.101)); routing, parasitics and DRC pass;
       setup +12.2 ps, hold +11.1 ps (FF), port skew 30.5 ps
     - SIGNOFF FAIL (30 passed; frozen fails, since the release bars allow
       no open item)
   * - ``rsu_top_hole_fast``
     - SIGNOFF PARTIAL as run: lock and equivalence PASS, frozen open
       (1 VIA12)
     - not run

The slices and both tops of revision A give the same figures as in r19,
item for item in the excerpts, since their scripts did not change. Excerpts:
``signoff/r20_*.txt``. The pictures in ``pictures/`` are revision A's and
did not change.

Project checks. At 1.06 GHz (``make signoff``): scan flush 6 and 32 chains,
four-state 2,551 samples, target checks (slice utilization 56.8%, SLVT
11.5% / 9.3% / 11.0%, spares 2.01% and 17.0 um, 2.20% and 20.9 um, revision
B 103 spares in use and 2.07% still spare), drop split 2.242% (revision B
2.241%), mutant proofs, ``make frozen-m1`` 0 of 45,415 V1 cuts changed for
revision B and for the hole alone, flat timing of revision A setup +24.2 ps
and hold +29.0 ps (SS), hold +6.9 ps (FF), of revision B +22.3, +19.9 and
+6.4 ps (r19: +20.7, +17.5 and +6.6 ps): all PASS. On the grade (``make
signoff-fast``): the same checks of revision A as in r19, flat timing setup
+17.9 ps, hold +28.3 ps at SS and +0.8 ps at FF, all PASS; ``make
frozen-m1`` FAIL on revision B (the moved cut above; the recipe stops there,
so the hole alone was not compared by it, and sign-off's frozen comparison
counts its one).

Global routing of the top ends at 1,180 tracks over the derated capacity on
1,105 gcell edges at 1.06 GHz and 590 on 561 in the grade, as in r19.

Hand-off and fail-once checks
-----------------------------

``make handoff`` ended with status 0 in 2 min 25 s: ``build/handoff`` holds
the slice (6 files) and revision A's and revision B's tops (11 files each),
and the spare map (slice 296 cells and top 392, none used; revision B 111
used, 0 faults). ``make handoff-fast`` ended with status 0 in 2 min 11 s:
``build/fast/handoff`` holds the grade's slice (6 files) and its revision A
and revision B tops (11 files each).

``make checks-fail-once frozen-m1-fail-once spare-map-fail-once`` ended with
status 0 in 3 min 24 s: every check rejected its bad input.

``make -k -j 3 release`` ended with status 0 in 20 min 47 s. ``make
release-fast`` ended with status 2 in 53 min 28 s: the grade's slice and
revision A pass, revision B on the grade's top fails on its frozen item.

CI dry runs (``.ci/run`` with an empty HOME on a clean clone) passed on
``fb889c7`` in 355 s and on ``9c76541``, the commit of this record, in
399 s.
