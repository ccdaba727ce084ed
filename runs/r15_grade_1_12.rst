r15: the 1.12 GHz grade of revision A
=====================================

Commit ``aac9637`` with the scan-chain check's fix of this record, run in the
working build with ``make signoff-fast SIGNOFF_FLAGS=--record`` (status 2:
revision B's frozen rows had no pending entry yet, and the scan-chain check
then stopped on the grade's slice) and ``make RSU_GRADE=fast checks`` after
the fix (status 0). 8 threads for the layout, 4 sign-off jobs.

Placement at 893 ps
-------------------

Synthesis at 893 ps gave the slice 12,405 cells and 2,566.8 um2, against
11,497 and 2,486.4 um2 at 943 ps. At 52% starting utilization that grows the
die from 4,698 to 4,842 um2, over the 4,700 um2 goal, so the grade's slice
takes release 1.0's netlist (synthesized at 943 ps) and is closed at 893 ps by
the layout. Placed, its worst path had +7.0 ps (``slice_index`` into the offset
table, as at 1.06 GHz); synthesized at 893 ps it had -13.3 ps.

The top placed at 893 ps with +66.5 ps at ideal clocks. Routed with release
1.0's settings, it missed in the flow's timing only on clock-gate enables::

   rec_valid -> u_reader.u_input_gate.u_icg/ENA            -5.3 ps
     (gate clocked at 145.6 ps, registers' mean 397.4 ps; setup 65.2 ps;
      four BUFx12f on the 240 um from the north-west pin to the gate)
   sc_ready  -> u_stage_fifo.g_lane[3].u_output_gate.u_icg   -0.1 ps
     (gate clocked at 232.7 ps; setup 63.7 ps)

Since sign-off reads these enables about 16 ps slower than the flow, two
changes went into the grade's top settings (``flow/rsu_top_fast/config.mk``)
together: the top's 22 clock gates are swapped to SLVT after the floorplan
(setup about 40 ps at SS instead of 60), and ``rec_valid`` and ``rec_ready``
stand on the west edge within 5 um of the channel's height (68.9 um), about
85 um nearer the input gate. The flow then ended at +24.1 ps (an output port)
with no enable among its worst paths. The slice needed no change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.0 (r14)
     - Slice, grade
     - Top, 1.0 (r14)
     - Top, grade
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup slack, SS
     - +26.1 ps
     - +18.3 ps, ``slice_index`` to the offset table
     - +28.7 ps
     - +42.6 ps, ``sc_ready`` to a lane's output clock gate
   * - Hold slack, FF
     - +12.2 ps
     - +9.5 ps
     - +11.6 ps
     - +11.3 ps
   * - Flat timing, SS setup, SS and FF hold
     - \-
     - \-
     - +31.1, +29.3, +11.6 ps
     - +18.5, +10.6, +10.8 ps
   * - Port skew
     - 7.7 ps
     - 16.6 ps
     - 42.8 ps
     - 26.5 ps (limit 44.65 ps)
   * - Power at TT (est.), of it leakage
     - 8.24 mW, 0.537 mW
     - 8.72 mW, 0.546 mW
     - 49.40 mW, 0.668 mW
     - 52.55 mW, 0.672 mW
   * - Static IR drop (est.)
     - 0.792%
     - 0.902%
     - 1.448% (2.240% in all)
     - 1.534% (2.437% in all)
   * - Cell area
     - 1,870 um2
     - 1,946 um2
     - 2,165 um2
     - 2,228 um2
   * - SLVT share of cells
     - 11.5%
     - 16.0%
     - 9.7% (unit 11.1%)
     - 10.9% (unit 14.8%)
   * - Utilization of the slice rows, routed
     - 56.8%
     - 59.2%
     - \-
     - \-
   * - Spares, farthest point
     - 2.01%, 17.0 um
     - 1.95%, 16.7 um
     - 2.28%, 20.6 um
     - 2.21%, 20.7 um
   * - Hold buffers (tree, global route, ECO)
     - 335 and 156
     - 345 and 242
     - 420, 504 and 17
     - 453, 935 and 24
   * - Global-route overflow at the end
     - \-
     - \-
     - 821 tracks on 783 edges
     - 575 tracks on 519 edges
   * - Die
     - 4,698 um2
     - 4,698 um2
     - 33,510 um2
     - 33,510 um2

The bench (revision A's twelve runs at 0.893 ns) gives the same cycles as at
1.06 GHz: 5,537 cycles for N = 4096 and a record latency of 10 cycles (11 at
most over all runs). Mutants: slice 96.7% and 90%, top 100% and 90%. The
project's checks of the grade all passed: scan flush (6 and 32 chains),
four-state reset, target checks, drop split, flat timing and the mutant
proofs.

The scan-chain check stopped on the grade's slice at the 125th flop of chain
3: timing repair had put a CKINVDCx20 into the chain, which the check did not
follow as an inverter. It now follows ``CKINV*`` as well.

Revision B on the grade
-----------------------

Both ECO scripts and the hole alone ran unchanged on the grade's routed top
(``make RSU_GRADE=fast layout-b``), so none of their queries depends on
revision A's layout. Equivalence against the patched RTL passed for both.
The frozen comparison passed for placement, base layers, clock tree, pins and
outline and counted the new VIA12 as M1 changes (158 for revision B, 71 for
the hole), the ``tool:`` item of revision B; ``make frozen-m1`` found no M1
wire changed (424 VIA12 added and 326 removed for B, 259 and 211 for the
hole, each inside a cell's M1 pin). Revision B's timing on the grade: setup
+36.9 ps, hold +11.3 ps (FF), port skew 29.1 ps. Revision B at 1.06 GHz is
unchanged (r14's DEF, bit for bit, after these commits).

Hand-off
--------

``make handoff-fast`` wrote ``build/fast/handoff``: the slice's GDS, LEF,
netlist and Liberty at the slow, typical and fast corners, and the top's
GDS, LEF, netlist, Liberty and SPEF at the three corners and SDC for ``func``
and ``shift`` (the ``func`` file has ``clk`` at 893 ps).

Open
----

* The grade's flat hold at FF (+10.8 ps) and the slice's hold (+9.5 ps) are
  thinner than at 1.06 GHz, where the slice had +12.2 ps.
* The frozen M1 rows of revision B and the hole alone on the grade join the
  ``tool:`` rows of ``signoff/pending``.
