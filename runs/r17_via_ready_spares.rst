r17: via-ready spares and revision B with V1 unchanged
======================================================

Development runs in the working build, commits ``a1cbc89`` to ``c62bf66``, 8
threads for the layout, 4 sign-off jobs. Each step was judged by ``make
frozen-m1`` and ``make via12-causes`` on the layout, by sign-off's frozen
comparison and by sign-off's ``routing`` check (``--only frozen,routing``,
each with its own ``--out``); the whole sign-off of the result is release
1.2's run, r18.

The 171 changes of r14
----------------------

Sign-off's frozen comparison places each via on every layer that it spans
and compares shape sets with net names ignored, so ``layer/M1`` passes
exactly when revision B has revision A's VIA12 cuts. ``make via12-causes``
(``scripts/via12_causes.py``) puts each cut that differs into the M1 pin that
it lands on and sorts it by that pin's nets in revision A and in revision B.
On r16's 1.06 GHz layouts, whose figures equal r14's:

.. list-table::
   :header-rows: 1

   * - Cause
     - Revision B: added
     - removed
     - nets
     - Hole alone: added
     - removed
     - nets
   * - Pin kept its net (the router laid new access)
     - 222
     - 226
     - 47
     - 119
     - 123
     - 14
   * - Pin changed net: spare input leaving its tie
     - 121
     - 123
     - 102
     - 58
     - 61
     - 40
   * - Pin changed net: existing pin rewired
     - 4
     - 4
     - 6
     - 4
     - 4
     - 6
   * - Spare output (no net, no cut in revision A)
     - 110
     - 0
     - 110
     - 55
     - 0
     - 55
   * - Pin left without a net
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Cut in no cell pin
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - All
     - 457
     - 353
     - 171
     - 236
     - 188
     - 75

The 171 nets are those that sign-off named. Every change is a VIA12 inside a
cell's M1 pin; no M1 wire changed.

What the router honours
-----------------------

Read from the router's documentation and tried on the routed databases:

* Access points. The database keeps none after routing; the pin-access step
  stores preferred points for connected pins only, and none for a spare's
  unconnected output. They cannot be used to pin a cut.
* Same-net wiring. A rerouted net's old wire is not extended: the router
  accesses each connected pin afresh, which is what moved the cuts of pins
  that kept their net.
* Block pins. A pin of the block on M2 (a ``BTERM`` with an M2 box) is
  reached on M2 with no V1 cut. This is the method: a cell pin that is to keep
  its cut leaves its net for the routing, and its old M2 landing stands in
  for it as such a pin (``flow/scripts/landing_pins.tcl``); afterwards the pin
  joins the net again and the wire gets the cut, the landing and the M2 piece
  to the router's point in it.
* Special wiring. The router keeps clear of other nets' special wiring, but
  does not hold M2's end-of-line and corner rules against it: the first
  via-ready landings, made as special wiring, gave the slice 34 M2 faults in
  sign-off's routing check (between the landings and router wires) though the
  router itself reported none. Landings that stand in as block pins gave none.
* V1 blockages. An obstruction on V1 over a pin's M1 keeps the router on the
  pin's own M2 shapes (the scan flops' ``D``, ``SI`` and ``SE``, XOR2
  inputs), as revision A reached them.

Three attempts
--------------

1. Revision B's routing keeps every cut (``517f8f5``), on a revision A
   without via-ready spares: 100 cuts added and 56 removed; with V1
   blockages on the pins reached on M2, 24 and 24 (1.06 GHz). What was left:
   spare inputs whose cut sat on one M2 bar with another input of the same
   tie net, so that the two could not become two nets (23), and one existing
   pin in the same position.
