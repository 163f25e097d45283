Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 3% setup uncertainty. Placement slack is with ideal clocks. The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``first_synthesis``
     - ``ad660e9``
     - partition
     - synthesis
     - -124 (estimate)
     - -995
     - n/a
     - n/a
     - n/a
     - 4,140 (macros 2,202)
   * - ``first_synthesis``
     - ``ad660e9``
     - top
     - synthesis
     - -122 (estimate)
     - -19,934
     - n/a
     - n/a
     - n/a
     - 31,578 (partitions included)
   * - ``spine_stage``
     - ``348aad5``
     - spine alone
     - synthesis
     - +2
     - 0
     - n/a
     - n/a
     - n/a
     - 28,898 cells
   * - ``first_placement``
     - ``ad660e9``
     - partition
     - placement
     - +154
     - 0
     - not run
     - not run
     - not run
     - 2,211 (57.2% utilization)
   * - ``first_placement``
     - ``ad660e9``
     - top
     - placement
     - -50
     - -170
     - not run
     - not run
     - not run
     - 7,129 own cells (70% with partitions)

Pictures are drawn by ``make picture-partition`` and ``make picture-top`` and reduced to 300 pixels and 32 colours with ImageMagick for this folder.
