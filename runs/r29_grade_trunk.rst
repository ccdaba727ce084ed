r29: the grade's clock trunk split and its hold ECO; release 1.10's grade
=========================================================================

r28b left the 1.12 GHz grade's top SIGNOFF FAIL on port skew alone (45.5 ps
against 44.65 ps at SS) and its flat hold at -12.2 ps (SS) and -14.0 ps (FF),
as in r25 and r27, and its revision B on port skew (50.9 ps). r28's attempt
g3 (a faster leaf buffer on the routed top, not kept) showed that the grant
paths from ``sc_ready`` met setup there only with their registers' lateness.
This run moves the cause before timing repair (``5e1b58e``). Revision A at
1.06 GHz is untouched: its settings do not name the two new options.

Development layouts
-------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - What failed
     - Cause
     - Fix
   * - g4: the probe of the grade's routed tree
     - (no layout) ``clknet_5_1__f_clk``: one BUFx16f, 25 leaf buffers, 275 um
       of routed wire, 123 ps of slew and 34.5 ps of wire delay to the far
       leaves; its siblings' nets 40 to 96 um with slews of 22 to 46 ps
     - The tree builder's estimate balanced the tree to 18.4 ps; the ten
       SRAM gates then joined this net, and routing made it slow. The
       repair before routing had balanced the grant paths on the estimate;
       the hold repair after routing padded them for the late leaves
     - g5
   * - g5: a trunk net with more than 16 buffer and gate loads split
     - Flat hold at FF -0.5 ps on ``sc_ready`` into ``prefetch_count[0]``;
       sign-off's slack, electrical and clocks pass: port skew 23.9 ps,
       setup +15.9 ps, hold +11.4 ps; flat hold at SS +0.8 ps
     - The hold ECO stopped at ``sc_valid``, which no branch buffer could mend
       within 15 ps of setup in its own timing (10.3 ps worst there, +15.9 ps
       in sign-off), and tried no other end
     - g7 (g6, the 8 ps setup floor alone, changed nothing, as the search
       still stopped at ``sc_valid``)
   * - g7: the ECO's setup floor 8 ps and its search going on past an end
     - Nothing of the grade's top: slack, electrical and clocks pass
       (setup +13.6 ps, hold +11.4 ps); flat hold SS +8.0 ps, FF 0.0 ps.
       The grade's revision B passes port skew and clocks, and misses setup
       by 9.2 ps into ``next_reg[0][7]`` from ``segment_signed``
     - Revision B on the grade: the decode's inverter came from the digit
       group's second cluster, 60 um north, and the segment copy's wire of
       163 um has an 83 um hop on an INVx1
     - Not mended (the grade's revision B is a test of the scripts' queries
       and is not signed off)

Revision A at 1.06 GHz, laid out again on ``5e1b58e`` in the development
build, gave the slice's and the top's DEFs of r28 byte for byte.

Release run
-----------

One clean clone of ``5e1b58e`` with an empty ``build/`` (r29b) ran ``make
signoff-fast SIGNOFF_FLAGS=--record`` (status 2, 2,697 s, on the grade's
revision B alone), ``make release-fast`` (status 2, 2,744 s, on the grade's revision B alone) and ``make handoff-fast``
(status 0, 102 s), and beside them ``make layout`` and ``make
layout-b`` at 1.06 GHz (143 and 198 s), whose five DEFs (the slice, revision
A, revision B, the hole alone and the signed keys alone) are r28's byte for
byte, so r28's sign-off of ``3bc95d6`` stands for them. The CI dry run (``.ci/run``, empty HOME,
clean clone) of ``5e1b58e`` passed in 656 s, beside r29b.

Results
-------

* ``rsu_slice_fast`` SIGNOFF PASS (its layout is r28b's): setup +22.2 ps,
  hold +11.7 ps.
* ``rsu_top_fast`` SIGNOFF PASS: setup +13.6 ps (``sc_ready`` into
  ``prefetch_count[0]``), hold +11.4 ps, port skew 23.9 ps at SS (r28b
  45.5 ps; limit 44.65 ps), power 48.90 mW (r28b 49.13), IR drop 1.446%.
* Flat timing of the grade (SS setup, SS hold, FF hold): +22.5 / +8.0 /
  0.0 ps (r28b +22.5 / -12.2 / -14.0 ps); FF hold passes with no margin.
* The grade's checks, which now run on past a failing one: scan flush of 6
  and 32 chains, the four-state check (3,548 samples), targets (slice 60.7%
  routed, SLVT 9.7% of the unit, spares slice 1.93% and 16.6 um, top 2.17%
  and 20.6 um, channels 10.26 um), drop split (0.422% + 1.446% = 1.869%) and
  the ten mutant proofs pass.
* ``rsu_top_b_fast`` SIGNOFF FAIL on setup alone: -9.2 ps from
  ``segment_signed`` into ``next_reg[0][7]``, 2 endpoints; hold +11.6 ps,
  port skew 28.4 ps; frozen comparison 7 of 7 and ``make frozen-m1`` pass for
  it and the hole alone, whose equivalence passes.
* Release bars: ``rsu_slice_fast`` and ``rsu_top_fast`` PASS;
  ``rsu_top_b_fast`` FAIL on slack alone.

Excerpts: ``runs/signoff/r29b_*.txt``.
