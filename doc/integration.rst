Integration notes
=================

Thetford-ECR is delivered as one hardened block, ``ecr_top``, a strip of 614 x 128 um between the receive packet pipeline (north) and the host DMA engine (south). It holds six hardened partitions (``ecr_partition``, ``u_part0`` to ``u_part5`` west to east) around a spine. Ports and registers are specified in ``interface.rst``, the floorplan and clocking in ``plan.rst``, and test access in ``test_access.rst``.

The partition's figures come from its full sign-off run on the layout of commit ``0c83542``, which passed (the same figures as run P3 in ``runs/partition_signoff.rst``). The top is not signed off. Its figures come from the last full sign-off run of the top, layout T8 (``runs/top_second_pass.rst``, RTL of ``009cbf0``), and are marked T8. They will change when the top is rebuilt.

Views
-----

``make handoff`` writes the hand-off set of each level into ``build/handoff/<level>/``, from the final database of that level, with a README:

- layout (``<level>.gds``) and abstract (``<level>.lef``)
- timing views at SS, TT and FF (``<level>_SS.lib`` and so on), each written in a session with only its corner loaded
- final netlist (``<level>.v``) and parasitics (``<level>.spef``)
- constraints by mode (``sdc/<level>.{func,shift,capture,mbist}.sdc``) and the file they all source (``sdc/<level>.tcl``)
- pin order (``<level>.pins.csv``) and the routed database (``8_final.odb``, ``8_final.def``)

Beside them, ``build/handoff/doc/`` holds this note, ``interface.rst``, ``test_access.rst`` and a chain map generated from the same layouts. The partition's timing views are written from constraints without driving cells, so the driver of its clock pin is not counted into its arcs.

The ASAP7 platform has one set of extraction rules (``rcx_patterns.rules``, one process corner). Each level is therefore extracted once, and the same SPEF serves SS, TT and FF. The sign-off run extracts again from the same rules and times all three corners with that one result too.

The constraints source ``sdc.tcl`` of the sign-off installation (``/opt/signoff``) for the mean clock arrival at the port registers, so they can be read only where it is installed.

Pins and clocks
---------------

- Ingress (``ing0_`` to ``ing3_``, ``ing_release_*``) is on the north edge over the spine, on M5 and M7.
- Egress (``egr_*``) is on the south edge over the spine. ``core_clk`` and ``core_rst_n`` enter at the spine's south centre.
- The AHB-Lite port, JTAG, scan pins, ``fabric_clk`` and ``fabric_rst_n`` are at the east end.
- The block routes signals up to M7, which runs north-south. M8 and M9 carry power only.

``core_clk``, ``fabric_clk`` and ``jtag_tck`` are asynchronous to each other in the mission and MBIST modes. In shift and capture, ``core_clk`` and ``fabric_clk`` are one tester clock of 10 ns. Port budgets count from the mean clock arrival at the block's port registers, which comes the insertion delay below after the clock pin.

