Top closure pass
================

This pass took the top's misses of the second pass (``top_second_pass.rst``) one class at a time, each at its cause, and judged every change at global route before routing. The layouts are T10 to T13 and the final layout named in the run table. All are built from the RTL of ``009cbf0``.

Nets across the east column
---------------------------

The database of layout T3 is no longer kept, so the list comes from the last layout of the earlier floorplan, which placed the AHB bridge the same way. 410 nets crossed x = 593 um, the west edge of the east column:

- 292 ties of P5's unused lane inputs, beside their pins east of P5, which cross the line only as stubs.
- 32 ``ahb_hrdata`` nets and 32 ``ahb_hwdata`` nets, and the address, control and response nets of the AHB-Lite port, from the pins to the bridge's registers in the spine.
- ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n`` and TDO, to the TAP in the spine.
- the ``fabric_clk`` and ``jtag_tck`` trees, the scan ends and ``scan_en``.

The placer put the bridge and the TAP in the spine because most of their connections are there. Their port paths then ran 220 um over P3 to P5, where the top has only north-south M7, and the corridor under the partitions was the only way east.

After the change the fabric-clock side of the bridge (address-phase registers, bus state, held request words, ``hrdata``, ``hresp`` and ``hreadyout``) and the TAP are held in an inclusive region over the east column, 172 cells. No AHB or JTAG port net crosses the line. What crosses is the crossing itself: 31 held write-data and 9 held address nets to the core side, 29 held read-data nets back, 44 MBIST status nets to the TAP and the TAP's control levels to the MBIST controller, all under the crossings' one-core-cycle bound.

Global route blow-ups
---------------------

Two changes of this pass overflowed global routing before the cause was found.

- One repeater drove a 220 um crossing net with 928 ps of delay (``load_slew20107``, setup -329 ps at global route). Repair now cuts wires at 80 um at the top, so repeaters stand in the corridor's rows; global route then met setup within 2.8 ps.
- With the partition's views written with their wires (below), the router's repairs put 31,803 to 38,191 buffers on 25,122 to 31,447 nets at global route and overflowed the corridor under P5 (``GRT-0232``, 2,650 nets across 799 tracks). The log named the cause: ``RSZ-9972 Found 9778 net(s) into or over blocks that need sharper edges``, cures against switching neighbours, which no limit asks for. With those cures off at the top, repair at global route added 332 buffers.

Routing and sign-off runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - T10
     - east column, channel ties and leaves, fabric root delay, scan hold session, segment selects
     - routed, 0 violations; the sign-off run could not read the netlist, because a select's inverter and its output net had the same name
   * - trial
     - M8 and M9 straps 2.0 um wide for the drop
     - 283 router violations (235 M9 and 48 M8 spacing): wide metal needs 1.0 um of space, so 1.6 um at a 5.2 um pitch is already the densest
   * - T11
     - M7 straps every 5.4 um of each net
     - 0 violations; equiv, rtl, electrical, ir and placement pass; hold in shift and capture -8.3 to -12.5 ps on ``core_rst_n``; a stale scan-out crossing entry
   * - T13
     - scan hold buffers kept, clock paths held to 90 ps, strong register-file clock leaves
     - top: setup passes in every mode and corner; hold in shift and capture -0.8 ps at FF on ``fabric_rst_n``; partition: drop 0.70% VDD and 0.75% VSS at the strong leaves

The hold misses on the reset ports came from two places. The global route session repairs setup under the mission constraints, where these ports have no hold check, and took the scan session's buffers out again. The scan session judges placement estimates, and the routed path came out 10.8 ps worse than it thought. Its buffers are now kept from later repairs, and paths from the reset ports and scan inputs get a 30 ps margin in that session.

Partition views
---------------

The partition's timing views were written from an extraction that the timer never read, so they had no wire delay inside the partition. Read back, the views move an input's arrival from 712 to 772 ps, an output's from 270 to 374 ps, and the clock's network delay from about 110 to about 150 ps, which is nearer the 173 ps mean arrival that sign-off measures. The hold requirement at the lane inputs rose from about 40 to about 70 ps, and the top added the hold buffers that this needs.

Register-file clock leaves
--------------------------

With the clock paths held to 90 ps, the register files' clock pins (25 fF each, two a macro) were over: one leaf driver for both pins left 165 ps at SS. Stronger leaves broke the partition's drop share instead:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Place
     - Drop VDD / VSS (limit 0.6%)
   * - BUFx16f, one a macro
     - level with the pins
     - 0.696% / 0.752%
   * - BUFx16f, one a macro
     - a strap pitch from the partition's edges
     - pass / 0.710%
   * - BUFx8, one a macro
     - a strap pitch from the edges
     - pass / 0.607%
   * - BUFx8, one a macro
     - past the macro's inner edge
     - 0.651% / 0.698%
   * - BUFx4, one a pin
     - level with the pins, two rows apart
     - pass / 0.744% at a tree leaf nearby
   * - BUFx4, one a pin; tree buffers up to BUFx8
     - level with the pins, two rows apart
     - pass / pass; setup +116.5 ps, hold +8.2 ps
   * - BUFx4, one a pin; tree buffers up to BUFx8, BUFx12f root
     - level with the pins, two rows apart
     - pass / pass; setup +142.6 ps, hold +14.0 ps

The leaf trials showed that the hot spots follow the strong buffers wherever they stand: a BUFx12f tree leaf (``clkbuf_leaf_5__02797_``) became the worst point once the macro leaves were small. A trial with M3 straps every 2.7 um, to shorten the thin rails to each heavy cell, stopped in detailed placement (``DPL-0036``). The tree now stops at BUFx8 with a BUFx12f root, and each register-file clock pin has a BUFx4 of its own; the partition's drop fell to 0.41%.

