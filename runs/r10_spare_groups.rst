r10: revision B's spare groups at twice the patches, revision A and B again
============================================================================

r07 left the hole's spare group short of twice the hole's patch in flops and
AO22 gates (10 flops for 6, 16 AO22 for 14 or 15), and r08 showed that the
buffers of long wires and the hole's delay chain take more BUF than the
groups held twice of. The groups were sized again from the cells that
revision B's layout takes (r08), and revision A's top and revision B were
built again from them with the files of commit ``3ccb10b`` and 8 threads. The
slice is unchanged: its layout came out the same, with the same figures.

Spare groups
------------

.. list-table::
   :header-rows: 1

   * - Group
     - Change, cells taken in r08
     - r07 group
     - r10 group
   * - ``spare_output`` (SLVT)
     - scatter hole: 6 flops, 14 AO22, 17 INV, 16 NAND2 and NOR2, 3 BUF
     - 10 flops, 16 AO22, 38 INV, 52 NAND2 and NOR2, 4 XOR2, 4 BUF
     - 12 flops, 30 AO22, 38 INV, 52 NAND2 and NOR2, 4 XOR2, 6 BUF
   * - ``spare_digit`` (SLVT)
     - signed keys, digit part: 8 XOR2, 4 NOR2, 2 INV, 2 BUF
     - 2 flops, 16 XOR2, 8 NOR2, 4 INV, 2 BUF
     - 2 flops, 16 XOR2, 8 NOR2, 4 INV, 4 BUF
   * - ``spare_control``
     - signed keys, control part: 2 flops, 12 NAND2, 11 NOR2, 9 INV, 2 AO22,
       1 BUF
     - 4 flops, 2 XOR2, 24 NAND2, 22 NOR2, 18 INV, 4 AO22, 2 BUF
     - unchanged

The placement check and the target check now count AO22 too (the hole's
group at least 28, the control group 4); ``tests/cases/output_ao22_short.tcl``
takes three AO22 out of the hole's group, and the target check then fails
with that fault alone (``make checks-fail-once``). The grid groups were
already over the share with their first cells, so the 2.9 um2 added to the
revision B groups raised the top's spares from 46.0 to 48.9 um2.

Revision A's top
----------------

The new group placed the top differently, and the clock tree with it: the
mean arrival at the top's port registers moved from 351 to 372 ps at SS,
and the hold repair took 416 buffers after the tree
and 504 after global routing, where r07's took 1,131 and 1,443. Setup before
the routed hold ECO was +27.5 ps (r07: -5.6 ps, before its trim), so the ECO
trimmed no hold buffer and added 17 for 33 ends. With 2,400 fewer buffers, the
global routing ends 821 tracks over the derated capacity on 783 gcell edges,
all with free tracks (r07: 1,075 on 1,009); the tightest area is still the
channel between the slice rows at x = 133 to 136 um. Detailed routing is
clean.

.. list-table::
   :header-rows: 1

   * - Figure, ``rsu_top``
     - r07
     - r10
   * - Setup slack, func, SS
     - +25.4 ps
     - +28.7 ps, ``sc_ready`` to a lane's output clock-gate enable
   * - Hold slack, func, FF
     - +11.6 ps
     - +11.6 ps (scan path in the staging FIFO)
   * - Flat timing with the slices
     - setup +25.8 ps (SS), hold +29.2 ps (SS) and +11.6 ps (FF)
     - setup +31.1 ps (SS), hold +29.3 ps (SS) and +11.6 ps (FF)
   * - Port-register skew on ``clk``, SS (at most 47.15 ps)
     - 40.0 ps
     - 42.8 ps
   * - Cell area
     - 2,366.7 um2
     - 2,165.1 um2
   * - Timing-repair buffers
     - 9,488
     - 7,102
   * - SLVT share
     - 13.3%, 11.9% for the unit
     - 9.7%, 11.1% for the unit
   * - Power, workload at TT
     - 49.96 mW
     - 49.40 mW
   * - Static IR drop
     - 1.450%, 2.242% with the slice's
     - 1.448%, 2.240%
   * - Spares, share and farthest point
     - 1.96%, 20.9 um
     - 2.28%, 20.6 um
   * - Global-route overflow
     - 1,075 tracks on 1,009 edges
     - 821 tracks on 783 edges
   * - Mutants caught, all and control
     - 100%, 90%
     - 100%, 90%

