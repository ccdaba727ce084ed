r21: each revision B change alone signed off; release 1.5
=========================================================

This record has two parts: the work that made the signed-key change alone a
level of its own and brought the hole alone to the whole sign-off, done in a
copy of r20's build of ``8dfc6cc`` (revision A unchanged), and the release
run of release 1.5, one clean clone of ``fe500ea`` with an empty ``build/``.

The signed-key change alone
---------------------------

``rsu_top_keys`` is revision A's routed top after its hold ECO with
``eco/signed_keys.tcl`` alone (``make pnr-keys``), its RTL the copy in
``build/rev_keys/rtl`` with ``eco/signed_keys.patch`` alone, and its
sign-off configuration ``signoff/rsu_top_keys.toml`` with revision B's frozen
settings (the two renamed flops ``u_regport.control_signed`` and
``u_sequencer.segment_signed`` are its exceptions). The script takes 54
spare cells; ``make frozen-m1`` finds 0 of 45,415 VIA12 cuts and 0 of 1,058 M1
wires changed.

The bench. The testbench is one of the locked files, and its revisions are
``a``, ``b`` and ``hole``: ``b`` applies the hole rule, which a copy without
the hole does not keep, and ``a`` reads ``CONTROL`` bit 0 as reserved. A
``+rev=keys`` mode was written and then taken back when sign-off's lock check
failed on the changed bench. Run on the copy in the development build (an
unrecorded run of two tests), ``+test=registers`` stopped at ``register 04
read 00000001, expected 00000000`` (cycle 596), and ``+rev=b +test=signed``
at ``sc_valid high in the cycle after the 16th accepted beat`` (cycle 1509),
as they must for this copy. ``designs/rsu_top_keys.json`` therefore runs
revision A's twelve runs but ``registers``, and the signed-key tests run only
on revision B's copy of the same patch. This is an open item of the README.

Partial parasitics. The first sign-off of the layout (in the development
build) passed every check but ``parasitics`` (and ``record``, which had no
row yet): 4 nets with partial parasitics, ``net2039``, ``net2040``,
``net3602`` and ``u_digit._0251_``, while LVS and the routing check found them
whole. OpenROAD's extraction of the DEF gave the same 4. The wire of
``net2039`` as OpenDB's ``orderWires`` reads it is three trees: revision A's
kept cuts of ``u_stage_fifo._3423_``, ``_3429_``, ``_3432_`` and
``_3405_`` sit on one M2 landing (x 163.867 to 165.632 um on the track at y
62.217 um), a patch in the DEF, and the router ended its M2 short of the
landing on both sides of a 153 nm gap, leaving the landing alone to join
them. A patch is not a path, so the extraction's network misses the join.
Revision B's router had laid a path over the same landing, and passed.

