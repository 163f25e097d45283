Partition sign-off
==================

The partition was taken through clock tree, global and detailed routing and the GDS merge, and the full sign-off run passed (``SIGNOFF PASS ecr_partition``, all 27 checks; excerpt in ``signoff_ecr_partition.txt``, figures in ``signoff.csv``).

.. image:: ecr_partition_route.png

Three routed layouts decided the flow (RTL of ``009cbf0``; slack from the flow's own reports, then sign-off's):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Result
     - Cause and fix
   * - P1, detailed route
     - +190 ps
     - -9.2 ps
     - 1,676 router markers, then 72 pins without access
     - M6 pins lay under the M6 straps, and the macros' M4 pin columns sat on an M5 track, so via stacks broke spacing. Pins are now kept 0.25 um off the straps, and macros move by whole sites so their pin columns fall between M5 tracks.
   * - P2, full sign-off
     - +145 ps
     - +12.9 ps
     - ``ir`` VDD 0.670%, VSS 0.649% (limit 0.6%), worst at the SRAM clock buffers; ``electrical`` 93 ports with no buffer
     - Ports are buffered before placement, and the buffer that drives each macro pair's clock pins moves to the middle of its pin channel.
   * - P3, full sign-off, recorded
     - +167 ps
     - +10.4 ps
     - SIGNOFF PASS, drop 0.579% (4.05 mV)
     - 

.. list-table::
   :header-rows: 1

   * - Figure (recorded run)
     - Value
   * - setup slack, worst mode and corner
     - +167 ps
   * - hold slack, worst mode and corner
     - +10.4 ps (FF)
   * - clock skew / latency / clock-pin slew
     - 22 ps / 173 ps / 27 ps
   * - power at the full-rate workload
     - 38.8 mW, of which SRAMs 25.2 mW (estimate)
   * - static drop
     - 0.579% (4.05 mV)
   * - utilization after routing
     - 61.9%, 19,995 placed cells
   * - router and DRC violations
     - 0 and 0 (22,118 markers in rules that stock blocks break too)

The SRAM figures rest on the kit's typical-only, abstract view, with its power scaled to 3 mW at 1 GHz, so power and drop are estimates. Paths that touch the SRAMs carry a 10% derate for the same reason.
