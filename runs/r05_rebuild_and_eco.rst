r05: rebuild on a new machine, a targeted hold ECO and the top's congestion
===========================================================================

Both levels were built again from the committed files on a machine with an
empty ``build/`` (``make layout``, 8 threads, then ``make signoff`` and
``make checks``). The layout and both sign-off runs are of commit
``a795582``; the excerpts and figures below were recorded at that commit.

Rebuild
-------

The first ``make layout`` on the new machine took 2 min 58 s for both levels.
The slice's DEF and its slow, fast and typical timing views came out
byte-identical to those of the later rebuilds in this run, and its sign-off
gave the same 17 figures as r04 (the ``record`` check compared them with
``runs/signoff.csv`` and passed).

Two flow faults were found while doing so:

* ``make`` did not see a change to a level's ``config.mk``: a new placement
  density left the old placement in place. Each level's placement now
  depends on a stamp with the hash of its ``config.mk`` and of the hook
  scripts that it names, and copies, DEF and GDS are replaced only when
  their content differs (``tools/pnr.mk``).
* The hold ECO read the constraints before the extracted wires. The port
  budgets count from the register whose clock arrival is nearest the mean,
  which the constraints choose as they are read, so the ECO chose another
  register than sign-off does: it saw the worst hold at -4.1 ps where the
  extracted view gives +0.9 ps, and after it the final report read +5.4 ps on
  two scan inputs that it had taken as mended. It now reads the wires first
  (``flow/scripts/eco_hold.tcl``).

Hold ECO
--------

On the same routed top, the ECO of r04 added 591 hold buffers and resized
275 cells for 27 endpoints under its 12 ps margin. Its log shows why: after
the first pass every endpoint was above +10.9 ps, and the repair then went on
for 20 more passes padding ends that already met the margin, with the worst
slack unchanged. The layout tool has an option that keeps hold repair to the
ends under the margin; with it, and with the constraints read after the wires,
the ECO found 34 ends under 12 ps and mended them with 11 buffers and 24
resized cells, routing 22 nets again with no violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (591 buffers)
     - r05 (11 buffers)
   * - Sign-off setup slack, func, SS
     - +14.4 ps
     - +14.1 ps (``sc_ready`` to a lane's output clock-gate enable)
   * - Sign-off hold slack, worst corner
     - +14.9 ps (FF)
     - +7.5 ps (FF, ``sc_ready`` to ``u_stage_fifo.prefetch_count[1]``)
   * - Port-register skew, ``clk``, SS (at most 47.2 ps)
     - passed
     - 40.7 ps
   * - Cell area
     - 2,276 um2
     - 2,245 um2
   * - Power, ``test=workload`` at TT
     - 49.71 mW
     - 49.69 mW
   * - IR drop, worst rail (at most 2%)
     - 1.45%
     - 1.45%
   * - Flat timing hold, SS / FF
     - +33.3 / +10.6 ps
     - +16.1 / +3.8 ps
   * - Flat timing setup, SS
     - +18.4 ps
     - +18.5 ps

Flat timing reads the top's worst hold path 3.7 ps worse than the top's own
sign-off (+3.8 against +7.5 ps on the same path). Its port budget counts
from the register nearest the mean arrival over the slices' registers too,
a register inside ``u_slice2`` whose clock arrives at 189.7 ps at FF. This is
the difference that r04 left untraced.

Both levels give ``SIGNOFF PASS``: ``signoff/r05_rsu_slice.txt`` (565 s) and
``signoff/r05_rsu_top.txt`` (969 s), written by
``scripts/signoff_excerpt.py``. ``make checks`` passes every check, with the
scan, four-state, utilization, channel, SLVT, spare-cell and drop figures of
r04 unchanged (SLVT at the top 10.2%, spares 1.97%).

The top's global-route overflow
-------------------------------

The top's global routing ends with 1,410 tracks over the derated capacity on
1,251 gcell edges (r04 quoted 1,519 from one iteration earlier in the same
log). Every such edge has free tracks, and detailed routing ends with no
violations. The congestion report puts the edges on M2, M4 and M6 only, in
the 10.26 um channel between the slice rows, with the tightest area at
x = 135 to 148 um, y = 59 to 66 um, among the digit copies of ``u_digit``. The
cause is the floorplan: the slices block M1 to M6, so every horizontal wire
of the top between the slice rows runs in the channel, where the slices'
facing pins and the digit copies that drive them sit, on the three
horizontal layers only.

Three trials to global route only, each from the same netlist:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Worst slack at global route
   * - As built (channel 10 um, placement density 0.6)
     - 1,410
     - -10.1 ps
   * - Channel 11 um (11.34 um between rows)
     - 1,055
     - -6.2 ps
   * - Placement density 0.45
     - 438
     - -4.5 ps
   * - Placement density 0.35
     - 230
     - -20.8 ps
   * - Channel 11 um and density 0.45
     - 189
     - -11.0 ps

None reached zero. Density 0.45 was taken through routing and sign-off:
setup fell to +8.4 ps and the port-register skew of ``clk`` failed at SS
(54.2 ps against 47.2 ps, 6 of 642 port registers over), so it was not
kept. The layout stays at density 0.6, whose overflow is within the raw
capacity and routes clean.

Mutant survivors
----------------

The bars pass at both levels (slice 29 of 30 and 17 of 20; top 30 of 30 and
18 of 20, one more proved equivalent by sign-off). The six survivors were read
in the RTL; none is caught by a test, and each is argued below to change no
output. These are arguments, not proofs.

Slice (the four of r04, the same draw):

* 6, ``prefix_write`` stuck at 1 for bucket 36: the bucket loads the scan's
  prefix whenever the scanned-bucket register holds 36. Besides the scan,
  that happens once during the histogram clear, before the scan loads every
  bucket again, and no offset is read between the clear and the scan.
* 91 and 92, clock-gate enables of a bucket and of a lane's write stage
  stuck at 1: the extra edges load a bucket with its own value plus a count
  of 0, and the write stage with values that are read only after a hit has
  loaded them.
* 105, the total register's load condition stuck at 1: it loads on every
  summed bucket rather than on the last; its last load is the same, and the
  chain reads the totals only after every slice has finished its scan.

Top:

* 96, ``reset_core`` inverted in a slice's vector clock-gate enable: the
  gated registers (digit, rank, next, half) then load on every cycle outside
  reset and hold during a reset without traffic. They are read only with the
  scatter and histogram valid bits, which have a reset of their own and are
  clocked every cycle.
* 99, ``visible_running`` taken as 1 around the visibility timer: once the
  last timer has run out, ``finish_ready`` is set again every cycle from
  ``visible_final``, so it stays high after a completion. Completion also
  needs the state ``FINISH``, which is left on completion, and the next start
  clears both. The timer is 0 whenever it is not running, so its count does
  not change.

Not run or open
---------------

* The overflow above stays, with its cause traced and three cures tried.
* The six survivors have the arguments above and no proof.
* Flat hold at FF is +3.8 ps. Flat timing reads port paths 3.7 ps (r05) to
  6 ps (r04) worse than the top alone, which the ECO's 12 ps margin covers
  with little to spare.
* Revision B is not built.
