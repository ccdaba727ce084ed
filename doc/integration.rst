Integration notes
=================

These notes are for the cluster team that places the RSU beside the load unit,
the scratchpad crossbar and the cluster's register bus. The ports and their
behaviour are in the interface description. What follows is what the
neighbours must do for the unit to work and to meet its timing, and what we
hand over for each revision.

Release 1.7 changes neither ports nor function: every port, budget, register
and cycle count is release 1.6's. It gates the clocks of registers that hold
and of every SRAM port, so the netlists, layouts and every view differ, the
Liberty views of both levels included. Release 1.8 changes no port, function
or RTL either. Its spare cells stand elsewhere in the top, revision A's
routed cells with setup slack to spare are LVT rather than SLVT, and
revision B and the signed-key change alone close, so every layout, netlist
and view differs from release 1.7's. Release 1.9 mends two faults of the RTL
and keeps every port and budget. The core carries out no register access while
it sees ``rst_reg_n`` low, which needs both resets asserted from power-up (the
interface, Clocks and resets), and the staging FIFO lowers ``rec_ready`` only
once its 64 entries are taken. The design is laid out again, so every netlist,
layout and view differs from release 1.8's. Release 1.10 keeps revision A's
RTL, netlists, layouts and views (its run made the DEFs again byte for byte)
and changes the ECO scripts: in revision B and the signed-key change alone
the decode of digit 3 stands in the digit group, and in revision B and the
hole alone one NAND2 of the hole has a delay stage, so their layouts and
views differ from release 1.9's. The 1.12 GHz grade's top is laid out again
with its clock trunk to the staging FIFO split in two, so its layouts and
views differ too. The unit draws 46.57 mW (49.73 mW in release 1.6). Take
release 1.10's views for every revision.

Neighbours
----------

Load unit
  Returns one beat of four words for each accepted read request, in request
  order, through a valid/ready stream. It keeps ``rec_valid`` high, with
  ``rec_data`` stable, until the beat is accepted. It shares ``rst_n`` with
  the unit and drops every response that is outstanding when ``rst_n`` is
  asserted. The unit keeps at most 48 requests outstanding, so a response
  buffer of 48 beats never back-pressures the read-request channel. The
  throughput budget assumes a load latency of at most 40 cycles.

Scratchpad crossbar
  Takes one scatter beat of up to four 64-bit writes a cycle under
  ``sc_valid``/``sc_ready``. ``sc_ready`` is the grant and must reach the pin
  613 ps after the mean clock edge at the latest. A write accepted in cycle T
  must be visible to reads that the load unit accepts from cycle T + 8 on.

Register bus
  A four-phase request/acknowledge handshake on ``clk_reg``, described below.

Clocks and resets
-----------------

``clk`` (1.06 GHz, 0.943 ns) clocks everything except the register side of
the register port, which runs on ``clk_reg`` (200 MHz, 5 ns). The two clocks
are asynchronous. The unit relies on ``clk`` being at least 1.5 times as fast
as ``clk_reg``, and the ratio is 5.3.

Each reset is asynchronous at its pin and is synchronized in its own domain by
two flops, so its clock must run while the reset is low. The interface
description (section Clocks and resets) gives the edges on which each reset
takes hold, how long it must be held low, and the order of the two resets at
power-up. A shorter pulse may be missed, and a register write issued right
after it may be carried out twice. Either reset may be asserted alone and then
clears only its own domain:

* ``rst_n`` clears the descriptor queue, the running segment, the staging FIFO,
  the error and status registers and ``CONTROL``. A sort in progress is abandoned and its
  regions hold partial data. ``rd_valid``, ``rec_ready`` and ``sc_valid`` fall
  one edge before the logic behind them enters reset and rise no earlier than
  one edge after it leaves reset, so no transfer takes place while that logic
  is in reset. A register request that needs the core is held without
  acknowledge until the core leaves reset.
