Integration notes
=================

Thetford-ECR is delivered as one hardened block, ``ecr_top``, a strip about 614 x 128 um that sits between the receive packet pipeline (north) and the host DMA engine (south). This note is for the chip team that places it. Ports and registers are in ``interface.rst``, the floorplan and clocking in ``plan.rst``.

Views
-----

``make`` builds every view from the committed sources. The hand-off set for each level is:

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - netlist
     - ``build/flow/ecr_partition/8_final.v``
     - ``build/flow/ecr_top/8_final.v``
   * - layout
     - ``8_final.def``, ``8_final.gds``
     - ``8_final.def``, ``8_final.gds`` (partitions merged)
   * - abstract
     - ``views/ecr_partition.lef``
     - ``views/ecr_top.lef``
   * - timing
     - ``views/ecr_partition_{SS,TT,FF}.lib``
     - ``views/ecr_top_{SS,TT,FF}.lib``
   * - parasitics
     - from the sign-off extraction
     - from the sign-off extraction
   * - constraints
     - ``flow/sdc/ecr_partition.{func,shift,capture,mbist}.sdc``
     - ``flow/sdc/ecr_top.{func,shift,capture,mbist}.sdc``

Each timing view is written in a session with one corner loaded, from constraints without driving cells, so the clock port's driver is not counted into its arcs.

Placement and pins
------------------

- Ingress (``ing0_`` to ``ing3_``, ``ing_release_*``) is on the north edge over the spine, on M5 and M7.
- Egress (``egr_*``) is on the south edge over the spine. ``core_clk`` and ``core_rst_n`` enter at the spine's south centre.
- The AHB-Lite port, JTAG, scan pins, ``fabric_clk`` and ``fabric_rst_n`` are at the east end.
- The block routes signals up to M7, which runs north-south. M8 and M9 carry power only.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - ingress and release
     - ``core_clk``
     - 400 ps input and output
   * - egress
     - ``core_clk``
     - 450 ps input and output
   * - AHB-Lite
     - ``fabric_clk``
     - 1.0 ns input and output
   * - JTAG and scan
     - ``jtag_tck``, tester clock
     - 40% of the period

Port budgets count from the mean clock arrival at the block's port registers. ``core_clk``, ``fabric_clk`` and ``jtag_tck`` are asynchronous to each other in functional and MBIST modes. In scan modes ``core_clk`` and ``fabric_clk`` are one tester clock of 10 ns.

Power
-----

Bumps sit at a 50 um pitch over the whole strip, alternating VDD and VSS, on the M9 straps. The block's static drop share is 1.8% from the bumps to the partition pins and 0.6% inside a partition, at the full-rate workload.

Test access
-----------

The TAP has a 4-bit instruction register: IDCODE (0x1, default, 0x1EC7_0001), MBIST_CTRL (0x8), MBIST_STATUS (0x9) and BYPASS (0xF). Boundary scan is outside the block. To run MBIST, load MBIST_CTRL and update it with 1, then poll MBIST_STATUS until ``done``. The result names the lowest failing macro (``8 * partition + bank``) and carries a 48-bit fail map.

Scan has 12 chains. In shift mode hold ``test_mode`` and ``scan_en`` high and clock ``core_clk`` and ``fabric_clk`` together at the tester period. Every flop but the TAP's is on a chain, and the chains invert at each ASAP7 scan flop, which has only an inverted output.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Direction
     - Partition chains
     - Length (flops, first placement)
   * - 0, 2, 4, 6
     - west to east
     - chain t+1 in ``u_part0`` to ``u_part2``, chain t in ``u_part3`` to ``u_part5``
     - 1,939
   * - 1, 3, 5, 7
     - east to west
     - chain t in ``u_part5`` to ``u_part3``, chain t-1 in ``u_part2`` to ``u_part0``
     - 1,939
   * - 8 to 11
     - spine only
     - none
     - 1,940 to 1,942

Each partition chain holds 285 flops. A lockup latch on ``core_clk`` sits at every hop between partitions and at each end of the spine segment, and one more where chain 11 passes from ``core_clk`` to ``fabric_clk`` flops. The stitched order of every chain is in ``build/flow/<level>/reports/scan_chains_stitched.rpt``.
