Flat timing
===========

First routed top
----------------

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

Clean rebuild of 883ead6: port budgets and setup by group
---------------------------------------------------------

The flat check of the clean rebuild read +0.9 ps of hold at FF in shift mode from ``ing2_tdata[43]`` into ``u_spine.g_port[2].u_ingress.slot_data[43]``, where the top's sign-off read +18.7 ps on the same path. We traced the 17.8 ps, changed the flat check, and made it report setup by path group. Both runs below are ``make flat-timing`` on the clean rebuild's netlists and sign-off parasitics, four modes at SS and FF, 4 threads.

The path never enters a partition, so the partition's timing view is not on it. Data path, capture clock and hold time agree to 0.02 ps. The difference is the launch: the input delay counts from the register nearest the mean clock arrival, which the sign-off installation's constraints procedure ``at_mean_arrival`` finds among the design's registers but not inside macros. Sign-off reads each partition as a macro and takes the mean over the top's own 9,526 registers. The flat check linked the partitions as netlists, so their 13,728 registers, whose clock comes 32 ps earlier on average, pulled the mean from 237.8 to 218.8 ps at FF and from 397.5 to 363.9 ps at SS. Every ``core_clk`` port budget was placed 19 ps (FF) or 34 ps (SS) earlier than the one that sign-off and ``integration.rst`` state. Port inputs lost that much hold and gained it in setup, and outputs the other way round: ``egr_tready`` read +63.4 ps of setup at SS in the func mode, against +25.8 ps with the stated budget.

.. list-table:: ``ing2_tdata[43]``, shift, FF (ps)
   :header-rows: 1

   * - Item
     - Top sign-off
     - Flat, before
     - Flat, after
   * - mean clock arrival of the budget
     - 237.9 (9,526 registers)
     - 218.8 (23,254 registers)
     - 237.8 (9,526 registers)
   * - reference register, early clock arrival
     - 221.8 (``u_spine.u_egress.data[1863]``)
     - 204.1 (``u_part0/drain_out_data[78]``)
     - 222.0 (``u_spine.u_distributor.lane_data[464]``)
   * - port to D
     - 68.6
     - 68.6
     - 68.6
   * - capture clock arrival
     - 258.6
     - 258.6
     - 258.6
   * - uncertainty and hold time
     - 13.1
     - 13.1
     - 13.1
   * - hold slack
     - 18.7
     - 0.9
     - 18.8

The flat check now narrows that procedure's register list to the top's own registers while its SDC is read, and prints the mean it used:

::

    flat shift FF anchor core_clk: 237.8 ps, the mean clock arrival over 9526 registers of the top, 13728 in ecr_partition left out

The check fails if the procedure has no such list to narrow, so a changed procedure cannot bring the partitions' registers back unnoticed.

We also tested the partition's views, since they were the first suspects:

- A view written with ``set_driving_cell`` on ``core_clk`` is byte for byte the view written without it, at SS and at FF, although the session saw the driver (5.3 ps and 21 ps of slew at the clock port). The view writer does not count port drivers here, and the views are written without them anyway.
- Each view session loads one corner. The clock-to-output of ``drain_out_data[117]`` is 160 ps in the FF view and 300 ps in the SS view.
- The timing checks in the views do include the partition's derates. Written without derates, the hold check of ``drain_in_data[142]`` at zero slew drops from 32.3 to 23.2 ps.

Against flat timing in the same timer, the views read hold at the partition's pins as follows (view minus flat, register to register across the pins, in the func, shift and capture modes):

.. list-table:: Hold at the partition's pins, view minus flat (ps)
   :header-rows: 1

   * - Pins
     - FF
     - SS
   * - ``ctl_*``
     - -1.4 to +2.2
     - -2.3 to +3.9
   * - ``lane_*``
     - -4.2 to +5.8
     - -6.2 to +10.8
   * - ``drain_*``
     - -2.8 to +8.3
     - -10.3 to +17.1
   * - ``status_*``
     - -1.0 to +3.4
     - +0.6 to +8.0
   * - ``scan_in``, ``scan_out``, to and from the lockup latches
     - -2.1 to +3.0
     - -2.8 to +5.0

The tightest pins agree better: ``drain_out_data`` into the egress registers reads 31.1 ps from the view and 28.2 ps flat at FF. The largest gap at FF (``u_part5/drain_out_data[142]`` into ``u_part4``) is split between the launch, 3.3 ps later at the receiving pin with the view, and the hold check, 5.1 ps smaller in the view than the flat capture clock, data path and hold time give together. No view change was made.

Note that the top's sign-off timer and the layout tool also differ on cells with conditional arcs. On ``_60362_`` (OA331x1, B1 to Y) the sign-off timer takes 28.0 ps where the layout tool takes 16.1 ps, so the sign-off figure from ``u_part3/drain_out_tag[1]`` is 13.5 ps above the flat one, of which 2.3 ps come from the view.

