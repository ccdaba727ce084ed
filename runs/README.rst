Runs
====

Each run names the commit it was made from. Slack is at the slow corner with
ideal clocks up to placement. Hold, overflow and DRC counts come with the clock
tree and routing. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - ``acfeb90``
     - ``rsu_slice``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r01_first_synthesis.rst``
   * - r01
     - ``acfeb90``
     - ``rsu_top``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r01_first_synthesis.rst``
   * - r02
     - ``acfeb90``
     - ``rsu_slice``
     - detailed placement
     - 0 (+38.3)
     - 0
     - not run
     - not run
     - not run
     - 1,808
     - ``r02_trial_placement.rst``
   * - r02
     - ``acfeb90``
     - ``rsu_top``
     - detailed placement
     - 0 (+80.5)
     - 0
     - not run
     - not run
     - not run
     - 1,978
     - ``r02_trial_placement.rst``
   * - r03
     - ``f00287b``
     - ``rsu_top``, ``rsu_slice``
     - function checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r03_first_mutants.rst``

Positive figures in brackets are the worst slack where no path fails.
