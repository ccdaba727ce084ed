r25: revision B closed and threshold recovery; release 1.8
==========================================================

One clean clone of ``fcb4ff9`` with an empty ``build/`` ran, in two chains
side by side: ``make signoff SIGNOFF_FLAGS=--record`` (status 2, 4,163 s),
``make -k -j 3 release`` (status 0, 2,825 s), ``make handoff`` (status 0, 280 s),
``make checks-fail-once frozen-m1-fail-once spare-map-fail-once
keys-mode-fail-once keys-mutants keys-mutants-fail-once`` (status 0, 288 s);
and ``make signoff-fast SIGNOFF_FLAGS=--record`` (status 2, 3,455 s), then
``make release-fast`` (status 2, 3,750 s) and ``make handoff-fast``
(status 0, 129 s). The CI dry run of ``fcb4ff9`` (empty HOME, clean
clone) passed in 559 s.

What changed
------------

Release 1.7 (r24) left revision B and the signed-key change alone open on
setup at SS (-25 ps into ``u_digit.next_reg[0][7]`` and ``[1][7]``), the
unit's SLVT share over release 1.6's, and mutant 110 without a proof.

* The digit spare group is split where its registers lie apart
  (``28f0ca4``). Release 1.7's placement puts the next-digit registers of
  lanes 0 and 1 in the north record band and of lane 3 in the south, 60 um
  from the rest. Clusters of registers within 20 um each get two XOR2 a
  register, and the small ones a buffer and an inverter, so the signed-key
  XOR stands beside the register it feeds. Revision B's setup at SS went from
  -25.1 to +19.2 ps, the signed-key change alone's from -25.4 to +28.5 ps.
* Threshold recovery before each level's final database (``ee20af2``,
  ``5f1ff71``): an SLVT cell outside the clock network with 60 ps of setup
  slack on the extracted wires takes the LVT cell of its footprint, kept
  where it leaves 40 ps. It swapped 472 of the slice's SLVT cells and 1,276
  of the top's (r24 had 1,753 and 2,154), with every level's worst setup on
  the flow's wires unchanged, and runs in
  revision A's variants only (in revision B's it changed a flavour, which the
  frozen comparison counts as a base-layer change).
* Revision B's new flops (``4016764``, ``f4aa752``): two to a leaf before the
  next leaf within 5 um is taken, and only nets that drive no further clock
  buffer, as deep in the tree as the nearest leaf (on the grade's top a net
  named as a leaf three levels up clocked a new flop 270 ps before its scan
  successor).
* The top's hold ECO times the inputs' flat reference from the unit's mean
  arrival and keeps 15 ps of setup (``d5e7614``).
* Mutant 110 proved (``4ec15e0``): ``top_110`` and ``last_pass_slice``.

Power
-----

``python3 scripts/power_breakdown.py --run r25 build/signoff/rsu_slice
build/signoff/rsu_top`` on this run's outputs (``runs/signoff/r25_power_breakdown.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - r23 (release 1.6)
     - r24 (release 1.7)
     - r25 (release 1.8)
   * - ``rsu_top`` power (revision A)
     - 49.728
     - 46.587
     - 46.308
   * - logic power, less 1.5 mW for each of 21 SRAMs (target 16.4)
     - 18.228
     - 15.087
     - 14.808
   * - the top's own cells
     - 9.284
     - 7.856
     - 7.601
   * - each slice's own cells
     - 2.236
     - 1.808
     - 1.802

Revision B 46.21, the hole alone 46.19, the signed-key change alone 46.32,
the grade 48.78 mW (r22: 52.67).

Results
-------

* ``rsu_slice``, ``rsu_top``, ``rsu_top_b``, ``rsu_top_hole`` and
  ``rsu_top_keys``: SIGNOFF PASS. Setup at SS +22.8, +28.3, +19.2, +16.5 and
  +28.5 ps; hold at FF +7.0, +11.1, +11.0, +11.0 and +9.8 ps. Bench 5,537
  sort cycles and latency 10 (revision B and the hole 5,468 and 11); coverage
  100% of lines and branches; mutants 29 of 30 and 17 of 20 at the top, 29 of
  30 and 18 of 20 in the slice, every survivor proved (``make
  mutant-proofs``, 10 of 10). Frozen 7 of 7 and ``make frozen-m1`` 0 changed
  cuts of 45,957 for revision B and each change alone.
* Targets: SLVT 7.7% of the unit (r24 13.0%, r22 11.0%); spares slice 2.00%
  and 17.2 um, top 2.21% and 20.5 um; IR drop 0.415% and 1.378%; port skew
  35.2 ps (B 38.6, hole 38.8, keys 35.2 ps); global-routing overflow 521
  tracks (r24 603).
* Flat timing (SS setup, SS hold, FF hold): A +26.5 / +14.4 / -3.1 ps, B
  +7.8 / +13.5 / -2.7 ps, the hole alone +6.4 / +15.2 / -3.1 ps, the
  signed-key change alone +26.5 / +13.8 / -3.2 ps. ``make signoff`` ended
  with status 2 on the FF hold of all four.
* Grade: ``rsu_slice_fast`` SIGNOFF PASS (+22.2 / +11.7 ps). ``rsu_top_fast``
  SIGNOFF FAIL on port skew at SS, 53.2 ps against 44.65 ps, nine port
  registers of the staging FIFO over (setup +18.3 ps, hold +2.8 ps).
  ``rsu_top_b_fast`` SIGNOFF FAIL: setup -75 ps into ``beat_accepted_copy``,
  hold -36 ps from ``segment_signed`` to ``digit_next[1]``'s scan input, port
  skew 56.6 ps, two slews of the signed-key net over the limit and 3 VIA12
  changed. ``rsu_top_hole_fast`` PARTIAL, 2 VIA12 changed (r22: 1, r24: 3).
  Flat timing +22.5 / -24.2 / -15.8 ps; ``make signoff-fast`` stopped its
  checks there, so the grade's targets, scan flush and four-state check did
  not run.
* Release bars: the slice, revision A, revision B, the hole alone and the
  signed-key change alone SIGNOFF PASS; the grade's slice PASS, its top FAIL
  on port skew and its revision B FAIL.
* Hand-off: ``make handoff`` and ``make handoff-fast`` wrote every view and
  the spare map (revision B 111 spares used, the hole alone 53, the
  signed-key change alone 58, 0 faults). Fail-once: every check rejected its
  bad input, and ``make keys-mutants`` caught its eight cases.

Flat hold and the grade
-----------------------

The flat FF hold of revision A fell from +4.3 ps (r24) to -3.1 ps. In this
layout the ECO met its own reference on every end but
``u_stage_fifo.prefetch_head``, whose short and long paths from ``sc_ready``
share their cells: it left hold there at +1.2 ps from the unit's mean and
setup at 19.1 ps on the flow's wires, and flat timing takes as its reference
a slice register 15.7 ps before the mean at FF. The same ECO's hold on those
paths is what brings revision B's and the hole's flat setup under +10 ps.

The grade's top has a new clock tree. A development run of the grade with the
digit group whole and release 1.7's hold ECO (uncommitted settings) gave
52.2 ps of port skew on ``sc_valid``, so neither of those changes is the
cause there; the other input that changed ahead of the tree is the slice's
timing views, after the slice's threshold recovery. The staging FIFO's port
registers are clocked 53 ps after the mean at SS, and the grade's flat hold
misses at both corners on ``sc_ready`` into ``prefetch_count[1]``, one of
them. No
attempt on the grade's port skew was made in this release.

Excerpts: ``runs/signoff/r25_*.txt``.