Clean rebuild of ``bcc56e6``
----------------------------

A ``make signoff`` from a clean checkout of ``bcc56e6`` gave ``SIGNOFF PASS`` at the partition (setup +142.6 ps, hold +14.0 ps, drop 0.41%, 19,732 cells, 61.5%). The top passed every check that had finished, ir and routing among them, but slack:

::

    FAIL  slack        82 of 84 items passed
          fail hold/shift/SS: -0.001306 ns (at least 0), core_rst_n to u_core_reset_sync.u_sync.stage[0]$_DFF_P_/D
          fail hold/capture/SS: -0.001306 ns (at least 0), core_rst_n to u_core_reset_sync.u_sync.stage[0]$_DFF_P_/D

The path ran ``core_rst_n``, its port buffer, a wire-length repeater added at global route, and the synchronizer, with none of the scan session's 11 buffers on it. The run was stopped there, before its DRC and clock checks. The fix is the ECO stage: the route stage writes ``8_route.odb``, and ``eco.tcl`` repairs hold under the capture constraints on the extracted wires with the routed repair, which routes what it changes, into ``8_eco.odb``. With the ECO's margin at 15 ps the repair padded every shift path to it (1,942 buffers); at the mission sessions' 10 ps it added 125.

Clean rebuild of ``c87167f``
----------------------------

The second clean rebuild signed off the partition again and failed the top on one check:

::

    FAIL  clocks       40 of 44 items passed
          fail slew/func/TT: 77.357 ps (at most 60), u_ahb_bridge.held_wdata[1]$_DFFE_PP_/CLK; 71 of 9747 pins over

Everything else of the top passed, setup and hold in all four modes with the ECO among them. The project's clock-slew check on the same layout (with its parasitics) found 56 pins over the constraints' 90 ps at SS: the input of the fabric tree's root, 174 ps, driven by the last delay cell of the root delay, and the inputs of the register files' pin buffers in every partition, 99.6 to 101.5 ps, which hung with their wires on the net above a register leaf. The slow root edge also slowed every stage below it, which put the 71 fabric flops over 60 ps at TT. Two changes followed (``883ead6``): the delay chain ends in a BUFx8, and each register file gets a BUFx8 feed beside its register leaf's driver, which carries the clock to the pin channel. On the rebuilt layout the clock-slew check passed at SS (worst 87.0 ps) and FF, every clock pin read 48 ps or less at TT, and the partition passed its ir (0.42%), clocks and slack checks (setup +160.8 ps, hold +13.7 ps). A trial that hung the pin buffers on the register leaf itself shorted a route to a supply bar beside the macro's clock pins.

Slews on wire-heavy clock nets grow less from TT to SS than on a gate (about 1.15 times here, against 1.5 on the data pin behind the 90 ps limit), so the 60 ps bar at TT binds there before the 90 ps limit at SS does.

Clean rebuild of ``883ead6``: sign-off
--------------------------------------

.. image:: ecr_top_route.png
   :alt: Routed top of 883ead6, six partitions around the spine, east column at the right

.. image:: ecr_partition_route.png
   :alt: Routed partition of 883ead6


``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``883ead6`` took 46 minutes on 8 threads:

::

    SIGNOFF PASS ecr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: 8 runs passed: PASS
    clock slew: 8 runs passed: PASS
    drop VDD: partition 0.420% + top 1.115% = 1.535% at the workload, 1.918% (13.43 mV) at 1.25 times, at most 3% (21.00 mV of 0.7 V): PASS
    drop VSS: partition 0.415% + top 1.526% = 1.941% at the workload, 2.427% (16.99 mV) at 1.25 times, at most 3% (21.00 mV of 0.7 V): PASS
    scan shift: PASS (12 checks), mbist: PASS (clean, defect, pair, every), reset: PASS (both levels)
    PASS scan_chains: 12 chains of 1942 to 1943 flops, longest hop 596.6 um

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass (T8)
     - Final (``883ead6``)
   * - AHB port setup at SS
     - -500 ps (write data), -485 ps (``hreadyout``)
     - +286.6 ps (``ahb_hsel`` into the bus state), outputs +608.2 ps
   * - hold in shift and capture
     - -54 ps
     - +25.3 ps at SS, +11.9 ps at FF
   * - tied partition inputs
     - 279 pins over 0.32 ns
     - none over
   * - lockup latch clock-pin slew at TT
     - 170 ps
     - 30.8 ps worst clock pin of the top
   * - static drop, top (VDD, VSS)
     - 1.81%, 1.90%
     - 1.11%, 1.53%
   * - DRC
     - 1,436 M4.W.3
     - 0
   * - equiv and rtl on the spine latches
     - open
     - pass, with the [[retimed]] entry removed
   * - flat timing, worst hold
     - -34.0 ps (shift, SS)
     - +0.9 ps (shift, FF)

The whole unit holds 175,501 cells as placed (six partitions of 20,001 and the top's 55,495) and the 48 SRAMs. The records were renewed by the run, and ``runs/signoff.csv`` holds both levels.

Not checked here: the partition's own DRC samples windows, and the top's DRC over the merged strip covers their inside. Power and drop rest on the SRAM's typical-only view scaled to 3 mW, so they are estimates.

Release runs
------------

On the same clean build of ``883ead6``, ``signoff run --release`` was run at each level in turn, and ``make handoff`` built the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, constraints by mode, pin orders, routed databases and documents) in under a minute:

::

    SIGNOFF PASS ecr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
