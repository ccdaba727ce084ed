r07: revision A made final for revision B
=========================================

Revision A was laid out again with spare groups for revision B, and signed off
with the outline goals of the locked limits. Three layouts of the top were
made at the same RTL. The third is final, with a routed ECO that trims hold
buffers from the grant paths (commit ``0fa01a8``). Its figures below are of
that layout, signed off with the files of commit ``fe87bcd`` and 8 threads; the release run
of ``make signoff`` from an empty ``build/`` (r09, ``r09_release.rst``) reproduced them.

Spare cells
-----------

Each revision B change was written as a patch module and synthesized from the
spare masters alone. The top got three groups beside the registers that each
patch touches, at about twice its cells, and the grid groups were filled cell
by cell to 2% of the routed area, where r05's whole-group copies had left the
slice at 1.66%. The placement check holds the groups to their counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - slice spares (routed area)
     - 1.66%, farthest point 17.0 um
     - 2.01%, 17.0 um
   * - top spares
     - 1.97%, 20.4 um
     - 1.96%, 20.9 um
   * - top revision B groups
     - 2 of 25 cells
     - ``spare_output`` 124 cells (SLVT), ``spare_digit`` 32 (SLVT),
       ``spare_control`` 76

What failed on the way
----------------------

* A layout before the first (commit ``c39050b``): the slice failed sign-off
  on slew, 71 scan-enable pins at 0.359 ns against 0.32. The scan stitch gave each 10 um square one leaf
  buffer, and with the new spares some squares held up to 70 enable pins. A
  square is now split above 24 pins, and the slice passes (setup +26.1 ps,
  hold +12.2 ps).
* First layout, top: sign-off passed its slack, but the grant paths (``sc_ready``
  to the prefetch count, head, ``offer`` and ``sc_valid``) fell from r05's
  +14.1 ps to +0.8 ps. The output group of 110 cells sat on the centre of
  those registers and took the rows of the grant logic.
* Second layout: with the three groups 10 um toward the core's centre, the
  grant paths gained about 25 ps in the flow's timing and sign-off gave
  +4.6 ps, but the port registers of the output region then came 52.9 ps
  after the mean clock arrival, over the 47.15 ps port-skew limit, and the
  top failed. A trial with a setup margin of 50 ps in the tree step's repair
  made the grant paths worse (-26 ps in the flow's timing) and was dropped.
* Third layout: the groups are back on the registers' centre, with the first
  layout's counts. Port skew passes again (40.0 ps), and sign-off passed with
  the grant path as the top's worst, at +0.8 ps.

Grant paths
-----------

The grant paths of the third layout carry seven buffers that the flow's hold
repair put on them, on estimated wires: four on the stem of ``advance``
(``sc_ready`` ORed with ``offer``), which the prefetch count, head, ``offer``
and ``sc_valid`` share, and two more on the way to ``beat_accepted``. On the
extracted wires every path through the stem met hold at FF by 33 to 46 ps,
where the margin is 12 ps. The routed ECO now takes out a hold buffer on a
path under 25 ps of setup slack wherever the hold slack through it, less its
own fast-corner delay, stays at 15 ps or more, one at a time with the slacks
read again. It took out four (``hold8386`` ahead of the OR2, ``hold8947`` on
the stem, ``hold8387`` on the way to ``beat_accepted`` and ``hold8442`` in the reader,
on a path from an input port), and the hold repair that follows then added 8 buffers for
the same 18 ends as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - third layout
     - with the trim
   * - Setup slack, func, SS
     - +0.8 ps (``sc_ready`` to ``prefetch_count[0]``)
     - +25.4 ps (``sc_ready`` to a lane's output clock-gate enable)
   * - Hold slack, func, FF
     - +11.6 ps
     - +11.6 ps (scan path in the staging FIFO)
   * - Flat timing, SS setup and FF hold
     - +1.3 ps, +11.6 ps
     - +25.8 ps, +11.6 ps

Results
-------

Sign-off passes at both levels with the outline goals (``runs/signoff/``).
``make checks`` passes every item: scan flush of the 6 and 32 chains,
2,551 four-state samples with every control output known, the floorplan
targets and the drop split, and flat timing across the hierarchy.

.. list-table::
   :header-rows: 1

   * - Figure
     - rsu_slice
     - rsu_top
   * - Setup slack, func, SS
     - +26.1 ps
     - +25.4 ps
   * - Hold slack, worst corner
     - +12.2 ps (FF)
     - +11.6 ps (FF)
   * - Flat timing with the slices
     - \-
     - setup +25.8 ps (SS), hold +29.2 ps (SS) and +11.6 ps (FF)
   * - Port-register skew on ``clk``, SS (at most 47.15 ps)
     - 7.7 ps
     - 40.0 ps
   * - Die area (goal)
     - 4,698 um2 (4,700)
     - 33,510 um2 (33,920)
   * - Cell area
     - 1,869.9 um2
     - 2,366.7 um2
   * - Utilization of the rows
     - 52% at the floorplan, 56.8% routed
     - \-
   * - SLVT share
     - 11.5%
     - 13.3%, 11.9% for the unit
   * - Power, workload at TT
     - 8.24 mW
     - 49.96 mW with the slices and SRAMs
   * - Static IR drop
     - 0.792%
     - 1.450%, 2.242% with the slice's
   * - Spares, share and farthest point
     - 2.01%, 17.0 um
     - 1.96%, 20.9 um
   * - Mutants caught, all and control
     - 96.7%, 90%
     - 100%, 90%

Where revision B routes
-----------------------

Of the 172 nets that revision B routes again, 29 run in the channel between
the slice rows (701 um), 13 in the stretch at x = 135 to 148 um that carries
the top's global-route overflow. They are the signed-key wires between the
register port and the digit registers. The overflow stays as r05 traced it
(1,075 tracks over the derated capacity on 1,009 gcell edges in global
routing, detailed routing clean); no untried cure with a
cause behind it was found.

Open
----

* The output group holds 10 flops and 16 AO22 for a hole patch that grew to
  6 flops and 15 AO22 on this layout, short of twice the count for those two
  cells; every other cell has twice its count or more. r10 gives the group
  twice the counts of revision B's layout.
* Flat hold at FF is +11.6 ps. Revision B's changes add no path across the
  slice boundary, and its own scripts keep 20 ps of hold on the paths they
  touch; B's flat hold at FF came out at +8.9 ps (r08).