The spare share of 2.28% is within the target check's band (2% within 25%),
but above the 2.0% that the grid was sized for, since the routed area fell by
200 um2 and ``RSU_SPARE_GROWTH`` (1.22) still holds r05's growth from
placement to routing.

Revision B
----------

The ECO scripts ran unchanged on the new database and took 110 spares: 55 for
the signed keys and 55 for the hole, the same cells as in r08 but for one INV
fewer in the hole and two more BUF for the signed keys' long wires, which take
a second buffer near far loads wherever a free one lies within 30 um. The new
flops sit on ``clknet_leaf_20_clk`` (signed keys) and ``clknet_leaf_40_clk``
(hole), each ahead of a flop of the same leaf in its chain. Both of the hole's
NAND2 that replace ``advance``'s inverter read ``advance`` itself, its hold
slack there being 29.9 and 33.4 ps, over the 20 ps that the tap choice asks.
173 nets were routed again and 11,160 held in place; 32 of them run in the
channel between the slice rows (622 um), 15 in the stretch at x = 135 to
148 um (174 um), the signed-key wires between the register port and the digit
registers.

.. list-table::
   :header-rows: 1

   * - Figure, ``rsu_top_b``
     - r08
     - r10
   * - Setup slack, func, SS
     - +15.6 ps (``sc_ready`` to ``beat_accepted``)
     - +22.7 ps (``sc_ready`` to ``prefetch_count[0]``)
   * - Hold slack, func, FF
     - +11.6 ps
     - +11.6 ps
   * - Flat timing with the slices
     - setup +15.6 ps (SS), hold +23.3 ps (SS) and +8.9 ps (FF)
     - setup +24.4 ps (SS), hold +25.0 ps (SS) and +11.3 ps (FF)
   * - Port-register skew on ``clk``, SS
     - 44.2 ps
     - 45.5 ps (``beat_accepted_copy``)
   * - Worst slew, SS (at most 0.32 ns)
     - 0.305 ns
     - 0.260 ns, at a digit group buffer
   * - Frozen comparison
     - 179 VIA12 counted as M1 changes
     - 171 VIA12 counted as M1 changes; placement, base layers, clock tree,
       pins and outline unchanged but for the 8 listed flops
   * - ``make frozen-m1``
     - no M1 wire changed, 453 VIA12 added and 365 removed
     - no M1 wire changed, 457 added and 353 removed
   * - Spares left, farthest point
     - 1.83%, 20.9 um
     - 2.14%, 20.6 um, 102 in use
   * - Power, workload at TT
     - 49.85 mW
     - 49.30 mW
   * - Static IR drop
     - 1.449%, 2.241%
     - 1.447%, 2.239%

The hole alone passes equivalence; its frozen comparison counts 75 VIA12 as
M1 changes, and ``make frozen-m1`` finds no M1 wire changed (236 VIA12 added,
188 removed). The bench figures are those of r08: 5,468 cycles for 4,096
records, 5,723 with the 255 hole cycles, latency 11 cycles.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at ``3ccb10b`` gave SIGNOFF PASS for
the slice and revision A's top, SIGNOFF OPEN for revision B (frozen on the
``tool:`` row alone) and PARTIAL for the hole alone, with ``make checks`` and
``make checks-b`` passing every item, and recorded the figures in
``runs/signoff.csv``. The release run from an empty ``build/`` at the same
commit (r11, ``r11_release.rst``) gave the same figures.

Open
----

* Revision B is not signed off: the frozen comparison's M1 item, as in r08
  and r09.
* The top's global-route overflow stays listed (821 tracks, detailed routing
  clean), with the cause that r05 traced.
* The signed keys' long wires take as many BUF as lie within reach, so their
  count follows the stock: 3 in r08 with 4 in the two groups, 5 in r10 with 6.
