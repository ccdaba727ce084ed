r12: revision B's bench carries revision A's digits and reset_reg runs
======================================================================

Sign-off's mutants of revision B (r10, r11) caught 27 of 30 and 17 of 20,
within the bars, with four survivors that revision A's draw does not have:

* 13: ``u_reg_reset_sync.stage2`` stuck at 1, so that the register domain
  never sees ``rst_reg_n``;
* 20: bit 13 of a lane's bucket count stuck at 0 in slice 1's scan sum;
* 22: bit 2 of bucket 61's hit count in slice 0 stuck at 0, which shows only
  when all four lanes of a beat hit that bucket;
* 110: the register port's ``answer_core`` taken in any state with the core's
  acknowledge high.

Revision B's bench has twelve runs, the sign-off bench's most, and r08 had
filled five of them with the revision B runs and left out revision A's
``digits``, ``reset_reg``, ``latency`` and ``backpressure`` seed 3. Those two
runs are the ones that reach the four survivors: ``digits`` sorts equal keys
and one bucket of 8,192 records in a lane, and ``reset_reg`` resets the
register domain in the middle of accesses and checks the answer of the next.
The bench now takes ``+then=NAME``, a second test run in the same run once
the first has ended with the unit idle and its status checked, and revision
B's design file runs ``test=sizes`` then ``test=digits`` and
``test=reset_core`` then ``test=reset_reg``. Revision A's runs are unchanged.

Runs with the bench and design file of commit ``fe71f70`` on r10's
layout, each with its own ``--out``, 4 jobs:

    signoff run signoff/rsu_top_b.toml --only lock,design,bench,coverage,mutants,gatesim --out build/signoff/r12_b
    signoff run signoff/rsu_top.toml --only lock,design,bench,coverage,mutants,gatesim --out build/signoff/r12_a

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rsu_top`` (A)
     - ``rsu_top_b`` (B), r10
     - ``rsu_top_b`` (B), r12
   * - Bench runs
     - 12 pass
     - 12 pass
     - 12 pass, 7.3 s of simulation in all
   * - Gate-level runs
     - 24 items pass
     - 24 items pass
     - 24 items pass
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.6% (269 of 270: an arm in the register port that only
       ``reset_reg`` reaches)
     - 100% (665 lines), 100% (270 branches)
   * - Mutants caught, all and control
     - 100%, 90% (unchanged)
     - 90%, 85%
     - 100%, 90%
   * - Survivors
     - 96, 99
     - 13, 20, 22, 110, 96, 99
     - 96, 99

The bench figures are unchanged (5,468 cycles, 5,723 with 255 hole cycles,
latency 11). The two survivors left in revision B are revision A's 96 and 99
at the same logic, which the mutant proofs of r06 show change no output
(``make mutant-proofs``); neither patch touches that logic, and the proofs
were run on revision A's RTL only.

The whole sign-off of every level with these files, from an empty build, is
the release run r13 (``r13_release.rst``), which gave the same bench,
coverage and mutant figures.
