r28: revision B's signed-key decode in the digit group and the hole's delay stage; release 1.10
===============================================================================================

Release 1.9 left revision B and the signed-key change alone SIGNOFF OPEN on
four slews each, and flat hold at FF of revision B (-0.4 ps) and of the hole
alone (+0.2 ps) under the +5 ps margin. Revision A's RTL, netlists and
layouts are release 1.9's: r28 made them again from synthesis and its slice
and top DEFs are byte for byte r27's. Only the ECO scripts and the signed-key
patch module changed (``3bc95d6``).

Development layouts
-------------------

Each line is one layout of the development build, judged with ``signoff run
--only slack,electrical,clocks,frozen`` and ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - Layout
     - What failed
     - Cause
     - Fix
   * - s1: the signed-key decode drawn as cells of the digit group
     - Nothing of the slews: revision B and the signed keys alone pass
       ``electrical`` (the pending rows then fail as unused, and were
       removed); flat FF hold of B -0.0 ps, the hole alone +0.2 ps
     - Before: synthesis mapped the decode of digit 3 into NAND2s, which only
       the control cluster holds, and inverters of the digit group, so four
       wires of 83 to 84 um crossed between them, two on single INVx1
       spares. The sequencer's digit registers stand beside the digit
       group, 83 um east of the control cluster.
     - ``3bc95d6``: two NOR2 and an INV for each digit, placed in the digit
       group by the script; the segment copy's inverted output is the one
       wire that crosses, on a buffer and two middle inverters
   * - s2: a delay stage for the hole's NAND2 into ``prefetch_head``
     - Nothing: flat FF hold +8.5 ps for revision B, the hole alone and the
       signed keys alone; setup at SS +4.1, +7.3 and +19.3 ps
     - The NAND2 that stands in for revision A's inverter of ``advance``
       drives ``_3901_/B1`` directly, which revision A had behind its hold
       buffer ``hold8658``; the script read 16.8 ps of hold there and no net
       of the chain reached its margin of 20 ps, and flat timing read
       +0.2 ps
     - ``3bc95d6``: the margin is 25 ps and a NAND2 that no net of the chain
       brings to it gets delay stages ahead of its ``advance`` input (one
       buffer: 16.8 -> 27.1 ps, setup 50.4 -> 32.7 ps in the script)
   * - g1: the grade's revision B on the new scripts
     - Port skew at SS alone: 50.9 ps against 44.65 (7 port registers of
       the staging FIFO over); setup +7.5 ps, hold +3.2 ps, slews and
       frozen comparison pass
     - As the grade's revision A (45.5 ps, below), with the hole's flops
       on the same east leaves
     - None kept (g2, g3)
   * - g2, g3: the grade's top hold ECO with faster port leaves (not kept)
     - Setup -1.5 ps and hold -10.1 ps at ``sc_valid`` in the ECO's own
       timing (the flat reference of the inputs), against +16.7 and -20.0 ps
       before
     - On the grade's top the tree's east branch comes out of routing 30 to
       60 ps after the west (its BUFx16f at level 5 drives 25 leaves over
       80 um, and the tree builder had the tree at 18.4 ps). The grant
       paths from ``sc_ready`` into ``offer``, ``prefetch_head``,
       ``prefetch_count`` and ``sc_valid`` meet setup only with that
       lateness: an LVT leaf buffer (20 ps earlier) brought the latest port leaf
       to 30 ps after the port registers' mean in the ECO's own timing, but
       left setup -1.5 ps after the hold-buffer trim, and no cell
       of the path took a faster flavour without losing hold, which the
       flat reference binds on the same paths
     - None: ``eco_hold.tcl`` and the grade's settings were restored, and the
       grade's layout is release 1.9's

Release run
-----------

One clean clone of ``3bc95d6`` with an empty ``build/`` (r28) ran ``make
signoff SIGNOFF_FLAGS=--record`` (status 0, 3,539 s), then ``make -k -j 3
release`` (status 0, 2,473 s), ``make handoff`` (status 0, 251 s) and the
fail-once targets with ``make keys-mutants`` (status 0, 250 s).
A second clean clone of the same commit (r28b) ran ``make signoff-fast
SIGNOFF_FLAGS=--record`` (status 2, 3,017 s), ``make release-fast``
(status 2, 3,249 s) and ``make handoff-fast`` (status 0, 104 s). Its
``make checks`` had stopped at the failing flat timing, as the Makefile then
ran it, so ``make RSU_GRADE=fast -k checks`` ran after it in the same clone
(status 2 on flat timing alone, 634 s); ``3c85322`` makes ``make
signoff-fast`` run its checks so.
The two ran side by side on the 15-core machine.

