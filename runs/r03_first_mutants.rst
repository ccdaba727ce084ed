r03: first mutant and coverage runs
===================================

``signoff run signoff/rsu_top.toml --only mutants`` and ``signoff run
signoff/rsu_slice.toml --only lock,design,bench,coverage,mutants`` ran at
commit ``f00287b`` with the ten testbench runs. Both passed their bars, and
coverage passed at the slice.

Survivors of the top's draw:

.. code-block:: text

   survivor 1 (all): rtl/rsu_desc_queue.sv:122: '!accept' stuck at 1 in 'take && !accept'
   survivor 20 (all): rtl/rsu_scan.sv:98: u_slice1.u_scan.lane_count[13] stuck at 0
   survivor 96 (control): rtl/rsu_slice.sv:86: u_slice0.reset_core inverted in 'reset_core | (|bc_scatter)'
   survivor 99 (control): rtl/rsu_sequencer.sv:321: u_sequencer.visible_running stuck at 1
   survivor 109 (control): rtl/rsu_regport.sv:107: 'port_state == PORT_CORE' stuck at 1

Survivors of the slice's draw:

.. code-block:: text

   survivor 6 (all): rtl/rsu_offset_table.sv:67: u_offset_table.prefix_write stuck at 1
   survivor 21 (all): rtl/rsu_offset_table.sv:78: u_scan.prefix[13] stuck at 0
   survivor 29 (all): rtl/rsu_slice.sv:63: reset_core stuck at 0
   survivor 91 (control): rtl/rsu_offset_table.sv:71: '|hit' stuck at 1 in a bucket's clock-gate enable
   survivor 92 (control): rtl/rsu_hist_lane.sv:78: 'reset_core | hit' stuck at 1 in a clock-gate enable
   survivor 105 (control): rtl/rsu_scan.sv:120: '&summed_bucket' stuck at 1
   survivor 108 (control): rtl/rsu_scan.sv:46: the reset of u_scan.clearing inverted

They point at cases the testbench did not make: a descriptor push in the
cycle the sequencer pops the queue, a lane count or a local prefix of 8192 or
more, back-to-back segments on one region, and a core reset during the
histogram clear or a scan. The clock-gate enables stuck at 1 only clock a
register that loads the value it holds.

Follow-up at commit ``5a9f52e``
-------------------------------

The testbench gained ``test=queue`` (96 pushes of short segments timed so that
17 of them land in a pop cycle, about 40% of them re-sorting the region just
written), a segment in ``test=digits`` whose lanes each count 8192 records in
one bucket, and one-edge register resets around reads in ``test=reset_reg``.
The top's draw then caught 30 of 30 and 18 of 20 control mutants, with lines
and branches fully covered (647 and 264). The eleven runs take 9.5 s.

The two survivors left change no port under any legal input:

* ``rsu_sequencer.sv:321`` (``visible_running`` stuck at 1): the mutant only
  keeps ``finish_ready`` high in IDLE after a completion with nothing queued,
  and IDLE is left only through a segment start, which reloads it in both
  versions. A k-induction proof on a copy of the sequencer with a shadow
  register following the mutant's rule showed the two equal in every FINISH
  state, and a deliberately wrong shadow failed the same proof.
* ``rsu_slice.sv:86`` (``reset_core`` inverted in the vector register's gate
  enable): the gated registers have no reset, load the same broadcast in every
  cycle that carries a vector, and are read only under the vector's lane
  bits. The mutant only adds clock power.

The same work showed that a register write issued right after a one-edge
``rst_reg_n`` pulse can be carried out twice. The interface now requires each
reset to be held for at least five edges of its clock.
