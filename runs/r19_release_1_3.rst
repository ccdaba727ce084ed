r19: the grade's flat hold and revision B on the grade's top; release 1.3
========================================================================

This record has two parts: the work on the two misses that release 1.2 left
on the 1.12 GHz grade (r18), done in a working build that held a copy of a
rebuild of ``7d95166`` (the same figures as r18 where both were read), and the
release run of release 1.3, one clean clone of one commit with an empty
``build/``.

The grade's flat hold at FF
---------------------------

r18's flat timing of the grade missed hold at FF by 2.3 ps, ``sc_ready`` to
``u_stage_fifo.prefetch_head``, counted from ``u_desc_queue.entry_dst[3][5]``.
Read from the flat log of the rebuild (``build/fast/checks/flat/fast_func.log``):

.. list-table::
   :header-rows: 1

   * - Registers on ``clk`` at FF
     - Pins
     - Mean latency
     - Spread
   * - the slices' flops
     - 6,116
     - 191.9 ps
     - 171.8 to 220.3 ps
   * - the top's flops
     - 2,644
     - 209.9 ps
     - 180.3 to 252.8 ps
   * - all flops
     - 8,760
     - 197.3 ps
     - 171.8 to 252.8 ps

The port budgets count from the register nearest the mean clock arrival. At
the top alone (the slices by their timing views) that mean is the top's
registers', 209.9 ps; in flat timing the slices' registers draw it to
197.3 ps, and the reference register, ``u_desc_queue.entry_dst[3][5]``, is
launched at 183.3 ps early. The capture register ``prefetch_head`` is
clocked late, 249.3 ps, one of the port registers towards the edge of the
port-skew window (28.1 ps in r18). The same path has +24.3 ps from the top's
reference, and the grant paths from ``sc_ready`` are the top's tightest for
setup (+25.8 ps in r18), so the hold ECO had left it at its margin from the
top's reference alone.

The fix (``ee32aa0``, ``99723e7``): the grade's hold ECO
(``ECO_FLAT_REFERENCE = 1``) also times every input on ``clk`` for hold from
the top register nearest the unit's mean arrival. It finds that mean from the
top's registers and, for each slice, its clock pin's arrival plus the slice's
own mean register latency, which ``flow/scripts/slice_clock.tcl`` writes a
corner a session from the routed slice (1,533 registers; 200.3 ps at SS,
109.1 ps at FF). In the ECO's session the unit's mean came 11.3 ps before the
top's at FF, and the reference was ``u_sequencer.seg_dst[0]``. The repair
then met the ends that it could; ``prefetch_head`` and ``prefetch_count[0]``
could not take a buffer at the end without breaking setup, so they are mended
on their worst hold path: a cell there first takes a slower threshold flavour
of its own footprint, else a cell input gets a BUFx2 (RVT, LVT or SLVT, the
slowest that fits), wherever the worst setup slack through it stays at least
15 ps.

The setup floor was read in three steps, each laid out and signed off:

.. list-table::
   :header-rows: 1

   * - Floor and means
     - Grade top, setup (SS)
     - Grade top, flat hold (FF)
     - Revision B on it, setup (SS)
   * - r18, none
     - +25.8 ps
     - -2.3 ps
     - +14.6 ps
   * - 5 ps, buffers only (6 buffers)
     - +8.4 ps
     - +7.7 ps
     - **-5.8 ps**, ``sc_ready`` to ``prefetch_count[0]``
   * - 20 ps, buffers only (1 buffer)
     - not signed off: the ECO left ``prefetch_count[0]`` at 2.3 ps, where
       4.5 ps had given -1.4 ps flat before
     - \-
     - \-
   * - 15 ps, flavours first (2 cells to LVT, 1 SLVT buffer)
     - +19.7 ps, SIGNOFF PASS
     - +0.8 ps (PASS)
     - +12.0 ps (slack PASS)

Revision B's hole gate costs the grant paths 14.2 ps (the second row), and
the flow's wires read them 3.6 ps worse than sign-off's, so the floor of
15 ps leaves revision B about 4 ps at the least (it kept 12.0 ps). The window on ``prefetch_count[0]`` is
narrow: the capture register is clocked about 25 ps after the top's mean at FF,
and the unit's reference another 12.6 ps earlier; +0.8 ps of flat hold is
thin, and the open items say so. Balancing the slices' clock pins later in
the grade's tree, which would remove the 12.6 ps at its cause, was not tried
here.