* ``rst_reg_n`` drops ``reg_ack`` one edge before the register side enters
  reset and keeps it low until one edge after it leaves reset. A request in
  progress is abandoned and the master must start it again once ``reg_ack`` is
  low. The core keeps running.

Register port
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, holds them until ``reg_ack`` rises, then lowers
``reg_req`` and waits for ``reg_ack`` to fall. Addresses 0x00 and 0x01 are
answered in the register domain, and every other address crosses into ``clk``
through two synchronizers each way. The interface description (section
Register port) gives the ``clk_reg`` edges on which ``reg_ack`` rises for
each. Accesses are carried out one at a time and in order.

Inside the unit the request level crosses into ``clk`` through a synchronizer
while address, direction and write data stay in their ``clk_reg`` flops, and
the read data stays in ``clk`` flops while the acknowledge is high. The
constraints bound each of these paths to one core period and check no hold on
them. The bus itself is timed on ``clk_reg`` alone, with the 2.5 ns budgets
below.

Port timing
-----------

The port budgets count from the mean arrival of the clock at the unit's
registers. Every output leaves a flop through a buffer only, except that in
revision B and with the hole alone ``sc_valid`` leaves its flop through the
hole's gate, which two more flops drive.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Against
   * - ``sc_``
     - 613
     - 613
     - ``clk``
   * - ``rec_``, ``rd_``
     - 420
     - 420
     - ``clk``
   * - ``reg_``
     - 2500
     - 2500
     - ``clk_reg``
   * - ``scan_`` (shift mode, 10 ns)
     - 3000
     - 3000
     - both clocks

Scatter port
------------

In revision A a beat is accepted on an edge with ``sc_valid`` and ``sc_ready``
both high. Once ``sc_valid`` is high the beat stays unchanged until it is
accepted, except through ``rst_n``. Every beat has ``sc_strb`` = 1111 except
the last beat of a pass when N is not a multiple of four. The four addresses of
a beat are distinct. The interface description (section Scatter port) bounds
the first offer of a record after its acceptance on the record stream.

Revision B adds the scatter hole. After the 16th beat accepted since the last
hole, ``sc_valid`` is low for one cycle, whatever the unit holds to offer, and
a beat that was offered is offered again unchanged in the next cycle. Only
accepted beats count, a pass's last beat counts as one, and the count runs on
across passes and segments. ``rst_n`` clears the count, and ``rst_reg_n`` alone
leaves it unchanged. With ``sc_ready`` held high the port carries at most 16
beats in 17 cycles. The hole is the crossbar's round-robin step and needs
nothing from the crossbar. Like a low ``sc_ready``, it is left out of the
throughput bound. The interface description (section Revision B) gives the full rules,
with those of ``CONTROL.SIGNED``.

1.12 GHz grade
--------------

The grade of revision A runs ``clk`` at 1.12 GHz (0.893 ns) with the same
ports, outline, pins' edges and register port. The crossbar and load-unit
budgets keep their share of the period: ``sc_`` 581 ps, ``rec_`` and ``rd_``
398 ps. Note that ``rec_valid`` and ``rec_ready`` stand within 5 um of the
channel's height on the west edge (about 69 um above the south edge) rather
than anywhere along it. ``make handoff-fast`` writes the grade's views, as
listed below for revision A, to ``build/fast/handoff``. The grade draws
48.90 mW at TT with each SRAM counted at 1.5 mW (r29b, an estimate for the
reasons below). In release 1.10 the grade's slice and top give SIGNOFF PASS
(r29b), with the grade's clock trunk to the staging FIFO split in two (the
specification, Clocks, resets and scan).

Power and estimates
-------------------

