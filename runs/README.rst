Runs
====

Each run names the commit it was made from. Slack is at the slow corner with
ideal clocks up to placement, and from r04 on it is sign-off's, with
extracted parasitics. Hold, overflow and DRC counts come with the clock
tree and routing. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - ``acfeb90``
     - ``rsu_slice``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r01_first_synthesis.rst``
   * - r01
     - ``acfeb90``
     - ``rsu_top``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r01_first_synthesis.rst``
   * - r02
     - ``acfeb90``
     - ``rsu_slice``
     - detailed placement
     - 0 (+38.3)
     - 0
     - not run
     - not run
     - not run
     - 1,808
     - ``r02_trial_placement.rst``
   * - r02
     - ``acfeb90``
     - ``rsu_top``
     - detailed placement
     - 0 (+80.5)
     - 0
     - not run
     - not run
     - not run
     - 1,978
     - ``r02_trial_placement.rst``
   * - r03
     - ``f00287b``
     - ``rsu_top``, ``rsu_slice``
     - function checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r03_first_mutants.rst``
   * - r04
     - ``731819e``
     - ``rsu_slice``
     - GDS, ``SIGNOFF PASS``
     - 0 (+29.6)
     - 0
     - +8.3 ps
     - 0
     - 0
     - 1,874
     - ``r04_first_full_pass.rst``
   * - r04
     - ``731819e``, sign-off at ``1a56bc0``
     - ``rsu_top``
     - GDS, ``SIGNOFF PASS``
     - 0 (+14.2)
     - 0
     - +2.7 ps
     - 1,519
     - 0
     - 2,245
     - ``r04_first_full_pass.rst``
   * - r04 ECO
     - ``83ea4cb``
     - ``rsu_top``
     - GDS after the hold ECO, ``SIGNOFF PASS``
     - 0 (+14.4)
     - 0
     - +14.9 ps
     - \-
     - 0
     - 2,276
     - ``r04_first_full_pass.rst``

   * - r05
     - ``a795582``
     - ``rsu_slice``
     - GDS, ``SIGNOFF PASS`` (rebuilt, equal to r04)
     - 0 (+29.6)
     - 0
     - +8.3 ps
     - 0
     - 0
     - 1,874
     - ``r05_rebuild_and_eco.rst``
   * - r05
     - ``a795582``
     - ``rsu_top``
     - GDS after the hold ECO, ``SIGNOFF PASS``
     - 0 (+14.1)
     - 0
     - +7.5 ps
     - 1,410
     - 0
     - 2,245
     - ``r05_rebuild_and_eco.rst``
   * - r05 trial
     - ``a795582`` with placement density 0.45
     - ``rsu_top``
     - GDS, ``SIGNOFF FAIL`` (port-register skew)
     - 0 (+8.4)
     - 0
     - +11.5 ps
     - 438
     - 0
     - 2,238
     - ``r05_rebuild_and_eco.rst``
   * - r06
     - ``6dab8c9``
     - ``rsu_slice``, ``rsu_top``
     - function checks and mutant proofs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r06_mutant_survivors.rst``
   * - r07 first
     - ``9621128``
     - ``rsu_slice``, ``rsu_top``
     - GDS; slice ``SIGNOFF PASS`` after the scan-enable fix, top's sign-off
       stopped after its slack and clocks passed
     - +0.8 ps
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``r07_revision_a_final.rst``
   * - r07 second
     - ``0c424bf``
     - ``rsu_slice``, ``rsu_top``
     - GDS; slice ``SIGNOFF PASS``, top ``SIGNOFF FAIL`` (port skew 52.9 ps)
     - +4.6 ps
     - 0
     - +11.8 ps
     - \-
     - 0
     - 2,326
     - ``r07_revision_a_final.rst``
   * - r07 third
     - ``540e217``
     - ``rsu_slice``, ``rsu_top``
     - GDS; ``SIGNOFF PASS`` at both levels, grant path at +0.8 ps
     - +0.8 ps
     - 0
     - +11.6 ps
     - 1,075
     - 0
     - 2,367
     - ``r07_revision_a_final.rst``
   * - r07 final
     - ``0fa01a8``
     - ``rsu_slice``, ``rsu_top``
     - GDS with the hold-buffer trim in the top's ECO; ``SIGNOFF PASS`` at
       both levels, signed off at ``fe87bcd``
     - +25.4 ps
     - 0
     - +11.6 ps
     - 1,075
     - 0
     - 2,367
     - ``r07_revision_a_final.rst``
   * - r08 first
     - ``540e217``
     - ``rsu_top_b`` (and the hole alone)
     - GDS by ECO; setup, slew and frozen M1 open
     - -4.4 ps
     - -4.4 ps
     - +4.3 ps
     - \-
     - 0
     - 2,367
     - ``r08_revision_b.rst``
   * - r08 final
     - ``fe87bcd``
     - ``rsu_top_b`` (and the hole alone)
     - GDS by ECO; 29 checks pass, frozen M1 open (``tool:``)
     - +15.6 ps
     - 0
     - +11.6 ps
     - \-
     - 0
     - 2,367
     - ``r08_revision_b.rst``
   * - r09 release
     - ``1bf4cfd``
     - all levels, from an empty ``build/``
     - ``make signoff`` (status 0, 41 min) and the release bars: slice and
       revision A PASS, revision B FAIL on frozen M1 (``tool:``)
     - +25.4 ps (A), +15.6 ps (B)
     - 0
     - +11.6 ps
     - 1,075
     - 0
     - 2,367
     - ``r09_release.rst``
   * - r10
     - ``3ccb10b``
     - ``rsu_top`` (revision A) and ``rsu_top_b``
     - GDS; revision B's spare groups at twice the patches; A PASS, B open on
       frozen M1 (``tool:``)
     - +28.7 ps (A), +22.7 ps (B)
     - 0
     - +11.6 ps
     - 821
     - 0
     - 2,165
     - ``r10_spare_groups.rst``
   * - r11 release
     - ``3ccb10b``
     - all levels, from an empty ``build/``
     - ``make signoff`` (status 0, 46 min) and the release bars: slice and
       revision A PASS, revision B FAIL on frozen M1 (``tool:``); figures as
       r10
     - +28.7 ps (A), +22.7 ps (B)
     - 0
     - +11.6 ps
     - 821
     - 0
     - 2,165
     - ``r11_release.rst``
   * - r12
     - ``fe71f70``
     - ``rsu_top_b`` (and ``rsu_top``), bench checks only
     - revision B's bench with ``digits`` and ``reset_reg``: mutants 100% and
       90%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r12_revision_b_bench.rst``
   * - r13 release
     - ``1afddd0``
     - all levels, from an empty ``build/``
     - ``make signoff`` (status 0, 38 min) and the release bars: slice and
       revision A PASS, revision B FAIL on frozen M1 (``tool:``)
     - +28.7 ps (A), +22.7 ps (B)
     - 0
     - +11.6 ps
     - 821
     - 0
     - 2,165
     - ``r13_release.rst``
   * - r14 release 1.0
     - ``e0bb8d1``
     - all levels, from an empty ``build/``
     - ``make signoff`` (status 0, 34 min), the release bars (slice and
       revision A PASS, revision B FAIL on frozen M1, ``tool:``) and
       ``make handoff``; every figure as r13's
     - +28.7 ps (A), +22.7 ps (B)
     - 0
     - +11.6 ps
     - 821
     - 0
     - 2,165
     - ``r14_release_1_0.rst``
   * - r15
     - ``aac9637``
     - ``rsu_slice_fast``, ``rsu_top_fast``, revision B and the hole on the
       grade's top
     - 1.12 GHz grade to GDS and whole sign-off: SIGNOFF PASS at both
       levels; revision B's scripts pass equivalence on the grade's top
     - +18.3 ps (slice), +42.6 ps (top)
     - 0
     - +9.5 ps (slice), +11.3 ps (top)
     - 575
     - 0
     - 2,228
     - ``r15_grade_1_12.rst``
   * - r16 release 1.1
     - ``c9e3282`` and ``3beacf7``
     - all levels and the grade, from an empty ``build/``
     - ``make signoff`` and ``make signoff-fast`` (status 0, 36 and 38 min),
       the release bars (slice, revision A and both grade levels PASS,
       revision B FAIL on frozen M1, ``tool:``), both hand-offs; every
       figure as r14's and r15's
     - +28.7 ps (A), +42.6 ps (grade top)
     - 0
     - +11.6 ps (A), +11.3 ps (grade top)
     - 821 (A), 575 (grade)
     - 0
     - 2,165 (A), 2,228 (grade)
     - ``r16_release_1_1.rst``
   * - r17
     - ``a1cbc89`` to ``c62bf66``
     - both tops' revision B and the hole, revision A re-laid at both levels
       and in the grade
     - via-ready spares and revision B with every VIA12 kept: r14's 457 added
       and 353 removed cuts sorted by cause, then three attempts down to 0
       at 1.06 GHz (3 on the grade's top); the grade's SS flat hold path read
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r17_via_ready_spares.rst``
   * - r18 release 1.2
     - ``c62bf66``
     - all levels and the grade, one clean clone, empty ``build/``
     - ``make signoff`` status 0 (slice, revision A, revision B SIGNOFF PASS,
       frozen 7 of 7), release bars PASS for all three; ``make
       signoff-fast`` status 2: grade levels SIGNOFF PASS, flat FF hold
       -2.3 ps, revision B on the grade's top SIGNOFF FAIL
     - +21.0 ps (A), +18.3 ps (B), +25.8 ps (grade top)
     - 0
     - +11.2 ps (A), +11.0 ps (B), +9.3 ps (grade top)
     - 600 (A, misread: 1,180, see r19), 590 (grade)
     - 0 (A, B, grade A); 1 (grade B)
     - 2,234 (A), 2,273 (grade)
     - ``r18_release_1_2.rst``
   * - r19 release 1.3
     - ``ee32aa0`` to ``f915f0e``
     - all levels and the grade; the work in a copy of a rebuild, then one
       clean clone, empty ``build/``
     - the grade's flat FF hold mended (-2.3 to +0.8 ps) and revision B on the
       grade's top down to SIGNOFF OPEN; ``make signoff`` status 0 (slice,
       revision A, revision B SIGNOFF PASS), release bars PASS for all
       three; ``make signoff-fast`` status 2 (``make frozen-m1`` on the two
       moved cuts)
     - +21.0 ps (A), +16.8 ps (B), +19.7 ps (grade top), +12.0 ps (grade B)
     - 0
     - +11.2 ps (A), +10.7 ps (B), +11.5 ps (grade top)
     - 1,180 (A), 590 (grade)
     - 0 (A, B, grade A); 1 (grade B, open)
     - 2,234 (A), 2,273 (grade)
     - ``r19_release_1_3.rst``
   * - r20 release 1.4
     - ``e34ca70`` to ``8dfc6cc``
     - all levels and the grade; the work in a clone of ``f915f0e`` with its
       build, then one clean clone of ``8dfc6cc``, empty ``build/``
     - revision B on the grade's top down to one open item (frozen, 1 VIA12
       moved; router faults and partial parasitics mended); ``make signoff``
       status 0 (slice, revision A, revision B SIGNOFF PASS), release bars
       PASS for all three; ``make signoff-fast`` status 2 (``make frozen-m1``
       on the one moved cut)
     - +21.0 ps (A), +19.0 ps (B), +19.7 ps (grade top), +12.2 ps (grade B)
     - 0
     - +11.2 ps (A), +10.9 ps (B), +11.5 ps (grade top), +11.1 ps (grade B)
     - 1,180 (A), 590 (grade)
     - 0 (A, B, grade A, grade B)
     - 2,234 (A), 2,273 (grade)
     - ``r20_release_1_4.rst``
   * - r21 release 1.5
     - ``1f10e1d`` to ``fe500ea``
     - all levels and the grade; the work in a copy of r20's build of
       ``8dfc6cc``, then one clean clone of ``fe500ea``, empty ``build/``
     - the hole alone and the signed-key change alone signed off in full
       (SIGNOFF PASS each, release bars PASS); straight runs take in the
       landing patches (partial parasitics of the signed-key change alone
       4 nets to 0; the same metal for revision B and the hole); ``make
       signoff`` status 0; ``make signoff-fast`` status 2 (``make
       frozen-m1`` on the grade's one moved cut)
     - +21.0 ps (A), +16.9 ps (B), +18.4 ps (hole), +21.1 ps (keys),
       +19.7 ps (grade top), +9.4 ps (grade B)
     - 0
     - +11.2 ps (A), +10.9 ps (B), +11.2 ps (hole), +11.4 ps (keys),
       +11.5 ps (grade top), +11.1 ps (grade B)
     - 1,180 (A), 590 (grade)
     - 0 (A, B, hole, keys, grade A, grade B)
     - 2,234 (A), 2,273 (grade)
     - ``r21_release_1_5.rst``
   * - r22 release 1.6
     - ``e19752b`` to ``7c801a1``
     - all levels and the grade; one clean clone of ``7c801a1``, empty
       ``build/``
     - the signed-key change alone runs its own bench mode (``+rev=keys``):
       12 runs with ``registers``, ``signed`` and ``signed_switch``; every
       level's figures equal r21's; ``make signoff`` status 0; ``make
       signoff-fast`` status 2 (``make frozen-m1`` on the grade's one moved
       cut)
     - +21.0 ps (A), +16.9 ps (B), +18.4 ps (hole), +21.1 ps (keys),
       +19.7 ps (grade top), +9.4 ps (grade B)
     - 0
     - +11.2 ps (A), +10.9 ps (B), +11.2 ps (hole), +11.4 ps (keys),
       +11.5 ps (grade top), +11.1 ps (grade B)
     - 1,180 (A), 590 (grade)
     - 0 (A, B, hole, keys, grade A, grade B)
     - 2,234 (A), 2,273 (grade)
     - ``r22_release_1_6.rst``
   * - r23 power breakdown
     - ``cdb8c6c``
     - r22's sign-off outputs of the slice and the top, layouts unchanged
     - logic power 18.23 mW; causes: registers clocked while they hold
       (1.08 mW at the top), SRAM clocks, the digit broadcast to the slices
       that do not own a digit, repair buffers on the record path
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r23_power_breakdown.rst``
   * - r24 release 1.7
     - ``a6b3692`` to ``d531c92``
     - all levels and the grade; one clean clone of ``d531c92``, empty
       ``build/``
     - clock gating at r23's causes: logic power 15.09 mW (46.59 mW in all);
       slice, A and the hole alone SIGNOFF PASS; B and the signed-key change
       alone OPEN on setup; ``make signoff`` and ``make signoff-fast`` status
       2 (flat timing of B and the hole; the grade's B)
     - +27.5 ps (A), -25.1 ps (B), +25.8 ps (hole), -25.4 ps (keys),
       +5.2 ps (grade top), -68.1 ps (grade B)
     - \-
     - +10.4 ps (A), +2.0 ps (B), +7.9 ps (hole), +3.9 ps (keys),
       +10.9 ps (grade top), -16.9 ps (grade B)
     - 603 (A), 469 (grade)
     - 0 (A, B, hole, keys, grade A, grade B)
     - 2,292 (A), 2,258 (grade)
     - ``r24_release_1_7.rst``
   * - r25 release 1.8
     - ``28f0ca4`` to ``fcb4ff9``
     - all levels and the grade; one clean clone of ``fcb4ff9``, empty
       ``build/``
     - the digit spare group split beside its registers, threshold recovery
       on the routed layouts, mutant 110 proved: slice, A, B, the hole alone
       and the signed-key change alone SIGNOFF PASS; logic power 14.81 mW;
       SLVT 7.7% of the unit; ``make signoff`` status 2 (flat FF hold of all
       four tops); the grade's top FAIL on port skew, its B FAIL
     - +28.3 ps (A), +19.2 ps (B), +16.5 ps (hole), +28.5 ps (keys),
       +18.3 ps (grade top), -75.0 ps (grade B)
     - \-
     - +11.1 ps (A), +11.0 ps (B), +11.0 ps (hole), +9.8 ps (keys),
       +2.8 ps (grade top), -35.8 ps (grade B)
     - 521 (A)
     - 0 (A, B, hole, keys)
     - 2,226 (A), 2,226 (grade)
     - ``r25_release_1_8.rst``
   * - r27 release 1.9
     - ``9b971c3`` to ``6c5fb6a``
     - all levels and the grade; one clean clone of ``6c5fb6a``, empty
       ``build/``
     - the register port's mend and the full staging FIFO laid out again,
       the SRAM gates' driver sized back, the control spare group split:
       slice and A SIGNOFF PASS with release bars; logic power 15.07 mW;
       flat FF hold of A +8.5 ps; B and the signed-key change alone failed
       equivalence (the patch's access decode, mended in ``eb89323``); the
       grade's top FAIL on port skew
     - +19.3 ps (A), +16.1 ps (grade top)
     - \-
     - +10.5 ps (A), +4.8 ps (grade top)
     - 633 (A)
     - 0 (A)
     - 2,338 (A)
     - ``r27_release_1_9.rst``
   * - r27c
     - ``1c95e5e``
     - the slice, B, the hole alone, the signed-key change alone; one clean
       clone, empty ``build/``
     - revision B and each change alone made again after the two mends: the
       hole alone SIGNOFF PASS, B and the signed-key change alone OPEN on
       four slews; flat FF hold of B -0.4 ps
     - +3.1 ps (B), +5.4 ps (hole), +19.4 ps (keys)
     - \-
     - +10.7 ps (B), +10.5 ps (hole), +10.5 ps (keys)
     - \-
     - 0 (B, hole, keys)
     - 2,338 (each)
     - ``r27_release_1_9.rst``
   * - r28 release 1.10
     - ``3bc95d6``
     - all levels at 1.06 GHz; one clean clone, empty ``build/``
     - the signed-key decode in the digit group and a delay stage for the
       hole's NAND2 into ``prefetch_head``: slice, A, B, the hole alone and
       the signed-key change alone SIGNOFF PASS with release bars; flat
       timing passes on every top (FF hold +8.5 ps); ``make signoff``
       status 0; revision A's layouts are r27's byte for byte
     - +19.3 ps (A), +4.1 ps (B), +7.3 ps (hole), +19.3 ps (keys)
     - \-
     - +10.5 ps (A), +11.3 ps (B), +10.5 ps (hole), +11.7 ps (keys)
     - 633 (A)
     - 0 (A, B, hole, keys)
     - 2,338 (A)
     - ``r28_release_1_10.rst``
   * - r28b
     - ``3bc95d6``
     - the 1.12 GHz grade; one clean clone, empty ``build/``
     - the grade's slice SIGNOFF PASS with release bar; its top and revision
       B FAIL on port skew alone (45.5 and 50.9 ps against 44.65 ps); flat
       hold -12.2 / -14.0 ps; the grade's layouts are r27's
     - +16.1 ps (grade top), +7.5 ps (grade B)
     - \-
     - +4.8 ps (grade top), +3.2 ps (grade B)
     - \-
     - 0 (grade top, grade B)
     - \-
     - ``r28_release_1_10.rst``
   * - r29b
     - ``5e1b58e``
     - the 1.12 GHz grade; one clean clone, empty ``build/``; revision A and
       B's variants at 1.06 GHz laid out beside it
     - the grade's clock trunk split and its hold ECO going on past an end:
       grade slice and top SIGNOFF PASS with release bars, port skew 23.9 ps,
       flat timing passes (FF hold 0.0 ps); the grade's revision B FAIL on
       setup; the five 1.06 GHz DEFs are r28's byte for byte
     - +13.6 ps (grade top), -9.2 ps (grade B)
     - \-
     - +11.4 ps (grade top), +11.6 ps (grade B)
     - \-
     - 0 (grade top, grade B)
     - \-
     - ``r29_grade_trunk.rst``
   * - r26 CI
     - ``6c5fb6a``
     - ``rsu_top``, ``rsu_slice``, ``rsu_top_b``, ``rsu_top_hole``; one clean
       clone through ``.ci/run``, empty HOME
     - ``make ci`` with coverage at both levels, the slice's bench and
       mutants, and the benches of revision B and of the hole alone: status
       0 in 809 s, beside the release run r27
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r26_ci_function_checks.rst``

Releases
========

.. list-table::
   :header-rows: 1

   * - Release
     - Contents
     - Commit
     - Release run
   * - 1.0
     - revision A at 1.06 GHz with its slice, revision B and the hole alone
     - ``e0bb8d1``
     - r14: ``make signoff`` from an empty ``build/`` passed (status 0), the
       release bars pass for the slice and revision A and fail for revision
       B on the frozen M1 item alone
   * - 1.1
     - release 1.0 and the 1.12 GHz grade of revision A, both levels
     - ``3beacf7``
     - r16: ``make signoff`` and ``make signoff-fast`` from an empty
       ``build/`` gave every figure of r14 and r15; the release bars pass for
       the slice, revision A and both grade levels, and fail for revision B
       on the frozen M1 item alone
   * - 1.2
     - revision A with via-ready spares at both levels and in the grade,
       revision B with V1 unchanged, the hole alone, revision B on the
       grade's top
     - ``c62bf66``
     - r18: one clean clone; ``make signoff`` passed (status 0) with
       SIGNOFF PASS for the slice, revision A and revision B, and the release
       bars pass for all three; ``make signoff-fast`` ended with status 2:
       both grade levels SIGNOFF PASS and pass their release bars, the
       grade's flat hold at FF -2.3 ps, revision B on the grade's top
       SIGNOFF FAIL (3 VIA12 moved, router faults, 63 nets with partial
       parasitics); ``make handoff`` wrote every view and stopped at the
       spare map, which ``41962fb`` mends
   * - 1.3
     - release 1.2 with the grade's top mended for flat hold by its hold
       ECO, and revision B's and the hole's ECO with new joins of the kept
       landings, same-net M2 gaps closed and, on the grade's top, middle
       stages on the long new net
     - ``f915f0e``
     - r19: one clean clone; ``make signoff`` passed (status 0) with
       SIGNOFF PASS for the slice, revision A and revision B, and the release
       bars pass for all three; ``make signoff-fast`` ended with status 2
       (``make frozen-m1`` on revision B's two moved cuts): both grade levels
       SIGNOFF PASS with flat timing passing, and pass their release bars;
       revision B on the grade's top SIGNOFF OPEN (its rows in
       ``signoff/pending``); ``make handoff`` and ``make handoff-fast`` wrote
       every view
   * - 1.4
     - release 1.3 with revision B's and the hole's ECO mending the router's
       last markers, writing each routed net as straight runs and cutting
       back landings until none at full length clashes
     - ``8dfc6cc``
     - r20: one clean clone; ``make signoff`` passed (status 0) with
       SIGNOFF PASS for the slice, revision A and revision B, and the release
       bars pass for all three; ``make signoff-fast`` ended with status 2
       (``make frozen-m1`` on revision B's one moved cut): both grade levels
       SIGNOFF PASS with flat timing passing, and pass their release bars;
       revision B on the grade's top SIGNOFF OPEN on the frozen comparison
       alone (1 VIA12, in ``signoff/pending``), and its release bar fails on
       that item alone (30 checks passed); ``make handoff`` and ``make
       handoff-fast`` wrote every view

   * - 1.5
     - release 1.4 with each revision B change alone signed off in full
       (the hole alone and the signed-key change alone), their views in the
       hand-off, and straight runs that take in the landing patches
     - ``fe500ea``
     - r21: one clean clone; ``make signoff`` passed (status 0) with SIGNOFF
       PASS for the slice, revision A, revision B, the hole alone and the
       signed-key change alone, and the release bars pass for all five;
       ``make signoff-fast`` ended with status 2 (``make frozen-m1`` on
       revision B's one moved cut): both grade levels SIGNOFF PASS with flat
       timing passing, and pass their release bars; revision B on the
       grade's top SIGNOFF OPEN on the frozen comparison alone (1 VIA12, in
       ``signoff/pending``), and its release bar fails on that item alone;
       ``make handoff`` and ``make handoff-fast`` wrote every view
   * - 1.6
     - release 1.5 with the signed-key change alone tested in its own bench
       mode (``+rev=keys``), with ``registers``, ``signed`` and
       ``signed_switch``
     - ``7c801a1``
     - r22: one clean clone; every verdict and figure as r21's: ``make
       signoff`` status 0 (slice, A, B, hole alone, signed-key change alone
       SIGNOFF PASS), release bars PASS for all five; ``make signoff-fast``
       status 2 on revision B's one moved cut of the grade (grade slice and
       top SIGNOFF PASS with release bars); ``make handoff``, ``make
       handoff-fast`` and the fail-once targets status 0
   * - 1.7
     - release 1.6 with clock gates on the registers that hold, each slice's
       broadcast copy loaded only for the digits it owns, and a gate on each
       SRAM port; revision B's scripts for the new layout
     - ``d531c92``
     - r24: one clean clone; logic power 15.09 mW (r22 18.23 mW); slice,
       revision A and the hole alone SIGNOFF PASS; revision B and the
       signed-key change alone SIGNOFF OPEN on setup at SS (-25 ps); ``make
       signoff`` status 2 on the flat timing of revision B and the hole
       alone; grade slice and top SIGNOFF PASS, the grade's revision B FAIL;
       release bars PASS for the slice, A, the hole alone and both grade
       levels, FAIL for B and the signed-key change alone on slack; ``make
       handoff`` and the fail-once targets status 0; ``make release-fast``
       and ``make handoff-fast`` not finished when recorded
   * - 1.8
     - release 1.7 with the digit spare group split beside its registers,
       threshold recovery on the routed layouts of revision A, revision B's
       new flops spread over true clock leaves, and mutant 110 proved
     - ``fcb4ff9``
     - r25: one clean clone; logic power 14.81 mW; slice, revision A,
       revision B, the hole alone and the signed-key change alone SIGNOFF
       PASS; ``make signoff`` status 2 on flat FF hold; grade slice PASS, top
       FAIL on port skew, revision B FAIL; release bars PASS for the slice, A,
       B, the hole alone, the signed-key change alone and the grade's slice,
       FAIL for the grade's top and B; ``make handoff``, ``make
       handoff-fast`` and the fail-once targets status 0

   * - 1.9
     - release 1.8 with the register port's mend and the staging FIFO's
       64-entry grant, laid out again; the SRAM gates' driver sized back;
       the control spare group split; revision B's scripts mended for the
       new layout
     - ``1c95e5e``
     - r27 (``6c5fb6a``): slice and revision A SIGNOFF PASS with release
       bars, logic power 15.07 mW, ``make handoff`` and the fail-once
       targets status 0, grade slice PASS, top FAIL on port skew; r27c
       (``1c95e5e``): the hole alone SIGNOFF PASS, revision B and the
       signed-key change alone OPEN on slew, their release bars not run
   * - 1.10
     - release 1.9 with the signed-key decode taken from the digit group
       and a delay stage for one NAND2 of the hole; revision A unchanged at
       1.06 GHz; the grade's clock trunk split
     - ``5e1b58e``
     - r28 (``3bc95d6``, the same five 1.06 GHz layouts): slice, revision A,
       revision B, the hole alone and the signed-key change alone SIGNOFF
       PASS with release bars, ``make signoff``, ``make release``, ``make
       handoff`` and the fail-once targets status 0; r29b: grade slice and
       top SIGNOFF PASS with release bars, the grade's revision B FAIL on
       setup, ``make handoff-fast`` status 0

A release run is a clean clone of the release commit with an empty
``build/``.
The excerpts of each release run are ``runs/signoff/rNN_*.txt``: r14 for
release 1.0, r16 for 1.1, r18 for 1.2, r19 for 1.3, r20 for 1.4, r21 for
1.5, r22 for 1.6, r24 for 1.7, r25 for 1.8, r27 and r27c for 1.9, and r28
and r29b for 1.10 (r28b: the grade before its trunk split).