Revision B on the grade's top
-----------------------------

r18 left, besides the frozen cuts (3, and 1 for the hole alone): 63 nets with
partial parasitics, 7 router faults, and one slew (``spare_digit_bufx2_3/A``,
0.3365 ns against 0.32). Each change below was laid out (``make
RSU_GRADE=fast layout-b``, 2 min) and judged by ``signoff run
signoff/rsu_top_b_fast.toml --only routing,frozen,parasitics,electrical``
on its own ``--out``.

Partial parasitics. In the SPEF of a partial net, the pin's cut and its
landing form an island with no resistor to the rest. The causes read:

* The cut was joined to the router's nearest M2 point in the landing, and
  that point lay on an M2 piece that hangs on the router's tree by a patch
  (RECT) alone, which the extraction does not follow (``net3288``, whose cut
  at (17.685, 51.219) joined a piece from 17.631 to 17.690 um). Joining to a
  via's foot first: 63 to 27 nets.
* The router reaches a landing from several sides, as it would a pin, and
  only the landing joins the branches. Joining the cut to one point of each
  branch (never two of one branch): 27 to 7.
* The rest were tried on the DEF that sign-off reads, with the extraction
  run on a copy: drawing the joining piece with M2's default extension in
  place of none joined 5 of 12 nets; removing a piece where the router's M2
  runs across the cut joined ``net4627``; a second copy of the router's via
  at a landing joined it too, so the extraction's loss lies where a join
  closes a loop. With those rules the grade's top kept 7 to 11 partial nets
  from run to run, but at 1.06 GHz, which had none, the same rules left 6.

The joining rule is therefore a setting of the level (``RSU_LANDING_JOIN``,
``a16164a``): by default the nearest via foot, else the nearest point, one
join a cut (1.06 GHz: 0 partial nets, frozen, routing and electrical PASS);
the grade's top joins every branch (7 partial nets, against 32 with the
default rule on the same top).

Same-net gaps. The router left two pieces of one net's M2 25 nm apart on a
track (``spare_output_low_data``, an M2 end-of-line fault). Gaps under 54 nm
between pieces of one routed net are closed, since no other metal fits in
them beside M2's spacing on both sides: the M2 end-of-line faults of that
kind went, 1 to 8 gaps were closed a run.

Slew. The signed-key change's long net runs 151 um from the spare buffer by
its driver to the far buffer in the digit group; the first buffer is an RVT
spare. No spare buffer lies between them, but the grid groups hold single
inverters: two near the wire's thirds (``spare_11_invx1_0`` 71 um on,
``spare_12_invx1_0`` 29 um further, the far buffer 57 um on) bring the far
buffer's input within the limit (electrical PASS). At 1.06 GHz the same rule
took ``spare_11_invx1_0`` too, whose input landing shares tie metal with a
pin that stays tied, so its cut gave way (frozen 2 changes); the wire meets
the limit there without it, so middle stages are the grade's setting
(``RSU_ECO_MIDDLE_STAGES``).

Router faults. They move with every change of the routed nets; on the final
grade top the router left M3 corner spacing and minimum area beside the
landing of ``net3288`` at (16.77, 51.40), M3 corner spacing at (162.3,
61.66), and M2 end of line between ``u_stage_fifo._3895_``'s A2 and A3,
whose landings clashed and gave way, so that the router reached both pins
anew 36 nm apart on one track. The router reports none of them in its own
rounds; they appear when the held nets return to plain wiring. A routed ECO
stage that removes them without moving a kept cut was not written.

Frozen cuts. On the re-laid grade top one VIA12 moved (sign-off's frozen
item counts 2 changes, r18: 3 cuts): ``make RSU_GRADE=fast via12-causes``
with ``--details`` names ``spare_control_ao22x1_1/A1``, a spare input that
leaves its tie, whose cut moved from (19.089, 47.871) to (19.089, 48.015) um;
its landing shares tie metal with a pin that stays tied, and the two would
clash as two nets. The hole alone on the grade's top keeps every cut (r18: 1
moved).

Release 1.3: the release run
----------------------------

Release 1.3 is ``f915f0e``. Its release run is one clean clone of that
commit with an empty ``build/``, 8 threads for the layout and 4 sign-off jobs
on a 15-core machine, with two chains side by side (the grade's started
7 minutes later, so that the two did not apply revision B's RTL patches at
once):