2. Via-ready spares in revision A (``b21289d``): every spare output gets a
   VIA12 and a 38 x 18 nm M2 landing, and every tied spare pin reached on M1
   a landing of its own, placed so that any two can belong to two nets (36 nm
   of M2 between landings on one track, 24 nm on neighbouring tracks, clear
   of cells' own M2; a cell's pins placed together by a search). 3 added and
   3 removed: two spare inputs whose landings shared old metal with another
   pin of their tie net (the tie cells' outputs had no landing of their own
   yet), and ``u_stage_fifo._3674_/B2``, whose cut sat 54 nm from
   ``B3``'s on one bar of their old net. The scatter hole's query met an
   AOI21 that timing repair had made of an output gate's enable term in the
   re-laid top, and now masks both its other inputs (``16ff823``).
3. (``c62bf66``) The tie cells' outputs get landings too; outputs stand on
   their landings during revision A's routing, like the tied pins, since
   sign-off found the faults above; a landing keeps its old metal's own
   ends, and is cut back, along that metal and clear of held and other
   metal, only where two nets share old metal; pins reached on M2 shapes
   count in that check; nets within 0.1 um of a taken spare, clock nets
   aside, are routed again on their own landings (with 1 um, 867 nets were
   routed again and the router left a corner-spacing fault on M5 between two
   of them; with none, one cut moved). At 1.06 GHz: no VIA12 added or
   removed for revision B or the hole, sign-off's frozen comparison 7 of 7
   and its routing check 5 of 5 for both. On the grade's top: 3 added and 3
   removed for revision B (``spare_control_ao22x1_0/B1``,
   ``spare_control_ao22x1_1/A1``, ``u_stage_fifo._3895_/A2``, the last
   54 nm from ``A3`` on one bar of ``net9657``) and 1 and 1 for the hole, and
   sign-off's routing check found four faults of the router on revision B's
   top (two corner-spacing on M3, one M3 minimum area, one M2 end of line
   beside a via of a tie net).

The ECO step takes about a minute. The issue's limit of three attempts is
reached: at 1.06 GHz the frozen rows are gone from ``signoff/pending``; the
grade's changes are real V1 changes, not the command's, so they stand as
failures of the grade's revision B and hole, with the cause above, and no
``tool:`` row.

The grade's flat hold at SS
---------------------------

r15 and r16 gave the grade a flat-timing hold of +10.6 ps at SS, func mode,
against +29.3 ps at 1.06 GHz. The path is ``sc_ready`` to
``u_stage_fifo.offer$_SDFFE_PP0P_/D``. It was timed again in both release
builds with the check's own inputs (both netlists, the SS SPEFs, the
constraints in mode ``func``, OpenSTA with 2 threads; both logs' worst
figures reproduced exactly). At 1.06 GHz the same path has +57.9 ps; its
worst there was another path.

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - 1.06 GHz
     - 1.12 GHz grade
   * - Reference clock arrival (early) that the input delay counts from
     - 335.8
     - 328.8
   * - Gates and buffers from the port
     - 101.6
     - 87.6
   * - Hold buffers
     - 79.8 (three BUFx2)
     - 29.7 (one BUFx4)
   * - Data arrival at ``D``
     - 523.7
     - 449.1
   * - Capture clock at ``offer``
     - 446.8
     - 419.5
   * - Uncertainty, library hold time
     - 8.0, 11.0
     - 8.0, 11.0
   * - Slack
     - +57.9
     - +10.6

The data path is 74.6 ps shorter in the grade, 50.1 ps of it in hold
buffering (three RVT BUFx2 became one BUFx4) and about 15 ps in two rebuffers
that the grade's repair left out; the capture clock comes 20.3 ps nearer the
reference and gives back part of it. The flow's hold repair works to a
10 ps margin and stopped just above it on this path; ``sc_ready`` is also the
grade's worst setup path (the grant path, budget 581 ps against 613), which
leaves the repair less room for delay on it. That is read from the figures,
not from the repair's log. The five
worst hold paths from ``sc_ready`` in the grade all run through the one hold
buffer (+10.6 to +28.8 ps). The margin meets the sign-off limit; it stands in
the open items as the grade's thinner hold.
