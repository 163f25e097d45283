Flat timing of the first routed top
===================================

The project's own flat check linked the routed top netlist (layout T7 of ``first_route``) with the routed partition six times, read the top's and the partition's parasitics (the flow's extraction, one per instance), and timed each mode at SS and FF in a session of its own, with the constraints of ``1e16307``.

The first pass failed mission modes at SS by 197 ps on paths from the lockup latches through ``u_part1/scan_in`` and a chain of hold buffers into a flop's scan input. Read flat, a partition's scan inputs are module pins inside the path, so the top's exception to those pins did not end it. The partition's own constraints leave its scan inputs untimed in mission modes, and the check now states that exception through the pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - 0.0 / +40.7
     - +72.7 / +13.8
   * - mbist
     - 0.0 / +40.7
     - +72.7 / +13.8
   * - shift
     - +319.2 / -34.0
     - +630.8 / -24.6
   * - capture
     - +319.2 / -34.0
     - +630.8 / -24.7

The hold misses in the scan modes are the ones the top's sign-off run found: ``core_rst_n`` into its synchronizer's first stage, and the held AHB write data into the core-side request register, which in scan modes is timed across two clock trees on one tester clock:

::

    core_rst_n -> u_core_reset_sync.u_sync.stage[0]                    -24.59 ps (shift, FF)
    u_ahb_bridge.held_wdata[2] -> u_ahb_bridge.reg_req_wdata[2]         -18.66 ps (shift, FF)

The flow repairs hold under the functional constraints only, which leave both paths untimed. A hold repair pass under the capture constraints is the fix in progress.

Not judged here: the mission-mode SS setup reads 0.0 ps worst, which this run did not trace further.