* ``make signoff SIGNOFF_FLAGS=--record``, ``make -k -j 3 release``, ``make
  handoff`` and ``make checks-fail-once frozen-m1-fail-once
  spare-map-fail-once``;
* ``make signoff-fast SIGNOFF_FLAGS=--record``, ``make release-fast`` and
  ``make handoff-fast``.

``make signoff`` ended with status 0 in 41 min 44 s. ``make signoff-fast``
ended with status 2 in 44 min 50 s: revision B on the grade's top gives
SIGNOFF OPEN, which exits 0, but ``make frozen-m1`` counts its two moved cuts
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
       changes), setup +16.8 ps, hold +10.7 ps (FF), port skew 33.5 ps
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
     - SIGNOFF OPEN, 26 checks passed; open: frozen (2 VIA12 moved),
       routing (3 router faults), drc (1, M3.S.6), parasitics (7 nets);
       setup +12.0 ps, hold +11.4 ps (FF)
     - SIGNOFF FAIL (27 passed; frozen, routing, drc and parasitics
       fail, since the release bars allow no open item)
   * - ``rsu_top_hole_fast``
     - SIGNOFF PARTIAL as run: lock and equivalence PASS, frozen open
       (1 VIA12)
     - not run

The slices and revision A at 1.06 GHz give the same figures as in r18, item
for item in the excerpts; revision B at 1.06 GHz moved by its new joins and
gaps (setup +18.3 to +16.8 ps, hold +11.0 to +10.7 ps). Excerpts:
``signoff/r19_*.txt``. Pictures: ``pictures/``.

Project checks. At 1.06 GHz (``make signoff``): scan flush 6 and 32 chains,
four-state 2,551 samples, target checks (slice utilization 56.8%, SLVT
11.5% / 9.3% / 11.0%, spares 2.01% and 17.0 um, 2.20% and 20.9 um, revision
B 103 spares in use and 2.07% still spare), drop split 2.242% (revision B
2.241%), mutant proofs, ``make frozen-m1`` 0 of 45,415 V1 cuts changed for
revision B and for the hole alone, flat timing of revision A setup +24.2 ps
and hold +29.0 ps (SS), hold +6.9 ps (FF), of revision B +20.7, +17.5 and
+6.6 ps: all PASS. On the grade (``make signoff-fast``): scan flush,
four-state, target checks (utilization 59.2%, SLVT 16.0% / 11.2% / 14.9%,
spares 1.95% and 16.7 um, 2.17% and 21.2 um), drop split 2.440%, mutant
proofs and flat timing (setup +17.9 ps, hold +28.3 ps at SS, hold +0.8 ps at
FF) all PASS; ``make frozen-m1`` FAIL on revision B: 2 of 46,515 V1 cuts
added and 2 removed, the two moves above (the recipe stops there, so the
hole alone was not compared by it; sign-off's frozen comparison counts its
one).

Global routing of the top ends at 1,180 tracks over the derated capacity on
1,105 gcell edges at 1.06 GHz and 590 on 561 in the grade; r18 gave 600 for
1.06 GHz, which is a figure of the grade's log.

Hand-off and fail-once checks
-----------------------------

``make handoff`` ended with status 0 in 2 min 7 s: ``build/handoff`` holds
the slice's GDS, LEF, netlist and Liberty at three corners (6 files) and
revision A's and revision B's tops each with GDS, LEF, netlist, Liberty and
SPEF at three corners and SDC for ``func`` and ``shift`` (11 files each), and
the spare map (slice 296 cells and top 392, none used; revision B 111 used,
0 faults).

``make checks-fail-once frozen-m1-fail-once spare-map-fail-once`` ended with
status 0 in 2 min 51 s: every check rejected its bad input, among them an
added M1 wire and a moved VIA12 (rejected by ``frozen_m1.py`` and by
``via12_causes.py``) and a spare input moved off its tie.

``make -k -j 3 release`` ended with status 0 in 21 min 47 s. ``make
release-fast`` ended with status 2 in 47 min 2 s: the grade's slice and
revision A pass, revision B on the grade's top fails on its open items. ``make
handoff-fast`` ended with status 0 in 1 min 45 s: ``build/fast/handoff``
holds the grade's slice (6 files) and its revision A and revision B tops (11
files each).

A CI dry run (``.ci/run`` with an empty HOME on a clean clone of
``f915f0e``) passed in 356 s.
