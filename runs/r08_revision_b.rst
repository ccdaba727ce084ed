r08: revision B as two ECO scripts on revision A
================================================

Revision B was built by ``make layout-b`` on the routed revision A top of r07
(the third layout with its trimmed ECO) and signed off with
``signoff/rsu_top_b.toml``, with the files of commit ``fe87bcd`` and 8 threads. The hole
alone was built the same way and held to equivalence and the frozen
comparison. The release run of ``make signoff`` from an empty ``build/`` (r09,
``r09_release.rst``) reproduced its figures.

What the scripts do
-------------------

Each change is an RTL patch (``eco/*.patch``), a patch module synthesized from
the spare masters alone (``make eco-count``) and a script that binds the
module's ports to revision A's registers and nets by query and takes the
nearest free spares. The final round took:

.. list-table::
   :header-rows: 1

   * - Change
     - Spares
     - Of which
   * - ``signed_keys``
     - 53
     - 2 flops (renamed ``u_regport.control_signed`` and
       ``u_sequencer.segment_signed``), 8 XOR2, 27 NAND2 and NOR2, 11 INV,
       2 AO22, 3 BUF for long wires
   * - ``scatter_hole``
     - 56
     - 6 flops (``run_count[3:0]``, ``at_last``, ``beat_accepted_copy``),
       17 INV, 16 NAND2 and NOR2, 14 AO22, 3 BUF

The new flops of each change sit on ungated leaves (``clknet_leaf_40_clk``
and ``clknet_leaf_79_clk``) and join their chains ahead of a flop on the same
leaf. 172 nets were routed again, and 12,768 other nets near them were held
in place while the router ran. ``make frozen-m1`` finds no M1 wire changed,
with 453 VIA12 added and 365 removed, each inside a cell's M1 pin (the hole
alone: 248 and 198).

``scripts/eco_channel.py`` counts 28 of the 172 routed nets in the 10.26 um
channel between the slice rows, 535 um there, and 15 of them in the stretch
at x = 135 to 148 um that carries the top's global-route overflow (191 um).
They are the signed-key wires between the register port and sequencer
(x = 20 um) and the digit registers (x = 150 um). The hole's nets stay in the
east band. Detailed routing of revision B is clean.

Sign-off
--------

``rsu_top_b`` passes 29 checks. The frozen comparison is open on its M1 item
alone, with a ``tool:`` row in ``signoff/pending``, so the level is not
signed off. Placement, base layers, clock tree, pins and outline are
unchanged but for the listed exceptions (8 spare flops renamed, 16 clock-tree
changes for their clock pins), with no cell added, resized or moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - first round (``540e217``)
     - final (``fe87bcd``)
   * - Setup slack, func, SS
     - -4.4 ps (``sc_ready`` to ``prefetch_count[1]``)
     - +15.6 ps (``sc_ready`` to ``beat_accepted``)
   * - Hold slack, func, FF
     - +4.3 ps (``sc_ready`` to ``beat_accepted_copy``)
     - +11.6 ps (revision A's own scan path)
   * - Slew at SS (at most 0.32 ns)
     - 0.387 ns on five digit-side NOR2 inputs
     - 0.305 ns
   * - Flat timing with the slices
     - setup -3.4 ps (SS), hold -1.3 ps (FF)
     - setup +15.6 ps (SS), hold +23.3 ps (SS) and +8.9 ps (FF)
   * - Port-register skew on ``clk``, SS
     - 44.3 ps
     - 44.2 ps (at most 47.15)
   * - Frozen M1 item (VIA12 counted)
     - 185 changes
     - 179 changes
   * - Static IR drop, top and total
     - 1.449%, 2.241%
     - 1.449%, 2.241%

The bench gives a record latency of 11 cycles, 5,468 cycles for 4,096
records with the 255 hole cycles left out and 5,723 with them, and 255 hole
cycles against the 256 allowed. ``make checks-b`` passes the scan flush of all
32 chains with the new flops, the four-state reset of the patched RTL, the
spare targets after use (1.83%, 101 spares in use, 20.9 um) and the drop
split.

Grant path
----------

The grant slack is the one to watch. Revision A's third layout left it at
+0.8 ps, and B's first round missed by 4.4 ps: the hole's NAND2 stands in for
revision A's inverter of ``advance`` and is about 6 ps slower. Two fixes made
up the difference:

* Revision A's routed ECO trims the hold buffers that the flow had put on the
  stem of ``advance`` (r07), which gave revision A +25.4 ps.
* Each NAND2 now reads ``advance`` from the earliest net of the buffer chain
  ahead of the inverter at which the worst hold slack through it stays 20 ps.
  The script judges this with the timer on revision A's extracted wires. Both
  NAND2s read the net one buffer ahead of the inverter's (37 ps and 23 ps of
  hold there in the script's view).

What failed on the way
----------------------

* A hold mux at each register's D pin (the first form of the patch) cost 50
  to 145 ps on the grant paths, because revision A's hold buffers had left
  those paths at a few ps. The masks sit on the registered inputs of
  ``sc_ready``'s gates, chosen from each cell's Liberty function.
* Reading ``beat_accepted`` for the hole put 12 fF of the register's own long
  wire on the port path (``sc_valid`` at -214 ps in the flow's timing). A
  spare copy loaded from the acceptance gate's first buffer fixed it. With six
  delay stages it met hold at +4.3 ps in sign-off but -1.3 ps in flat timing;
  it has eight now.
* Judging the NAND2 taps on wires estimated from placement read hold 70 ps
  worse than the extracted wires, because the clock nets were estimated too.
  The script now keeps the extracted wires and takes only the changed nets
  without wire.
* Repeaters every 60 um, taken from the grid groups' single inverters, made a
  control path of the signed-key patch 29 ps short, since those inverters lie
  far from the line. A long net now gets at most a second buffer near its far
  loads. The same path had run through a NAND2 of a grid group half-way
  between the control and digit groups, because the digit group has no NAND2;
  a cell now goes to the nearest listed group that has its master free.
* The router moved wires of nets that the ECO did not touch; holding them as
  special wiring for the route ended that. Obstructions in their place shorted
  the nets' own pins (550,000 violations).
* Equivalence first failed on five unpaired registers: spare flops now take
  the names of the registers they stand for.
* On the layout with the spare groups moved 10 um away (r07, second layout)
  the same scripts failed port skew at the top, as revision A did there.

Left open
---------

* The frozen comparison's M1 item, which counts VIA12 on rewired pins
  (``signoff/pending``, a ``tool:`` row, with ``make frozen-m1`` standing
  in). It was run again with sign-off 1.6d in this round and still counts
  them.