The cure (``flow/scripts/wire_runs.tcl``): a patch that is exactly a piece
of a track (as wide as the layer's wire, centred on the track) is merged into
that track's runs, so the landing becomes part of a path. The metal is the
same: comparing the shapes of each net and layer of the DEF before and after
(a KLayout XOR, 51,411 net-layer pairs for the signed-key change alone,
51,508 for revision B and 51,357 for the hole alone against r20's DEFs) gave 0
differences, and the vias are the same. OpenROAD's extraction of the new DEF
leaves 0 partial nets. In the quick sign-off (routing, frozen, parasitics,
electrical, slack, LVS) revision B's setup went from +19.0 ps (r20) to
+16.9 ps and hold stayed +10.9 ps: the landings' metal now counts in the
extraction's network.

The hole alone
--------------

``signoff-hole`` runs every check (r20: lock, equivalence and frozen only),
and ``make checks-hole`` the project's checks of its layout and RTL. In the
development build it passed every check but ``record``, which had no row
before a recorded run.

Release run
-----------

One clean clone of ``fe500ea`` (``/work/release_r21``), ``build/`` empty;
``make signoff SIGNOFF_FLAGS=--record``, then ``make -k -j 3 release``,
``make handoff`` and the fail-once targets; beside it, started 7 minutes
later, ``make signoff-fast SIGNOFF_FLAGS=--record``, ``make release-fast``
and ``make handoff-fast``. Both chains at 8 layout threads and 4 sign-off
jobs.

.. list-table::
   :header-rows: 1

   * - Step
     - Status
     - Result
   * - ``make signoff``
     - 0 (3,955 s)
     - SIGNOFF PASS: ``rsu_slice`` (28 passed), ``rsu_top`` (29),
       ``rsu_top_b``, ``rsu_top_hole`` and ``rsu_top_keys`` (30 each); the
       project's checks of revision A, revision B and each change alone
       pass; ``make frozen-m1``: 0 M1 wires changed and 0 of 45,415 VIA12
       added or removed for each of the three
   * - ``make signoff-fast``
     - 2 (3,859 s)
     - ``rsu_slice_fast`` and ``rsu_top_fast`` SIGNOFF PASS, flat timing
       passes (FF hold +0.8 ps); ``rsu_top_b_fast`` SIGNOFF OPEN on its
       frozen comparison alone (29 passed), ``rsu_top_hole_fast`` SIGNOFF
       PARTIAL (lock and equivalence pass, frozen open); ``make frozen-m1``
       fails on the one moved VIA12 of each (the open item)
   * - ``make release``
     - 0 (2,328 s)
     - release bars SIGNOFF PASS: ``rsu_slice`` (29 passed), ``rsu_top``
       (30), ``rsu_top_b``, ``rsu_top_hole`` and ``rsu_top_keys`` (31 each)
   * - ``make handoff``
     - 0 (253 s)
     - views of the slice, revision A, revision B, the hole alone and the
       signed-key change alone; spare map: 111, 57 and 54 spares in use in
       revision B, the hole alone and the signed-key change alone, 0 faults
   * - ``make checks-fail-once frozen-m1-fail-once spare-map-fail-once``
     - 0 (190 s)
     - every check rejected its bad input
   * - ``make release-fast``
     - 2 (3,061 s)
     - release bars SIGNOFF PASS for ``rsu_slice_fast`` (29 passed) and
       ``rsu_top_fast`` (30); ``rsu_top_b_fast`` SIGNOFF FAIL on its frozen
       comparison alone (30 passed), the release bar allowing no open item
   * - ``make handoff-fast``
     - 0 (105 s)
     - views of the grade's slice, revision A and revision B

Figures of the variants (sign-off's, SS setup and FF hold; the project's
flat timing at SS setup, SS hold and FF hold):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Flat timing
     - Port skew
     - IR drop (est.)
     - Power (est.)
     - Spares left
   * - revision A
     - +21.0 ps
     - +11.2 ps
     - +24.2, +29.0, +6.9 ps
     - 28.0 ps
     - 1.450%
     - 49.73 mW
     - 2.20%, all
   * - revision B
     - +16.9 ps (r20 +19.0)
     - +10.9 ps
     - +22.2, +19.9, +6.4 ps
     - 33.0 ps
     - 1.449%
     - 49.63 mW
     - 2.07%, 103 in use
   * - the hole alone
     - +18.4 ps
     - +11.2 ps
     - +20.2, +20.4, +7.3 ps
     - 32.8 ps
     - 1.449%
     - 49.61 mW
     - 2.11%, 51 in use
   * - the signed-key change alone
     - +21.1 ps
     - +11.4 ps
     - +26.4, +30.2, +6.7 ps
     - 27.1 ps
     - 1.450%
     - 49.75 mW
     - 2.17%, 52 in use

Every point of the top stays within 20.9 um of a group with free spares in
each variant, and the scan flush passes 32 chains with the new flops (the
longest 384 flops for the hole alone, 380 for the signed-key change alone).
The hole alone's bench gives 5,468 cycles for N = 4096 with 255 hole cycles
taken out (5,723 raw), the signed-key change alone's 5,537, as revision A.
Sign-off's mutants of both variants are 30 of 30 and 18 of 20, the two
survivors the top's 96 and 99 of revision A, which ``make mutant-proofs``
proves; no mutant of the signed-key change alone's draw lies in the
signed-key logic, so the draw says nothing of that logic there.

Revision A and the slices are as in r20, figure for figure. Revision B's
layout is r20's metal; its setup moves from +19.0 to +16.9 ps and its flat SS
setup from +22.3 to +22.2 ps, since the extraction now takes in the landing
patches. The grade's revision B moves from +12.2 to +9.4 ps for the same
reason, its hold +11.1 ps as in r20.

A CI dry run (``.ci/run`` with an empty ``HOME`` on a clean clone) of
``fe500ea`` passed in 410 s.
The same dry run of the record's commit, ``5d98002``, passed in 317 s.