The unit draws 46.57 mW at TT in revision A (46.47 mW in revision B, 46.45 mW with the hole alone, 46.60 mW with the signed-key change alone), 38.71 mW of it
in the four slices and the five staging SRAMs, each SRAM counted at 1.5 mW.
Without the SRAMs' 31.5 mW the logic draws 15.07 mW, 7.87 mW at the top and
1.80 mW in each slice. Its static drop is 1.374% at the top and 1.789% with a
slice's own, within 3% a rail (r27, and r28 on the same layout). The kit's SRAM view is an abstract with
a typical timing view only, so these power and drop figures are estimates, as
is the timing of every path through an SRAM pin, which is taken from the
typical view with 10% of derate at every corner. The worst setup and hold
paths of both levels pass through no SRAM.

Pins
----

``rec_`` and ``rd_`` pins are on the west edge, ``sc_`` pins on the east edge
facing the crossbar, and ``reg_`` pins on the south edge. The unit routes up to
M7, and the cluster's grid joins its M7 power straps.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff``. The top of each
revision contains the four slices, so its GDS holds theirs and its netlist
instantiates ``rsu_slice``, whose own views come with revision A. Revision B
and each change alone have the same ports and slices as revision A. CORNER is ``slow`` (SS, 0.63 V,
100 C), ``typical`` (TT) or ``fast`` (FF), and MODE is ``func`` or ``shift``.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Revision
     - Contents
   * - ``rsu_slice/rsu_slice.gds``
     - slice
     - all
     - layout
   * - ``rsu_slice/rsu_slice.lef``
     - slice
     - all
     - abstract, with every used layer blocked
   * - ``rsu_slice/rsu_slice_CORNER.lib``
     - slice
     - all
     - timing view
   * - ``rsu_slice/rsu_slice.v``
     - slice
     - all
     - routed gate netlist
   * - ``rsu_top/rsu_top.gds``
     - top
     - A
     - layout, slices merged
   * - ``rsu_top/rsu_top.lef``
     - top
     - A
     - abstract, with every used layer blocked
   * - ``rsu_top/rsu_top_CORNER.lib``
     - top
     - A
     - timing view of the whole unit
   * - ``rsu_top/rsu_top.v``
     - top
     - A
     - routed gate netlist, after the hold ECO
   * - ``rsu_top/rsu_top_CORNER.spef``
     - top
     - A
     - parasitics extracted from the routed layout
   * - ``rsu_top/rsu_top_MODE.sdc``
     - top
     - A
     - constraints of one mode
   * - ``rsu_top_b/rsu_top_b.*``
     - top
     - B
     - the same set for revision B
   * - ``rsu_top_hole/rsu_top_hole.*``
     - top
     - hole alone
     - the same set for the scatter hole alone
   * - ``rsu_top_keys/rsu_top_keys.*``
     - top
     - signed keys alone
     - the same set for the signed-key change alone
   * - ``spare_map.txt``
     - all
     - all
     - spare-cell map

Each timing view is written in a session with one corner loaded, from the
constraints without their driving cells, which the view would otherwise count
into every arc. The views carry the constraints' on-chip variation (5%, and
10% on the SRAMs), and figures that rest on the SRAM's typical-only view are
estimates. The kit's extraction rules hold a single model, so the three SPEF
files carry the same wires.

Each SDC is the project's ``constraints/rsu_top.sdc`` read in one sign-off
mode on the routed layout and written out as plain SDC. The mode's case
analysis is fixed (``scan_en`` at 0 in ``func``, 1 in ``shift``), clocks are
propagated, and every port budget names the register clock pin that was
nearest the mean clock arrival at the slow and fast corners. A file reads on
its own with the netlist and the views. Note that OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so in shift mode it leaves
the registers behind the clock gates untimed. It reported 2,828 unconstrained
endpoints of revision A in that mode before release 1.7, most of them there,
with this file as with the project's constraints; release 1.7 gates more
registers, so more are untimed there, and the count was not taken again.

