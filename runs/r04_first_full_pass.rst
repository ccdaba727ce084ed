r04: first full pass to GDS and sign-off of both levels
=======================================================

Both levels went from synthesis to GDS with the clock-tree, routing and
finishing steps of commit ``731819e``, the slice's LEF and one timing
view per corner were written from its routed layout, and the whole sign-off ran on
``rsu_slice`` and then on ``rsu_top``. The layouts came out of one clean
rebuild (``make pnr-slice pnr-slice-final pnr-slice-views pnr-top
pnr-top-final``, 8 threads). The slice took 2 min 16 s and the top about
2 min 45 s. A second rebuild of the slice gave byte-identical DEF, netlist,
LEF and views.

.. image:: pictures/rsu_top_routed.png

.. image:: pictures/rsu_slice_routed.png

Two faults in the flow
----------------------

The first top run overflowed global routing on 82% of the die, with twice
the wire length of the trial placement (333,000 um of HPWL against 160,000).
The placement showed the staging FIFO's 3,000 cells in the north band,
200 um from their SRAMs. The flow's macro step runs after our macro script
and, for macros placed with ``place_macro``, puts soft blockages of
``MACRO_PLACE_HALO`` (10 um by default) round each of them. These covered the
10 um channel and the whole east band, and the free area seen by the placer
fell from 9,851 to 4,398 um2. With the halo set to our own 2 um the
blockages are gone and global placement is back to 156,000 um.

The top's spare-cell check then failed at 26.4 um (limit 25 um) in the
north-east corner, because the legalizer had moved a whole group 12 um from
its site into a crowded row. A second pass after detailed placement now adds
a group at any row point still out of reach and legalizes again (two groups
in this run).

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS)
     - Hold (SS / FF)
     - Global-route overflow
     - DRC after routing
     - Cell area (um2)
     - Clock buffers / hold buffers
   * - ``rsu_slice``
     - +22.4 ps
     - +25.2 / +9.8 ps
     - 0
     - 0
     - 1,874
     - 152 / 343
   * - ``rsu_top``
     - +25.6 ps
     - -5.4 / -2.5 ps
     - 1,519 tracks on 1,348 gcell edges
     - 0
     - 2,245
     - 233 / 732

The top's global-route overflow did not stop detailed routing, which ended
with no violations, and sign-off's DRC passed. Its cause has not been
looked at yet.

Sign-off
--------

Both levels give ``SIGNOFF PASS``. Summaries and selected items are in
``signoff/rsu_slice.txt`` and ``signoff/rsu_top.txt``, and the figures are in
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rsu_slice``
     - ``rsu_top``
   * - Setup slack, func, SS
     - +29.6 ps
     - +14.2 ps (``sc_ready`` to a lane's output clock-gate enable)
   * - Hold slack, worst corner
     - +8.3 ps (FF)
     - +2.7 ps (FF, ``scan_in[0]`` to ``u_reader.rd_addr[12]``)
   * - Static IR drop, worst rail
     - 0.80% (limit 1%)
     - 1.45% (limit 2%), 77 feed points a net
   * - Power, ``test=workload`` at TT
     - 8.23 mW
     - 49.69 mW, of which 41.14 mW in the slices and SRAMs
   * - Mutants caught (all / control)
     - 29 of 30 / 17 of 20
     - 30 of 30 / 18 of 20
   * - Lines and branches covered
     - 100% / 100%
     - 100% / 100%

The top's power and drop include the four slices: sign-off takes each slice's
power from its own run, and the top's macro power (41.14 mW) is four slices
at 8.23 mW and five SRAMs at 1.5 mW.

Project checks
--------------

Run on the routed DEFs with ``make checks`` (flat timing on sign-off's
extracted parasitics of both levels):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS, 6 chains in the slice (longest 255 flops), 32 at the top
       (longest 378)
   * - Four-state reset
     - PASS, 2,551 samples of five control outputs, none unknown
   * - Slice utilization in its outline (88.78 x 52.92 um)
     - 57.0% of the rows
   * - Channels
     - 10.26 um between slice rows, 1.99 um between columns
   * - SLVT share
     - slice 15.8%, top 10.2%, whole unit 14.5%
   * - Spare cells
     - slice 1.66%, farthest point 17.0 um; top 1.97%, 20.4 um
   * - Drop split
     - 0.80% + 1.45% = 2.25% (limit 3%)
   * - Clock latency and skew across the hierarchy, SS
     - 339.5 to 461.6 ps at 8,760 register pins (skew 122.1 ps); slices'
       registers 80.3 ps, top's 120.3 ps
   * - Flat timing, setup
     - +18.5 ps (SS), +160.1 ps (FF)
   * - Flat timing, hold, before the ECO
     - FAIL: -2.2 ps (SS func), -1.0 ps (FF func), -0.3 ps (FF shift), one
       endpoint each

All three hold misses are the path from ``scan_in[0]`` into the scan input of
``u_reader.rd_addr[12]``. The top alone reads +2.7 ps there. The difference
lies in the clock arrival from which the input budget is counted (346.1 ps in
flat timing at SS), which has not been traced further. Every path between the levels passes (hold into
the slices +73.5 ps, out of them +116.7 ps at SS).

Hold ECO
--------

The ECO of commit ``6556c72`` repairs hold on the routed top with a 12 ps
margin. It found 27 endpoints under the margin and added 591 hold buffers,
resized 275 cells and routed 1,161 nets again, clean after six iterations.
The flow then read setup +25.5 ps and hold +33.6 ps (SS) and +15.1 ps (FF).
The buffer count is high for 27 endpoints and has not been examined.

The top's whole sign-off on the ECO layout (commit ``83ea4cb``) gives
``SIGNOFF PASS`` again, with the summary in ``signoff/rsu_top.txt`` (the run
before the ECO is in ``signoff/rsu_top_before_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After
   * - Setup slack, func, SS
     - +14.2 ps
     - +14.4 ps
   * - Hold slack, worst corner
     - +2.7 ps (FF)
     - +14.9 ps (FF, ``u_chain.tail1[1]`` to ``u_chain.tail1[10]``)
   * - Cell area
     - 2,245 um2
     - 2,276 um2
   * - Power
     - 49.69 mW
     - 49.71 mW
   * - IR drop
     - 1.45%
     - 1.45%

``make checks`` on the ECO layout passes every check. Flat timing now reads
hold +33.3 ps (SS) and +10.6 ps (FF) in func, +33.3 and +14.9 ps in shift,
and setup +18.4 ps (SS). The SLVT share at the top is 9.8%, spares are 1.94%
of its cell area, and the other figures are as above.

Not run or open
---------------

* The slice's four surviving mutants (offset table ``prefix_write`` stuck at 1
  in bucket 36, two clock-gate enables stuck at 1, and the total register's
  load condition stuck at 1) are argued unobservable below but have no proof
  or better test yet.
* The top's global-route overflow has not been traced.

The four slice survivors:

* ``prefix_write`` stuck at 1 for bucket 36 loads that bucket whenever the
  scanned-bucket register holds 36. Besides the scan, that happens once
  during the histogram clear, before the scan loads every bucket again, and
  no offset is read between the clear and the scan.
* ``|hit`` stuck at 1 in a bucket's clock-gate enable, and ``reset_core |
  hit`` in a lane's stage gate, only clock registers that then load the
  value they hold.
* ``&summed_bucket`` stuck at 1 lets the total register load on every summed
  bucket rather than on the last. Its last load is the same in both, and the
  chain reads the totals only after every slice has finished its scan.
