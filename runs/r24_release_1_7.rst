r24: clock gating at the causes of r23; release 1.7
===================================================

One clean clone of ``d531c92`` with an empty ``build/`` ran, in two chains
side by side: ``make signoff SIGNOFF_FLAGS=--record`` (status 2, 3,972 s),
``make -k -j 3 release`` (status 2, 2,695 s), ``make handoff``
(status 0, 304 s), ``make checks-fail-once frozen-m1-fail-once
spare-map-fail-once keys-mode-fail-once keys-mutants keys-mutants-fail-once``
(status 0, 287 s); and ``make signoff-fast SIGNOFF_FLAGS=--record`` (status 2,
3,913 s), then ``make release-fast`` and ``make handoff-fast``, which were
still running when this record was written (the grade's slice and top release
bars had passed; revision B's was still running, and ``make handoff-fast`` had
not started). The CI dry run of ``d531c92`` (empty HOME, clean clone)
passed in 533 s.

What changed
------------

The breakdown of release 1.6 (r23, ``runs/r23_power_breakdown.rst``) named
registers clocked while they hold, the SRAM clocks and the digit broadcast to
the slices that do not own a digit. Release 1.7 gates them:

* ``u_desc_queue``: candidate, check and entry gates; ``u_sequencer``: segment,
  status, chain-base and read-base gates; ``u_chain``: one gate from the scan
  to the base load (``chain_window``).
* ``u_digit``: each slice's copy marks a lane valid and loads its digits only
  when the slice owns the digit, behind one gate a slice with a hold a lane.
* ``rsu_sram_64x64``: a gate on each port's clock, on the port's enable. The
  clock-tree scripts take the gates off the clock net before the tree is built
  and hang each on the level that brings its SRAM pin nearest the mean
  register arrival.
* The top's gates are SLVT at 1.06 GHz as in the grade (the grant path met by
  10 ps with RVT gates on the deeper tree), and its hold ECO mends inputs from
  the flat reference as the grade's does (flat FF hold +2.3 ps without).
* Revision B's scripts, for the new layout: the hole script reads ``advance``
  as a NOR2 and an inverter, the enable term as an OA21 or AO21, and masks a
  load with no maskable input through a spare AO22; a second pass avoids the
  spares whose landings clash; new flops join a chain ahead of an ungated flop;
  the router's last markers are mended from M2 up; the signed-key net gets
  middle stages at 1.06 GHz.

Power
-----

``python3 scripts/power_breakdown.py --run r24 build/signoff/rsu_slice
build/signoff/rsu_top`` on this run's outputs (``runs/signoff/r24_power_breakdown.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - r23 (release 1.6)
     - r24 (release 1.7)
   * - ``rsu_top`` power (revision A)
     - 49.728
     - 46.587
   * - logic power, less 1.5 mW for each of 21 SRAMs (target 16.4)
     - 18.228
     - 15.087
   * - the top's own cells
     - 9.284
     - 7.856
   * - each slice's own cells
     - 2.236
     - 1.808
   * - queue and sequencer
     - 0.676
     - 0.108
   * - chain
     - 0.233
     - 0.019
   * - digit extraction
     - 1.783
     - 1.296
   * - the top's clock tree
     - 1.822
     - 1.326
   * - a slice's input registers / offset table / clock tree
     - 0.252 / 0.563 / 0.658
     - 0.116 / 0.376 / 0.581

The logic power fell by 3.14 mW (17.2%). Revision B 46.48, the hole alone
46.46, the signed-key change alone 46.60, the grade 48.83 mW (r22: 52.67).

Two trials on the development layout aimed at the top's repair buffers
(3.1 mW) and moved nothing: without the placer's early buffers repair added
7,563 where the layout had 7,295, and with long wires estimated on M4 it added
7,268. Neither was kept.

Results
-------

* ``rsu_slice`` and ``rsu_top``: SIGNOFF PASS. Setup at SS +22.7 and
  +27.5 ps, hold at FF +7.0 and +10.4 ps; bench 5,537 sort cycles, latency
  10; coverage 100% of lines and branches; mutants 29 of 30 and 17 of 20 at
  the top (survivors 25, 97, 100, 110), 29 of 30 and 18 of 20 in the slice.
* ``rsu_top_hole``: SIGNOFF PASS, setup +25.8 ps, hold +7.9 ps, frozen 7 of 7.
* ``rsu_top_b`` and ``rsu_top_keys``: SIGNOFF OPEN on setup at SS, -25.1 and
  -25.4 ps on ``u_digit.next_reg[1][7]`` and ``[0][7]`` from
  ``u_sequencer.digit_next[1]`` (rows in ``signoff/pending``); frozen 7 of 7
  and ``make frozen-m1`` 0 changed cuts for all three variants.
* Own checks: scan flush, four-state, targets, drop split and mutant proofs
  (8 of 8) pass. Flat timing: A +26.5 / +14.5 / +4.3 ps (SS setup, SS hold,
  FF hold); the hole alone +26.5 / +0.1 / -1.2 ps; revision B -25.1 / +1.1 /
  -2.4 ps; the signed-key change alone -25.4 / +13.5 / +3.4 ps. ``make
  signoff`` ended with status 2 on the flat timing of B and of the hole.
* Grade: ``rsu_slice_fast`` and ``rsu_top_fast`` SIGNOFF PASS (setup +22.1
  and +5.2 ps, hold +11.7 and +10.9 ps; flat +22.3 / +6.2 / +1.0 ps);
  ``rsu_top_b_fast`` SIGNOFF FAIL (setup -68 ps and hold -17 ps at the
  signed-key flops, two slews over the limit, 3 moved VIA12 open);
  ``rsu_top_hole_fast`` PARTIAL, 3 moved VIA12 open (r22: 1).
* Release bars: the slice, revision A and the hole alone SIGNOFF PASS;
  revision B and the signed-key change alone FAIL on slack alone; the grade's
  slice and top PASS.
* Hand-off: ``make handoff`` wrote every view and the spare map (revision B
  110 spares used, the hole alone 53, the signed-key change alone 57, 0
  faults). Fail-once: every check rejected its bad input, and ``make
  keys-mutants`` caught its eight cases.

Against r22: SLVT share of the unit 13.0% (11.0%), the slice's spare reach
17.2 um (17.0 um), IR drop 1.380% at the top (1.450%), global-routing overflow
603 tracks (1,180). The margins of release 1.7's targets that r24 missed are
in the README's open items: revision B and the signed-key change alone on
setup, flat FF hold of A (+4.3 ps against +5) and of B and the hole, and the
grade's revision B.

Revision B's setup: three attempts on the development layout, each with
revision A unchanged. The patch's cells from the digit group alone left
-4.8 ps (long wires both ways); the nearest grid XOR avoiding the clashing one
left -25 ps (the release); 60 ps of layout reserve on the eight bit-7 inputs
changed nothing, since revision A's paths already had more. A fence for the
bit-7 registers near the group made global routing stop on congestion.

Excerpts: ``runs/signoff/r24_*.txt``.