Results at 1.06 GHz (r28)
-------------------------

* ``rsu_slice``, ``rsu_top``, ``rsu_top_b``, ``rsu_top_hole`` and
  ``rsu_top_keys`` SIGNOFF PASS, and their release bars pass. Setup at SS +22.8, +19.3, +4.1, +7.3 and
  +19.3 ps; hold at FF +7.0, +10.5, +11.3, +10.5 and +11.7 ps; port skew at
  most 9.4, 12.4, 13.6, 12.5 and 12.8 ps (limit 47.15 ps). Slews of revision
  B and the signed keys alone within 0.32 ns (r27c: 0.390 and 0.376 ns).
* Flat timing (SS setup, SS hold, FF hold): revision A +26.5 / +23.2 / +8.5
  ps, revision B +26.5 / +23.2 / +8.5 ps, the hole alone +26.5 / +23.2 /
  +8.5 ps, the signed keys alone +26.5 / +23.2 / +8.5 ps (r27c: B -0.4 and
  the hole +0.2 ps at FF). ``make signoff`` ended with status 0 for the first
  time since release 1.6.
* Revision B, the hole alone and the signed keys alone: equivalence and the
  RTL check pass; frozen comparison 7 of 7 and ``make frozen-m1`` 0 M1 wires
  changed and 0 V1 cuts added or removed; bench 5,468 sort cycles with 255
  hole cycles (B and the hole), 5,537 (the signed keys); scan flush of 32
  chains and the four-state check (3,548 samples) pass for each; spares left
  1.98%, 2.01% and 2.07%, reach 20.2 um; power 46.47, 46.45 and 46.60 mW;
  IR drop 1.374%, 1.374% and 1.375%.
* Revision A and the slice: as r27 (the same layouts): logic power
  15.07 mW, 46.57 mW in all; SLVT 7.6% of the unit; spares slice 2.00% and
  17.2 um, top 2.11% and 20.2 um; IR drop 0.415% and 1.374%; global-routing
  overflow 633 tracks; mutants 29 of 30 and 17 of 20 at the top, 29 of 30
  and 18 of 20 in the slice.

Results of the 1.12 GHz grade (r28b)
------------------------------------

* ``rsu_slice_fast`` SIGNOFF PASS (+22.2 / +11.7 ps). ``rsu_top_fast``
  SIGNOFF FAIL on port skew alone, 45.5 ps against 44.65 ps at SS (the same
  layout as r27's), setup +16.1 ps, hold +4.8 ps. Its flat timing +22.5 /
  -12.2 / -14.0 ps, on ``sc_ready`` into ``beat_accepted`` and ``offer``.
* ``rsu_top_b_fast`` SIGNOFF FAIL on port skew alone, 50.9 ps (r27: also
  equivalence, setup -336 ps and slews up to 0.75 ns); setup +7.5 ps, hold
  +3.2 ps; frozen comparison 7 of 7 and ``make frozen-m1`` pass for it and
  the hole alone, whose equivalence passes.
* Release bars: ``rsu_slice_fast`` PASS; ``rsu_top_fast`` and
  ``rsu_top_b_fast`` FAIL on ``clocks`` alone.
* The grade's checks: scan flush of 6 and 32 chains, the four-state check
  (3,548 samples), targets (slice 60.7% routed, SLVT 9.8% of the unit, spares
  slice 1.93% and 16.6 um, top 2.06% and 20.6 um, channels 10.26 um), drop
  split (0.422% + 1.447% = 1.869%) and the ten mutant proofs pass; flat
  timing fails on hold as above.

The CI dry run (``.ci/run``, empty HOME, clean clone) of ``3c85322`` passed
in 757 s, beside r28's release bars.

The grade's figures above are before r29, which splits its clock trunk and
lays the grade out again (the r29 record); release 1.10's grade is r29b's.

Excerpts: ``runs/signoff/r28_*.txt`` and ``runs/signoff/r28b_*.txt``.