Rebuilding
----------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make layout``
     - both levels of revision A from synthesis to GDS, the slice's views
       and the top's hold ECO
   * - ``make layout-b``
     - the patched RTL, its synthesis, and the three ECO variants on revision
       A's routed top: revision B (``build/rsu_top_b/final``), the hole alone
       (``build/rsu_top_hole/final``) and the signed-key change alone
       (``build/rsu_top_keys/final``)
   * - ``make signoff``
     - all of the above, then the whole sign-off of the slice, of revision
       A's top and of each variant, and the project's own checks of each
   * - ``make release``
     - the release bars of the slice, revision A's top and each variant
   * - ``make handoff``
     - the hand-off views of revision A and of each variant, and the
       spare-cell map
   * - ``make spare-map``
     - ``build/handoff/spare_map.txt`` alone

The views are made from the layout in ``build/`` and do not start it again.

Revision B ECO scripts
----------------------

Revision B is made by two Tcl scripts on revision A's routed top, the database
after its hold ECO:

* ``eco/signed_keys.tcl`` adds ``CONTROL.SIGNED`` and the inversion of key bit
  31 where the digit is taken.
* ``eco/scatter_hole.tcl`` adds the scatter hole.

Each script can run alone on revision A. Run in that order, the two give
revision B. The RTL of each change is a patch in ``eco/`` that ``make rtl-b``
applies to copies of the RTL. Each variant is proved equivalent to its
patched RTL and signed off in full to revision A's targets with its frozen
comparison, in release 1.10's run (r28); the table below gives the revision
to take for each outcome of the approvals.

.. list-table::
   :header-rows: 1

   * - Approved
     - Take
     - Views
     - Signed off
   * - both changes
     - revision B
     - ``rsu_top_b/``
     - r28: SIGNOFF PASS, release bar passed; flat timing passes
   * - the scatter hole alone
     - the hole alone
     - ``rsu_top_hole/``
     - r28: SIGNOFF PASS, release bar passed; flat timing passes
   * - the signed-key change alone
     - the signed-key change alone
     - ``rsu_top_keys/``
     - r28: SIGNOFF PASS, release bar passed; flat timing passes; its bench
       runs ``registers``, ``signed``, ``signed_switch`` and revision A's
       runs in its own mode (the verification plan, section Each change
       alone)
   * - neither
     - revision A
     - ``rsu_top/``
     - r28: SIGNOFF PASS, release bar passed

