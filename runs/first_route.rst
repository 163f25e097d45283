First routing of the top level
==============================

The top was taken from placement to a routed database and GDS with the routed partition's views (RTL of ``009cbf0``). Each global-route attempt was read from its congestion report before the next change.

.. image:: ecr_top_route.png

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Result
     - Cause and fix
   * - T1
     - global route
     - 6,604 overflowing tracks, 170% at (451, 124)
     - Cells filled a 1.9 um strip above the partitions. The partitions now sit flush with the north edge (corridor 10.2 um), and the top's M3 and M6 straps line up with the partitions'.
   * - T2
     - global route
     - 1,550 overflowing, 177 nets across the 2 um west margin
     - Ties for P0's outer edge were packed 40 um away. West margin 5 um, each tie placed level with its pin.
   * - T3
     - global route
     - 1,909 nets had to cross the east partitions
     - A region for the AHB bridge and test access in the east column pulled spine logic into the corridor (4,846 cells), and a region for the fabric and TCK flops alone left 855 nets across x = 593 um. Both reverted.
   * - T4
     - global route
     - 553 nets through the P4 to P5 channel (348 tracks)
     - 1,014 ties for partition inputs that no lane feeds, one net each. Ties are now shared, 24 pins a tie, under each channel.
   * - T5
     - detailed route
     - 33 shorts
     - The partition's LEF closed M5 and M6 over its three south pins, and the top's via landed in that obstruction. The views open 0.5 x 0.5 um around each.
   * - T6
     - detailed route
     - SS setup -51.7 ps, TNS -921 ps; FF hold +16.1 ps; 0 router violations
     - AHB port paths (-52 to -32 ps) and a spine path (-28 ps) remained; the AHB address phase is now registered (``009cbf0``).
   * - T7
     - detailed route
     - SS setup -163.9 ps, TNS -466 ps; FF hold +13.8 ps; 0 router violations; 52,243 placed cells, 70.5%
     - The AHB paths now pass (+32 ps). The misses are half-cycle paths from lockup latches into the partitions' scan inputs in mission modes, which only shift mode uses; they are now excepted (``1e16307``), not yet rerun.

A first full sign-off run of the top (layout of T6) failed these checks:

::

    FAIL  structure    16 constant outputs: egr_tkeep[15:0]
    FAIL  crossings    70 unlisted in func, 62 in capture, 70 in mbist; 2 entries match nothing
    FAIL  equiv, rtl   8 of 9746 registers differ: g_chain[*].u_lockup_3.u_cell
    FAIL  electrical   279 pins over the slew limit, worst u_part0/lane_in_data[377] 0.694 ns (at most 0.32)
    FAIL  slack        setup func SS -43.5 ps (ahb_hwdata to held_wdata), output setup -32.1 ps (ahb_hrdata),
                       hold shift and capture SS -42.8 ps (core_rst_n to its synchronizer), 46 endpoints
    FAIL  ir           17.98% VDD, 17.91% VSS
    FAIL  drc          M4.W.3 x 1436
    FAIL  clocks       lockup latch clock-pin slew 253 ps (at most 60), 7 pins
    FAIL  mutants      25 of 30
    PASS  lock, size, design, bench, placement, coverage, lvs, grid, power, macros, parasitics, corners, gatesim, routing

What followed:

- ``structure``, ``crossings``, ``equiv`` and ``rtl``: the configuration allows the always-kept half of ``egr_tkeep``, names the TAP's synchronized levels and held status by their flops, lists the scan inputs as unread in mission modes, and compares the latch after each spine segment by simulation. ``structure`` and ``crossings`` pass on a rerun of those two checks.
- ``drc``: the GDS merge gave the top and the partition a via cell of the same name, and it now renames the block's via cells. The same 1,436 markers remained on the next layout, and were then traced to M4 via pads under the partition's 0.12 um M5 macro-grid straps, which the partition's own run, sampling 36 of 84 windows, had missed. Still open.
- ``clocks``: the lockup latches' clock nets route on M5 to M7.
- ``ir``: the analysis was fed at the M8 pins, since the configuration names no bump sources. The bump feed points written by the power grid stage are not yet in the configuration.
- ``mutants``: the testbench has been extended since (26 of 30 and 16 of 20).
- ``electrical`` (tied partition inputs with a slew of 0.69 ns) and the hold of the reset ports in scan modes are open.
