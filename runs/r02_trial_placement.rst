r02: trial placement of both levels at 0.943 ns
===============================================

``make pnr-top pnr-slice`` at commit ``acfeb90`` took both levels from
synthesis through detailed placement in about two minutes on 8 threads: scan
flops swapped in after the floorplan, chains stitched after the first global
placement, spare cells placed, and timing repaired at the slow corner with 5%
OCV and 28 ps of setup uncertainty. Clocks are ideal.

.. image:: pictures/rsu_slice_placed.png

.. image:: pictures/rsu_top_placed.png

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Cell area (um2)
     - Utilization
     - WNS
     - Worst slack
   * - ``rsu_slice``
     - 87.7 x 51.8
     - 1,808
     - 50.1% of the core less macros, 61.0% of the area free of macros and
       keep-outs
     - 0
     - +38.3 ps
   * - ``rsu_top``
     - 229.4 x 142.6 (1.61:1)
     - 1,978
     - 15.5% of the core less macros
     - 0
     - +80.5 ps

The slice's worst paths end in the top bits of the offset registers
(``u_offset_table.g_bucket[3].value[15]``, 847.7 ps arrival against 886.0 ps
required), so the offset advance is the slice's critical path, as planned. At
the top the worst paths are the digit rank (``u_digit.rank_reg[3][0]``,
+80.5 ps) and the chain's base adders (``u_chain.ctl_base[47]``, +80.8 ps).

The grant path (``3_place_grant.rpt``) starts at ``sc_ready`` at 613 ps and
passes the input buffer, an OR2, a buffer, an AND2, an AO32 and an OA21 into
``u_stage_fifo.prefetch_count[0]``, arriving at 811.3 ps against 897.1 ps
required, +85.8 ps. The three worst grant paths all end in the prefetch count
and head pointer.

The floorplan check passed every item at both levels:

.. code-block:: text

   PASS utilization: 61.0% of 2964 um2 outside macros and keep-outs, allowed 52% to 70%
   PASS scan_chains: 0:clk:255 1:clk:255 2:clk:255 3:clk:255 4:clk:255 5:clk:254; 0 faults
   PASS spares: 6 groups, 31.1 um2 (1.78%), farthest row point 19.0 um; 0 faults
   PASS scan_chains: 0:clk:378 ... 6:clk:376 7:clk_reg:84 8:u_slice0 ...
   PASS spares: 30 groups, 43.9 um2 (2.38%), farthest row point 21.6 um; 0 faults

The top's die follows from the slices, the 10 um channel and the bands, so its
own logic fills only 15.5% of the free core. The slice's spare share is 1.78%,
because the copies in each group are rounded.

Not run here: clock tree, hold, routing and anything at the fast corner.