On the 1.12 GHz grade, revision B and the hole alone are laid out as a test of
the scripts' queries. Neither is signed off there: revision B runs the whole
sign-off and gives SIGNOFF FAIL in r29b on setup alone (-9.2 ps, the
README's open items), and the hole alone is held to lock, equivalence and
the frozen comparison only.

A script takes its logic from the spare cells alone and adds metal from M2 up.
Cells, placement, clock buffers, M1 and V1 stay as in revision A
(``make frozen-m1``). Every pin of a net that is routed again keeps the VIA12
that it had in revision A, on whatever net that was, with the M2 landing
round it: for the routing the landing stands in for the pin as a pin of its
net on M2 (``flow/scripts/landing_pins.tcl``), and the router lays M2 and
above only. A spare output takes its via-ready landing; a pin that revision A
reached on its own M2 shape gets a V1 blockage, so that the router reaches it
there again. Landings of one old net that would clash as two nets are first
cut back to the least length, placed along the old metal where their new
ends keep clear of other metal; a landing left at its full length that then
clashes with one cut back is cut back too, and all are placed again, until
no clash names a landing at its full length; a pin whose landing still clashes, or finds no
clear place, gives up its cut and is reached as any pin (the run records
count them). Up to two more passes of a change then avoid what gave way: a
spare that was taken, a pin of revision A that moved to a new net, and the
taken spare beside a free one in its row, within 1 um, that lost its tie's
cut. Afterwards each kept cut is joined by an M2 piece to the
router's wire in its landing: to the nearest foot of a via up from M2, else
the nearest path point; on the grade's top, where the router reaches many
landings from two sides as it would a pin, to one point of each branch of its
wire that reaches the landing (``RSU_LANDING_JOIN``). Two pieces of one net's
M2 on a track less than 54 nm apart are joined, since the router keeps no
end-of-line rule between them. The router's own check then runs on the whole
top; a marker from M3 up is mended by lengthening a wire of one of its nets
along its layer, half a pitch first, kept only where the check then finds no
marker round the place and fewer in the whole top
(``flow/scripts/mend_markers.tcl``); M1, V1 and M2 are never drawn on there.
Last, each routed net's wire is written anew as straight runs, the same metal
with no two pieces of a track overlapping and a path point at every via and
joint (``flow/scripts/wire_runs.tcl``), so that an extraction that builds its
network from the wire's points finds every kept cut joined. A landing patch
that is a piece of a track joins the runs, since the router may end its wire
short of a landing on both sides and leave the landing alone to join them. Other nets near the rewired ones are
held in place while the router runs, and nets within 0.1 um of a taken spare
(clock nets aside) are routed again on their own landings. ``make via12-causes`` sorts any cut that
differs from revision A by cause. A new flop is clocked from the nearest
leaf of the ungated ``clk`` tree, never from ``clk_reg`` or behind a clock
gate, joins the nearest ``clk`` scan chain ahead of a flop on its own leaf,
and takes the name of the register it stands for. Each script lists the spare
cells it takes in ``build/rsu_top_b/eco/CHANGE.tsv``, one tab-separated row
each with the instance, master, role and, for a renamed flop, its spare name,
where CHANGE is ``signed_keys`` or ``scatter_hole``; the hole alone and the
signed-key change alone write theirs to ``build/rsu_top_hole/eco`` and
``build/rsu_top_keys/eco``.

The scatter hole reads timing. Its NAND2s that stand in for revision A's
inverter of ``advance`` read that signal as far up revision A's buffer chain
as keeps 25 ps of hold, or take delay stages of their own where no net of the
chain does, and the copy of ``beat_accepted`` chooses its tap the same way, so
the session needs revision A's extracted SPEF at each corner and the top's
constraints, which ``eco_revision_b.tcl`` reads before the changes. The
choices, with the slacks they saw, are in the run's log (``ECO-0046``,
``ECO-0047`` and ``ECO-0058`` for the NAND2s, ``ECO-0053`` and ``ECO-0050`` for
the copy).

To apply a script by hand, load revision A's final top database in the layout
tool with the flow's libraries, source ``flow/scripts/eco_revision_b.tcl``
with ``ECO_CHANGES`` naming the changes in order (``signed_keys scatter_hole``
for revision B, ``scatter_hole`` or ``signed_keys`` for one change alone), ``ECO_DIR`` at ``eco/``,
``ECO_PATCH_DIR`` at the synthesized patches (``make eco-count``),
``ECO_SOURCE`` at the folder of revision A's ``6_final.odb`` and
``6_final.spef``, ``RSU_SDC`` at ``constraints/rsu_top.sdc`` and
``ECO_RECORD_DIR`` for the lists. ``make pnr-revb``, ``make pnr-hole`` and
``make pnr-keys`` do exactly that and then write the GDS and DEF.

Spare-cell map
--------------

The map gives, for the slice, revision A's top, revision B's top and the top
with each change alone, every
spare group (``spare_GROUP``) with its centre in um, its cells by master and
how many are in use. A cell is in use once an input leaves its group's tie
net, the clock tie for a flop's clock, or once its output drives a net. Each
cell in use is listed with the change that takes it, its role and, for a flop,
its clock net and scan chain. The top carries the three revision B groups
(``spare_output``, ``spare_digit`` and ``spare_control``) beside the logic
that the changes touch. The map fails when a cell is in use that no change
lists, when a listed cell is still tied, or when a list names a cell that the
layout lacks. In revision A no spare cell is in use.
