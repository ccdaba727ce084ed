Integration notes
=================

These notes are for the cluster team that places the RSU beside the load unit,
the scratchpad crossbar and the cluster's register bus. The ports and their
behaviour are in the interface description. What follows is what the
neighbours must do for the unit to work and to meet its timing.

Neighbours
----------

Load unit
  Returns one beat of four words for each accepted read request, in request
  order, through a valid/ready stream. It shares ``rst_n`` with the unit and
  drops every response that is outstanding when ``rst_n`` is asserted. The
  unit keeps at most 48 requests outstanding, so a response buffer of 48 beats
  never back-pressures the read-request channel. The throughput budget assumes
  a load latency of at most 40 cycles.

Scratchpad crossbar
  Takes one scatter beat of up to four 64-bit writes a cycle under
  ``sc_valid``/``sc_ready``. ``sc_ready`` is the grant and must reach the pin
  613 ps after the mean clock edge at the latest. A write accepted in cycle T
  must be visible to reads that the load unit accepts from cycle T + 8 on.
  Revision B's scatter hole (one cycle without ``sc_valid`` after 16
  consecutive accepted beats) is part of the crossbar's round-robin and needs
  nothing from the crossbar.

Register bus
  A four-phase request/acknowledge handshake on ``clk_reg`` (200 MHz,
  asynchronous to ``clk``), with inputs and outputs budgeted at 2.5 ns of the
  5 ns period.

Clocks and resets
-----------------

``clk`` and ``clk_reg`` are asynchronous. Each reset is synchronized inside the
unit and needs its clock to run for four cycles to take hold. Either reset may
be asserted alone.

Port timing
-----------

The port budgets count from the mean arrival of the clock at the unit's
registers, and every output leaves a flop through a buffer only.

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

Pins
----

``rec_`` and ``rd_`` pins are on the west edge, ``sc_`` pins on the east edge
facing the crossbar, and ``reg_`` pins on the south edge. The unit routes up to
M7, and the cluster's grid joins its M7 power straps.

Hand-off views
--------------

``make handoff`` builds the GDS, LEF, Liberty at each corner, netlist, SPEF and
SDC of both levels, and the spare-cell map. Figures that rest on the SRAM's
typical-only view are estimates.