.. list-table:: Insertion delay to the port registers, mean and largest deviation from it (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Deviation allowed
     - Run
   * - ``core_clk``
     - 370, 12
     - 276, 9
     - 223, 9
     - 50 (500 in scan modes)
     - T8
   * - ``fabric_clk``
     - 253, 3
     - 199, 4
     - 168, 4
     - 100 (500 in scan modes)
     - T8
   * - ``jtag_tck``
     - 193, 1
     - 146, 0
     - 119, 0
     - 1000
     - T8
   * - ``core_clk`` at a partition's pin
     - 173, 15
     - 126, 14
     - 101, 13
     - 50
     - ``0c83542``

Port budgets and slack
----------------------

The budget is the delay that the chip may use outside the block, each way. Slack is what is left inside the block on top of it, in the func mode (MBIST gives the same figures) and, for the scan pins, in the shift mode (capture gives the same). Each figure is the worst slack of the endpoints whose worst path starts at the interface's inputs or ends at its outputs, read from the sign-off timing tables of run T8. A dash marks an interface whose endpoints all have a worse path from elsewhere.

.. list-table:: Top level, run T8 (ps)
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ingress inputs
     - ``core_clk``
     - 400
     - 175
     - 335
     - 59
     - 16
   * - ``ingN_tready``
     - ``core_clk``
     - 400
     - 324
     - 456
     - 143
     - 66
   * - ``ing_release_*``
     - ``core_clk``
     - 400
     - 160
     - 363
     - 212
     - 104
   * - ``egr_tready``
     - ``core_clk``
     - 450
     - 20
     - 259
     - 82
     - 30
   * - egress outputs
     - ``core_clk``
     - 450
     - 204
     - 366
     - 118
     - 51
   * - AHB-Lite inputs
     - ``fabric_clk``
     - 1000
     - **-500**
     - 186
     - 73
     - 25
   * - AHB-Lite outputs
     - ``fabric_clk``
     - 1000
     - **-485**
     - 196
     - 125
     - 55
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck``
     - 8000
     - 10389
     - 10913
     - \-
     - \-
   * - ``jtag_tdo``
     - ``jtag_tck``
     - 8000
     - 1225
     - 1321
     - 10140
     - 10061
   * - ``scan_in`` (shift)
     - tester
     - 4000
     - 4357
     - 5031
     - 129
     - 54
   * - ``scan_out`` (shift)
     - tester
     - 4000
     - 4446
     - 5105
     - 63
     - 22

The AHB setup misses are an open item: the bridge's port registers sit in the spine, about 220 um from the east-end pins. In scan modes every port but the JTAG pins has 40% of the 10 ns tester period. In the mission modes the reset ports are bounded to 1 ns into their synchronizers instead of a budget.

Partition pins
--------------

A partition is timed against its neighbours' registers. Each hop is one register-to-register path of about 100 um, so an input may use 50% of the period outside the partition and an output 55%. Inner is the edge toward the spine. Every input is registered at the edge and every output comes from a register.

.. list-table:: Partition, commit ``0c83542`` (ps)
   :header-rows: 1

   * - Pins
     - Edge in, out
     - Budget in, out
     - Setup SS in, out
     - Hold FF in, out
   * - ``ctl_in_*``, ``ctl_out_*`` (reset, MBIST run)
     - inner, outer
     - 500, 550
     - 293, 184
     - 20, 80
   * - ``lane_in_*`` (3 slots), ``lane_out_*`` (2 slots)
     - inner, outer
     - 500, 550
     - 247, 194
     - 13, 57
   * - ``drain_in_*``, ``drain_out_*``
     - outer, inner
     - 500, 550
     - 178, 201
     - 15, 55
   * - ``status_in_*``, ``status_out_*``
     - outer, inner
     - 500, 550
     - 280, 204
     - 18, 60
   * - ``scan_in``, ``scan_out`` (8 chains, shift)
     - both, by chain
     - 5000, 5500
     - 4514, 4041
     - 10, 43
   * - ``core_clk``, ``scan_en``, ``test_mode``
     - south
     - clock and constants
     -
     -

Power
-----

The block has one supply, VDD, with its return VSS. Power is read at the full-rate workload, in which every partition does a read-modify-write each cycle, at TT (0.7 V) in the func mode. Each SRAM is counted at 3 mW, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - VDD and VSS current (mA)
     - Run
   * - partition
     - 38.8, of which SRAMs 25.2 and leakage 1.0
     - 55
     - ``0c83542``
   * - top, own logic
     - 20.8
     - 30
     - T8
   * - top with six partitions
     - 253.8
     - 363
     - T8

The static drop limit is 3% per rail at 1.25 times the workload. Drop is linear in current, so that is 2.4% at the workload, shared as 0.6% inside a partition and 1.8% from the bumps to the partition pins. The sum adds each level's worst point, which bounds the drop at any cell.

.. list-table:: Static drop at the workload, % of 0.7 V
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - partition, pins to cells
     - 0.6
     - 0.571 (4.00 mV)
     - 0.579 (4.05 mV)
     - ``0c83542``
   * - top, bumps to partition pins
     - 1.8
     - **1.806** (12.6 mV)
     - **1.904** (13.3 mV)
     - T8
   * - sum at the workload
     - 2.4
     - 2.377
     - 2.483
     -
   * - sum at 1.25 times the workload
     - 3.0
     - 2.971
     - **3.104**
     -

Bumps and straps
----------------

Bumps sit over the whole strip at a 50 um pitch in both directions, alternating VDD and VSS. Each bump feeds every M9 strap of its net under its 16 um pad, and those points are the sources of the drop analysis.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - bump columns
     - 13, at x = 7 + 50 i um
   * - bump rows
     - 3, at y = 14, 64 and 114 um
   * - bumps
     - 20 VDD (one at x = 7, y = 14) and 19 VSS
   * - feed points on M9
     - 61 VDD, 57 VSS
   * - M9 (vertical) and M8 (horizontal)
     - 1.6 um straps, each net every 5.2 um
   * - M7
     - 0.544 um straps every 10.8 um, joining the partitions' M6 pins and the spine's grid to M8
   * - M6 and M3
     - 0.288 um and 0.162 um straps every 5.4 um, the M6 straps on the partitions' own
   * - M1 and M2
     - rails along the rows
   * - partition supply pins
     - its M6 straps, 62 VDD and 59 VSS shapes

Test
----

``test_access.rst`` gives the TAP's instructions, the MBIST registers and procedure, the scan controls and the chain map. In short:

- MBIST is started and read through the TAP. It runs March C- on all 48 macros in parallel with ``core_clk`` at 1.0 GHz and takes about 1,400 core cycles.
- The top has 12 scan chains. Chains 0 to 7 each pass one chain of every partition and a spine segment, and chains 8 to 11 hold the top's own flops. They shift with ``scan_en`` and ``test_mode`` high and ``core_clk`` and ``fabric_clk`` driven together at 10 ns.
- The TAP's flops are the only flops off the chains.

Resets
------

Each reset asserts asynchronously and is synchronized in its own domain. A reset acts only on its own domain. In shift and capture, ``test_mode`` takes each reset straight from its port.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it covers
   * - ``core_rst_n``
     - 16 ns
     - two synchronizer stages, the control chain to the outermost partition and the fabric side's view of the core reset
   * - ``fabric_rst_n``
     - 16 ns
     - two synchronizer stages and the core side's view of the fabric reset
   * - ``jtag_trst_n``
     - 20 ns
     - one TCK period, since it clears the TAP at once

After ``core_rst_n`` rises, ingress stays closed for 8 cycles and then until software sets ``CONTROL.enable``.
