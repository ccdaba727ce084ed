r27: the register port's mend and the full staging FIFO laid out again; release 1.9
===================================================================================

Revision A's RTL changed in two places (``9b971c3``): the core takes no
register request while it sees ``rst_reg_n`` low, and the staging FIFO grants
room from 4 free entries instead of 12. ``test=reset_both`` and
``test=fifo_fill`` (``ab34e6c``) and the four-state check with ``rst_n``
released first (``494fcc5``) fail before the mend and pass after it. The
whole design was laid out again from synthesis, and revision B and each
change alone made again from it by their ECO scripts.

Development layouts
-------------------

Each line is one layout of the development build, judged with ``signoff run
--only slack,electrical,clocks`` (and ``frozen`` for revision B's variants).

.. list-table::
   :header-rows: 1

   * - Layout
     - What failed
     - Cause
     - Fix
   * - The mended RTL on release 1.8's flow
     - Top port skew at SS 99.7 ps (``offer`` at 0.514 ns, mean 0.414);
       revision B setup -158 ps (``reset_core`` to ``core_rdata[0]``),
       27 slews; the hole alone -77 ps into ``beat_accepted_copy``; the
       signed keys alone -167 ps
     - The ten SRAM port gates joined one BUFx3 (39 fF, 0.21 ns slew), which
       made its subtree 0.1 ns late; the control spare group stood at the
       mean of the register port and the sequencer, 60 um from each; the
       hole's copy sat behind eight fixed delay stages and eight of revision
       A's hold buffers
     - ``50e9930`` (driver sized back), ``5c7c611`` (control group split),
       ``308c154`` (copy tap)
   * - Both on revision A
     - 67 tie pins at 0.38 ns of slew
     - The split cluster's 35 cells were tied to the first cluster's ties,
       85 um away
     - Ties of each cluster's own (``5c7c611``)
   * - Revision B, first rounds
     - Setup -108 ps into ``control_signed``, then -0.39 ns into
       ``segment_signed``; wires of 150 um
     - The patch's cells spread over both control clusters: the flop between
       its readers, the start decode over both; once synthesis mapped the
       XORs into AO22s of the far groups
     - ``a9d27d2`` (flop beside its D logic, segment copy on the segment
       gate's enable, XORs and the copy's gates drawn as cells)
   * - Revision B, frozen comparison
     - 1 to 3 VIA12 changed (``u_stage_fifo._3901_/B2`` and ``/B3``,
       ``spare_digit_low_data``)
     - A moved pin of revision A and a free spare between two taken ones gave
       up their cuts; only taken spares were avoided on the second pass
     - ``939f314``, ``471aeb7``: such pins and neighbours are avoided, in up
       to three passes
   * - Revision B, slews
     - 9 pins at up to 0.41 ns, then 6
     - One copy of ``reset_core`` served readers 85 um apart; 84 um wires to
       the digit group on single INVx1 spares with no far buffer free
     - ``a9d27d2`` (each spare reads its nearest copy), ``eed3830`` (middle
       stages to the far loads): setup -8.2 -> +8.5 ps, slews left open

Three more attempts on the slews of revision B and the signed-key change
alone did not clear them: a long-net limit of 45 um instead of 60 changed no
decision (8 pins, 0.396 ns); twice the control group's buffers moved revision
A's placement and gave 6 pins at 0.372 ns with setup -1.7 ps; that and six
digit buffers gave 6 pins at 0.402 ns and 2 VIA12 changed. A layout with four
control buffers split two and two and six digit buffers left the hole alone
at -13.8 ps (a mask through an AO22 once the passes had avoided both of the
gate's siblings). Those spare counts were not kept. The slews stand in
``signoff/pending``.

Release run
-----------

One clean clone of ``6c5fb6a`` with an empty ``build/`` (r27) ran ``make
signoff SIGNOFF_FLAGS=--record`` (status 2, 4,184 s), ``make -k -j 3
release`` (status 2, 1,973 s), ``make handoff`` (status 0, 245 s) and the
fail-once targets with ``make keys-mutants`` (status 0, 365 s), and beside
them ``make signoff-fast SIGNOFF_FLAGS=--record`` (status 2, 3,649 s).
Revision B and the signed-key change alone failed equivalence there (below),
so the release bars of the hole and the signed keys, ``make release-fast``
and ``make handoff-fast`` were stopped. A second clean clone, of ``1c95e5e``
(r27c), made revision A again (the same layout: every figure of the slice and
of revision A's top below repeats r27's), then revision B and each change
alone, and ran sign-off of the slice, revision B, the hole alone and the
signed-key change alone with ``--record``, their checks, their release bars
and their hand-off.

r27 found two faults of the ECO scripts, both mended before r27c:

* The signed-key patch still decoded a register access as release 1.8's RTL
  did, without the mend's wait for ``rst_reg_n``: ``rtl`` gave
  ``control_signed`` and ``core_rdata[0]`` unequal to the RTL and ``equiv``
  left the digit registers unmatched behind them, in revision B, the
  signed-key change alone and the grade's revision B (``eb89323``).
* The hole's copy of ``beat_accepted`` took a grid group's only flop, and the
  spare reach check failed revision B and the hole alone on that group
  (``1c95e5e``).

Results of revision A and the slice (r27)
-----------------------------------------

* ``rsu_slice`` and ``rsu_top`` SIGNOFF PASS, release bars passed. Setup at
  SS +22.8 and +19.3 ps (r25 +22.8 and +28.3), hold at FF +7.0 and +10.5 ps;
  port skew 9.4 and 12.4 ps (r25 top 35.2 ps). Bench 5,537 sort cycles,
  latency 10; coverage 100% of lines and branches at both levels; mutants 29
  of 30 and 17 of 20 at the top, 29 of 30 and 18 of 20 in the slice, the
  survivors proved (``make mutant-proofs``, 10 of 10).
* Flat timing (SS setup, SS hold, FF hold): +26.5 / +23.2 / +8.5 ps (r25
  +26.5 / +14.4 / -3.1).
* Targets: SLVT 7.6% of the unit; spares slice 2.00% and 17.2 um, top 2.11%
  and 20.2 um; IR drop 0.415% and 1.374%; logic power 15.07 mW (r25 14.81),
  46.57 mW in all, the top's own cells 7.87 mW (``r27_power_breakdown.txt``);
  global-routing overflow 633 tracks (r25 521). Scan flush 6 and 32 chains;
  four-state check 3,548 samples with ``rst_n`` released first.
* Grade: ``rsu_slice_fast`` SIGNOFF PASS (+22.2 / +11.7 ps).
  ``rsu_top_fast`` SIGNOFF FAIL on port skew only, 45.5 ps against 44.65 ps
  (r25 53.2 ps), setup +16.1 ps, hold +4.8 ps. Flat timing +22.5 / -12.2 /
  -14.0 ps (r25 +22.5 / -24.2 / -15.8). ``rsu_top_b_fast`` SIGNOFF FAIL, with
  the signed-key patch before ``eb89323`` (equivalence as above; setup -336
  ps into ``next_reg[1][7]``, slews up to 0.75 ns, port skew 50.3 ps); its
  frozen comparison and the hole alone's found no VIA12 changed, so their
  pending rows were removed. Not run again after the mends.

Results of revision B and each change alone (r27c)
---------------------------------------------------

* ``rsu_top_hole`` SIGNOFF PASS; ``rsu_top_b`` and ``rsu_top_keys`` SIGNOFF
  OPEN on slew alone (four pins at SS each, worst 0.390 and 0.376 ns,
  ``signoff/pending``). Setup at SS +3.1, +5.4 and +19.4 ps; hold at FF
  +10.7, +10.5 and +10.5 ps; port skew 13.2, 12.5 and 13.0 ps. Equivalence
  and the RTL check pass; frozen comparison 7 of 7 and ``make frozen-m1``
  passes for all three; revision B's bench 5,468 sort cycles, 255 hole
  cycles.
* Flat timing: revision B +26.5 / +20.1 / -0.4 ps (fails at FF), the hole
  alone +26.0 / +21.9 / +0.2 ps, the signed-key change alone +26.5 / +23.2 /
  +8.5 ps. Scan flush 6 and 32 chains and the four-state check (3,548
  samples) pass for each; spares left 1.98%, 2.01% and 2.07%, reach 20.2 um.
* Power 46.48, 46.45 and 46.60 mW; IR drop 1.374%, 1.374% and 1.375%.
* The first sign-off of these levels in r27c ran beside the slice's and
  judged its power and levels before the slice's run had ended (``levels``
  failed, power 15.3 mW); they were signed off again once it had, and the
  figures above are of that second run. The release bars of revision B and
  of each change alone were not run (those of revision B and the signed keys
  allow nothing open).

The CI dry run (``.ci/run``, empty HOME, clean clone) of ``1c95e5e`` passed
in 969 s, beside r27c.


Excerpts: ``runs/signoff/r27_*.txt``.