.. list-table:: Flat check, before and after (ps)
   :header-rows: 1

   * - Session
     - Hold WNS before
     - Hold WNS after
     - Setup WNS
   * - func, mbist SS
     - 33.8
     - 33.8
     - -0.0
   * - shift SS
     - 25.2
     - 25.2
     - 734.6
   * - capture SS
     - 25.2
     - 25.2
     - -0.0
   * - func, mbist FF
     - 1.1
     - 12.2
     - -0.0
   * - shift FF
     - 0.9
     - 11.9
     - 878.3
   * - capture FF
     - 1.1
     - 11.9
     - -0.0

The pass rule is unchanged: every session passes when its setup and hold WNS are at least zero. The setup WNS of -0.0 ps is a lockup latch that borrows, which the timer reads as zero slack. The check now also prints the worst setup slack of each path group, unclipped, and fails when a group that a mode must time has no path, when a port with timed paths is in no group, or when a latch report cannot be read. The groups are the top's registers, the partitions' registers, the three kinds of crossing, each port interface (``FLAT_INTERFACES`` in ``tools/flat.mk``) and the latches. For a latch, the slack without borrowing is the one against its opening edge. With borrowing it is the time left before the latch closes, or the slack of the paths that leave the latch where that is smaller.

.. list-table:: Worst setup slack by group at SS (ps)
   :header-rows: 1

   * - Group
     - func
     - shift
     - capture
     - mbist
   * - top registers
     - +28.1
     - +734.6
     - +734.6
     - +28.1
   * - partition registers
     - +155.0
     - +8885.0
     - +8885.0
     - +155.0
   * - top to partition
     - +342.7
     - +9072.7
     - +9072.7
     - +342.7
   * - partition to top
     - +143.3
     - +8873.3
     - +8873.3
     - +143.3
   * - partition to partition
     - +474.4
     - +9204.4
     - +9204.4
     - +474.4
   * - ingress inputs
     - +92.0
     - +5222.0
     - +5222.0
     - +92.0
   * - ingress outputs
     - +133.3
     - +5245.5
     - +5245.5
     - +133.3
   * - ``egr_tready``
     - +25.8
     - +5205.8
     - +5205.8
     - +25.8
   * - egress outputs
     - +208.9
     - +5371.1
     - +5371.1
     - +208.9
   * - AHB-Lite inputs
     - +286.5
     - +5046.5
     - +5046.5
     - +286.5
   * - AHB-Lite outputs
     - +597.3
     - +5357.3
     - +5357.3
     - +597.3
   * - ``jtag_tms``, ``jtag_tdi``
     - +11068.0
     - +11068.0
     - +11068.0
     - +11068.0
   * - ``jtag_tdo``
     - +1189.9
     - +1189.9
     - +1189.9
     - +1189.9
   * - scan inputs
     - not timed
     - +4343.9
     - +4343.9
     - not timed
   * - scan outputs
     - not timed
     - +4256.8
     - +4256.8
     - not timed
   * - resets
     - +366.2
     - +813.3
     - +813.3
     - +366.2
   * - latches, without borrowing
     - -167.6
     - +4352.1
     - -437.6
     - -167.6
   * - latches, time borrowed
     - 167.6
     - 0
     - 437.6
     - 167.6
   * - latches, with borrowing
     - +275.7
     - +3983.4
     - +3983.4
     - +275.7

The worst mission-mode figures are these lines of the func session:

::

    flat func SS setup egress in: +25.8 ps, egr_tready to u_spine.u_egress.egr_tdata[225]$_DFFE_PP_/D
    flat func SS setup top: +28.1 ps, u_spine.u_regs.code_k[3]$_DFFE_PP_/QN to u_spine.g_port[1].u_ingress.head_user[10]$_DFFE_PP_/D
    flat func SS setup latch: -167.6 ps without borrowing at g_chain[1].u_lockup_3.u_cell (167.6 ps borrowed), +275.7 ps with it at g_chain[4].u_lockup_2.u_cell to u_spine.u_egress.data[236]$_DFF_P_/SI, 8 of 49 latches borrow

Eight lockup latches borrow, the closing latch of each spine segment. In capture the borrow grows to 437.6 ps because the scan modes' setup uncertainty is 300 ps, against a limit of about 4,990 ps. A port group's figure is the worst path from or to its ports, so ingress inputs read +92.0 ps where ``integration.rst`` gives 200 ps: that table counts only endpoints whose worst path starts at the port, and ``head_user[10]`` has a worse path from ``u_regs``.

The bad inputs of ``make flat-cases`` include a group that its mode must time but the SDC leaves untimed, a pattern that matches no port, a port in no group, an unreadable group and a clock arrival procedure without its register list. Each fails with its own reason, and all 26 cases gave the expected result.

Not run or not judged here:

- no partition or top was rebuilt, since the views needed no change; the view trials were scratch sessions on the routed partition
- the top's sign-off was not run again; its figures are the clean rebuild's tables, and one replayed session for the path above
- setup groups are reported at FF too, but only SS is tabled; hold is not split by group
- the sign-off timer's reading of conditional arcs was not pursued
