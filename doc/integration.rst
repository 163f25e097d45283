Integration notes
=================

Thetford-ECR is delivered as one hardened block, ``ecr_top``, a strip of 614 x 128 um between the receive packet pipeline (north) and the host DMA engine (south). It holds six hardened partitions (``ecr_partition``, ``u_part0`` to ``u_part5`` west to east) around a spine. Ports and registers are specified in ``interface.rst``, the floorplan and clocking in ``plan.rst``, and test access in ``test_access.rst``.

Every figure below comes from the clean rebuild of commit ``883ead6``, in which ``make signoff`` built both levels from a clean checkout, ran the sign-off of each and then the project's own checks on the final layouts. Both levels passed every check (see Sign-off status). Release 1.0's top has since been laid out again with the stale-beat change and with hold repaired on the scan outputs (``runs/release_copy.rst``, ``runs/scan_out_hold.rst``). Its figures that changed are in the README. Hold at the top's ports, as the sign-off command reads it, is timed without on-chip variation between branches of the tree; the project's flat check, which applies the constraints' 5% derates on the launch and the capture path, gives the figures to plan with (``signoff/pending``, ``timing_ocv``).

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
   * - ``core_clk``
     - 398, 22
     - 295, 17
     - 238, 14
     - 50 (500 in scan modes)
   * - ``fabric_clk``
     - 418, 3
     - 297, 4
     - 228, 4
     - 100 (500 in scan modes)
   * - ``jtag_tck``
     - 80, 3
     - 58, 0
     - 47, 1
     - 1000
   * - ``core_clk`` at a partition's pin
     - 185, 8
     - 133, 6
     - 105, 5
     - 50 (500 in scan modes)

The deviations are those of the func mode. In the scan modes more registers count as port registers (2,885 for ``core_clk`` at the top instead of 1,465), and the deviations change by less than 0.1 ps.

Every clock pin is held to 60 ps of slew at TT. The partition's worst is 28.5 ps. The worst of the top's 9,747 clock pins is 30.8 ps, at ``u_spine.u_tracker.shard_done[398]``. The constraints also limit every pin of the clock trees, buffers included, to 90 ps. Checked on both levels as one design at SS and FF, the worst of the 27,890 pins is 87.0 ps at SS, at the buffer that drives the read clock of ``u_bank3.u_macro`` in each partition.

Port budgets and slack
----------------------

The budget is the delay that the chip may use outside the block, each way. Slack is what is left inside the block on top of it, in the func mode (MBIST gives the same figures) and, for the scan pins, in the shift mode (capture gives the same). Each figure is the worst slack of the endpoints whose worst path starts at the interface's inputs or ends at its outputs, read from the sign-off timing tables of the clean rebuild.

.. list-table:: Top level (ps)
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
     - 200
     - 330
     - 68
     - 19
   * - ``ingN_tready``
     - ``core_clk``
     - 400
     - 364
     - 474
     - 150
     - 68
   * - ``ing_release_*``
     - ``core_clk``
     - 400
     - 185
     - 375
     - 194
     - 92
   * - ``egr_tready``
     - ``core_clk``
     - 450
     - 26
     - 262
     - 87
     - 40
   * - egress outputs
     - ``core_clk``
     - 450
     - 236
     - 396
     - 131
     - 57
   * - AHB-Lite inputs
     - ``fabric_clk``
     - 1000
     - 287
     - 630
     - 39
     - 13
   * - AHB-Lite outputs
     - ``fabric_clk``
     - 1000
     - 608
     - 788
     - 155
     - 70
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck``
     - 8000
     - 11068
     - 11244
     - 46
     - 15
   * - ``jtag_tdo``
     - ``jtag_tck``
     - 8000
     - 1200
     - 1313
     - 10156
     - 10067
   * - ``scan_in`` (shift)
     - tester
     - 4000
     - 4347
     - 5052
     - 80
     - 19
   * - ``scan_out`` (shift)
     - tester
     - 4000
     - 4297
     - 5033
     - 122
     - 53

Every interface meets its budget at both corners. The smallest margin is the hold of the AHB-Lite write data into ``u_ahb_bridge.held_wdata`` at FF. In scan modes every port but the JTAG pins has 40% of the 10 ns tester period. In the mission modes the reset ports are bounded to 1 ns into their synchronizers instead of a budget, and the worse of the two, ``core_rst_n``, has 366 ps of that left at SS and 647 ps at FF.

Partition pins
--------------

A partition is timed against its neighbours' registers. Each hop is one register-to-register path of about 100 um, so an input may use 50% of the period outside the partition and an output 55%. Inner is the edge toward the spine. Every input is registered at the edge and every output comes from a register.

.. list-table:: Partition (ps)
   :header-rows: 1

   * - Pins
     - Edge in, out
     - Budget in, out
     - Setup SS in, out
     - Setup FF in, out
     - Hold SS in, out
     - Hold FF in, out
   * - ``ctl_in_*``, ``ctl_out_*`` (reset, MBIST run)
     - inner, outer
     - 500, 550
     - 299, 195
     - 383, 315
     - 55, 146
     - 18, 68
   * - ``lane_in_*`` (3 slots), ``lane_out_*`` (2 slots)
     - inner, outer
     - 500, 550
     - 246, 193
     - 352, 313
     - 41, 135
     - 14, 57
   * - ``drain_in_*``, ``drain_out_*``
     - outer, inner
     - 500, 550
     - 183, 206
     - 325, 321
     - 47, 127
     - 15, 57
   * - ``status_in_*``, ``status_out_*``
     - outer, inner
     - 500, 550
     - 276, 213
     - 374, 318
     - 45, 125
     - 15, 54
   * - ``scan_in``, ``scan_out`` (8 chains, shift)
     - both, by chain
     - 5000, 5500
     - 4534, 4063
     - 4617, 4132
     - 50, 95
     - 15, 42
   * - ``core_clk``, ``scan_en``, ``test_mode``
     - south
     - clock and constants
     -
     -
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
   * - partition
     - 38.8, of which SRAMs 25.2 and leakage 1.0
     - 55
   * - top, own logic
     - 19.6
     - 28
   * - top with six partitions
     - 252.7
     - 361

The top's analysis counts each partition at the 38.84 mW of the partition's own run.

The static drop limit is 3% per rail at 1.25 times the workload. Drop is linear in current, so that is 2.4% at the workload, shared as 0.6% inside a partition and 1.8% from the bumps to the partition pins. The sum adds each level's worst point, which bounds the drop at any cell. The partition's analysis is fed at its M6 supply pins and the top's at the bump feed points below.

.. list-table:: Static drop at the workload, % of 0.7 V
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - partition, pins to cells
     - 0.6
     - 0.420 (2.94 mV)
     - 0.415 (2.91 mV)
   * - top, bumps to partition pins
     - 1.8
     - 1.115 (7.80 mV)
     - 1.526 (10.7 mV)
   * - sum at the workload
     - 2.4
     - 1.535
     - 1.941
   * - sum at 1.25 times the workload
     - 3.0
     - 1.918 (13.4 mV)
     - 2.427 (17.0 mV)

The worst top-level points are in ``u_part5`` on VDD and in ``u_part1`` on VSS. The sums are those of the drop-sum check that ``make signoff`` ran on the two levels' reports, and both are within the limit.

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
     - 0.544 um straps, each net every 5.4 um, joining the partitions' M6 pins and the spine's grid to M8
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
- The top has 12 scan chains. Chains 0 to 7 each pass one chain of every partition and a spine segment, and chains 8 to 11 hold the top's own flops. Chain 11 ends on the ``fabric_clk`` flops, behind a lockup latch, and its last flops hold the AHB-Lite write data. The chains shift with ``scan_en`` and ``test_mode`` high and ``core_clk`` and ``fabric_clk`` driven together at 10 ns.
- The TAP's flops are the only flops off the chains.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` act at the second edge of their own clock after the port falls, so each clock must run while its reset is low. ``jtag_trst_n`` acts at once. A reset acts only on its own domain. In shift and capture, ``test_mode`` takes each reset straight from its port.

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

Sign-off status
---------------

Both levels are signed off. The sign-off gave ``SIGNOFF PASS`` at the partition, with all 28 checks that apply to it passed, and at the top, with all 29 passed. The project's own checks, which ``make signoff`` then runs on the final layouts, all passed too.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift on the final netlists
     - the 8 chains of the partition and the 12 of the top
   * - MBIST through the TAP on the top's final netlist
     - all four runs listed in ``test_access.rst``
   * - four-state reset at each reset's minimum length
     - 5 checks on the partition and 10 on the top
   * - flat timing of both levels as one design, four modes at SS and FF
     - 8 sessions, worst hold 11.9 ps (shift and capture, FF), setup by path group below
   * - clock-pin slew of both levels' trees, four modes at SS and FF
     - 27,890 pins, worst 87.0 ps against 90 ps
   * - drop sum at 1.25 times the workload
     - VDD 1.918% and VSS 2.427% against 3%
   * - placed-design checks
     - 7 of 7 at each level

The worst hold slack of the partition is 13.7 ps at FF, on a lane input. At the top it is 11.9 ps at FF in shift and capture, from ``fabric_rst_n`` into the first stage of its synchronizer, and 12.6 ps in the mission modes, on the AHB-Lite write data.

The flat run counts port budgets from the same mean clock arrival as sign-off, that of the top's own registers, since sign-off reads the partitions as macros and leaves their registers out. Its worst hold is then 11.9 ps at FF in shift and capture and 12.2 ps in the mission modes, and ``ing2_tdata[43]`` reads 18.8 ps against 18.7 ps from the top's sign-off. An earlier flat run counted the partitions' registers into that mean as well, which placed every core-clock port budget 19 ps earlier at FF, and read 0.9 ps there.

We trust the partition's timing views for hold at its pins to within 8 ps at FF and 17 ps at SS. Timed in one tool, the views read between 4 ps worse and 8 ps better than the flat netlists at FF, and between 10 ps worse and 17 ps better at SS, with the largest gaps on the drain chain. On the tightest pins the two agree within 3 ps (``drain_out_data`` into the egress registers, 31.1 ps from the view and 28.2 ps flat at FF), and every register-to-register path across the pins keeps at least 28 ps in the flat run. The views are written one corner a session, from constraints without a driving cell on the clock port.

The 0 ps of setup that the top's sign-off reads in func, capture and MBIST is the closing lockup latch of each spine segment, which borrows 168 ps at SS (438 ps in capture) and leaves 276 ps (3,983 ps in capture) with borrowing. The flat run gives the real setup margins by path group, at SS in every mode (``runs/flat_timing.rst``). In the mission modes they are 25.8 ps on ``egr_tready``, 28.1 ps between the top's own registers, 92.0 ps from the ingress inputs, 143.3 ps from the partitions into the top, and 155.0 ps inside a partition.

Release 1.1
-----------

Release 1.1 adds the stripe abort (``interface.rst``, section *Stripe abort (release 1.1)*) as a functional ECO on release 1.0's routed top. Its ports, pins, pin order, outline and partition are release 1.0's, so a design that takes release 1.0 takes release 1.1 in the same place; the views differ in timing only. The ECO level and every figure of it are in ``runs/abort_eco.rst`` (run E24) and the README.

- The change adds 134 flops, all on ``core_clk`` in the spine, at the ends of scan chains 8 to 10, which now hold 1,987, 1,987 and 1,986 flops (chain 11 keeps 1,943); they are stitched by place. The test procedure and the lockup latches are unchanged.
- The new flops are clocked by 26 new leaf buffers on the input nets of released spine leaves; no released clock-tree cell changes.
- Every signal net of the top is routed again. The partition's layout, views and timing at its pins are release 1.0's.
- Flat timing of the ECO's layout at SS in the func mode gives +12.8 ps between the top's own registers (release 1.0: +28.1 ps), on the judge's paths that the abort lengthens; hold at FF is +7.2 ps flat and +7.0 ps at sign-off (release 1.0: +11.9 ps).

Release 1.2: the 1.2 GHz grade
------------------------------

Release 1.2 runs ``core_clk`` at up to 1.2 GHz (0.8333 ns) in the mission and MBIST modes, with release 1.1's function (``interface.rst``, section *Speed grade at 1.2 GHz*). It is a layout of its own, ``ecr_top_fast`` with six copies of ``ecr_partition_fast`` (``make gds-top-fast``); releases 1.0 and 1.1 are unchanged. Its figures are in ``runs/fast_grade.rst`` and the README. Both levels of the grade are signed off: the clean rebuild of commit ``6cca990`` gave ``SIGNOFF PASS`` at ``ecr_partition_fast`` (28 checks) and ``ecr_top_fast`` (29 checks), with ``signoff run --release`` passing at both, and every own check passing on their layouts. A design that takes the block at 1.2 GHz must know the following.

- Ports, pin order, outline (614 x 128 um), supply bumps, grid and clock entry are release 1.0's. The partition's outline is release 1.0's; its M3 straps stand every 3.6 um instead of 5.4 um, inside the partition only.
- Constraints by mode are ``flow/sdc/ecr_top_fast.MODE.sdc``, which set the period and uncertainty and then read ``ecr_top.tcl``. Port budgets keep their absolute values, so at 0.8333 ns the ingress inputs leave 408 ps to the first register and the egress outputs 358 ps from the last. The crossings' one-cycle bound follows the core period (833 ps).
- The grade's views (``ecr_partition_fast``'s and ``ecr_top_fast``'s) are written from sign-off's extraction, one corner a session, from constraints without driving cells. Sign-off times the partitions by these views with a margin. It reads ``flow/sdc/ecr_top_fast.views.sdc`` after the mode's file, which sets an early derate of 0.92 on the views' arcs, in place of the constraints' 0.95. It gives every check that ``core_clk`` captures, from every clock, the mode's setup uncertainty of ``core_clk`` (25 ps in func and MBIST, 300 ps in shift and capture) and 11 ps of hold uncertainty, the clock's 8 ps and 3 ps more, each by a ``set_clock_uncertainty`` of its own with ``-from`` and ``-to``. The checks at the partitions' pins take these, and so do the top's own checks that ``core_clk`` captures. The file sets no uncertainty on a pin: one there would serve the timer as well, but sign-off's constraint check holds a pin's value to the limits of every clock of the mode. ``make view-uncertainty`` reads the uncertainty of the worst setup and hold path from each clock into the partitions' pins in every mode and holds it to the limits, and fails on any object or clock pair that a ``set_clock_uncertainty`` of the mode's files gives only ``-setup`` or only ``-hold``. Timed by one timer against the flat netlists of the final layout, the views without that file read hold at most 2.0 ps (FF) and 2.5 ps (SS) better than flat at any partition pin, and with it at least 1.0 ps worse at every pin (``runs/fast_grade.rst``, *Partition views against flat timing*). A design that times the block from its views must read the file too.
- Timers differ on gates whose inputs switch together: the layout tool's timer, in which the flat check runs, lowers their early delay (9.6 to 11.0 ps on the egress buffer's AO32x1 muxes at FF), and sign-off's does not. Hold into the egress buffer from the drain outputs therefore reads up to 6.3 ps (FF) and 11.3 ps (SS) better at sign-off than in the flat check, which passes.
- The views of releases 1.0 and 1.1 are written from the layout tool's extraction, which reads 7.4% more wire capacitance than sign-off's on the released partition (31.06 pF against 28.92 pF); their arcs are slower than the layout's, which reads hold at their pins better than it is. The flat checks of those releases pass, and their views are left as released.
- Latency from acceptance to the SRAM write is 6, 7 and 8 cycles by partition distance, one more than release 1.1. Each ingress port holds four beats, the port slot included, and egress leaves through a two-entry slice.
- The grade adds 1,529 registers to the top (port slots, k mask, release copies, egress slice); the top's 12 scan chains hold 2,080 to 2,082 flops, and the partition's 8 chains 285 each, as before. Lockup latches and the test procedure are unchanged, and MBIST runs through the TAP at 1.2 GHz.
- Power at the workload and 1.2 GHz is 46.6 mW a partition (SRAMs counted at 3.6 mW each, an estimate from their typical view).
- The top's VSS drop is close to its share. At the workload the top reads 1.834% on VSS against its 1.88% share (VDD 1.335%), and the partition 0.351% (VDD) and 0.252% (VSS) against its 0.52%. The sum at 1.25 times the workload is 2.108% on VDD and 2.607% on VSS against the 3% limit. These figures are from the clean rebuild of ``aff9fb2`` (layout T11) and are estimates, since each SRAM is counted at 3.6 mW from its typical view. The top has 0.046% of its VSS share left.

Release 1.3: spare cells and a metal fix
----------------------------------------

Release 1.3 is the 1.2 GHz grade laid out again with spare cells, with ``ID`` and ``IDCODE`` then corrected in metal on that layout (``interface.rst``, section *Release 1.3*). It is ``ecr_top_metal`` with six copies of ``ecr_partition_spare``. The base layers are those of ``ecr_top_spare``, the grade's top with spare cells, whose routed layout the fix starts from. Ports, pin order, outline, bumps, grid, clock entry, constraints by mode and port budgets are release 1.2's, and so is the margin file that a design reads when it times the partitions by their views (``flow/sdc/ecr_top_fast.views.sdc``). A design that takes release 1.2 takes release 1.3 in the same place, and must load release 1.3's scan patterns, which it can choose by ``IDCODE`` (``test_access.rst``).

Spare cells
~~~~~~~~~~~

Each level holds clusters of spare cells for later fixes in metal. A cluster holds 14 RVT cells: two inverters and a buffer, two- and three-input NAND and NOR, AOI21 and OAI21, an AO22 that serves with an inverter as a two-input mux, an XOR, a high and a low tie, and one scan flop. The clusters sit on an even grid over each logic area, so that every logic cell has one within about 20 um. The mix, the grids and that bound are derived in ``plan.rst``, section *Spare cells and metal fixes (release 1.3)*.

.. list-table::
   :header-rows: 1

   * - Level
     - Where
     - Clusters
     - Cells
     - Spare flops
   * - ``ecr_partition_spare``, each copy
     - the middle band between the macro rows (12) and the inner strips beside the inner macros (2)
     - 14
     - 196
     - 14, on ``core_clk``
   * - ``ecr_top_metal``
     - the spine with its gaps beside the inner partitions (30), the corridor under the partitions (17) and the east column (4)
     - 51
     - 714
     - 47 on ``core_clk``, 4 on ``fabric_clk`` in the east column

No cluster sits in a channel between partitions, a macro halo, a pin channel between facing macros or the top's west margin. The clusters are placed after global placement. Each joins the placement group of the region it stands in, where there is one, and is legalized where it stands and fixed, so that the east column's clusters stay in the column.

Every input of a combinational spare is on its cluster's low tie, and the combinational spares and ties are under dont_touch. The spare flop's data input is on the low tie, and its clock comes from the nearest leaf of its area's clock. It is stitched by location onto a chain of that clock, so it lengthens the chains (``test_access.rst``) and captures 0. The spares carry no activity in the mission modes apart from the flops' clock pins, and the size figures count them apart from the design's cells.

The placed-design check (``make check-placed-partition-spare``, ``check-placed-top-spare``, ``check-placed-top-metal``) holds the spares to the plan. It finds each cluster's centre as the mean of its cells' centres. The drift is the distance of that centre from the cluster's planned site, at most 3 um. The reach of a logic cell is the distance from its centre to the nearest cluster centre, at most 20 um. Cells in channels, pin channels and the top's west margin are left out of the reach. The check also holds each cluster to the mix, to RVT, to its region's group and to a fixed placement, and the spare flop to a tied data input and its area's clock.

.. list-table:: Placed-design check on the final layouts
   :header-rows: 1

   * - Level
     - Clusters, cells
     - Worst drift
     - Worst reach
   * - partition
     - 14, 196
     - 0.50 um
     - 15.7 um
   * - top
     - 51, 714
     - 0.65 um
     - 18.5 um

One limit of the provision matters to a later fix: the check leaves the west margin out, where 11 buffers of the top (5 of the clock tree and 6 of the repair) lie 24 to 84 um from the nearest cluster. A fix at those buffers has no spare within reach.

Making a metal fix
~~~~~~~~~~~~~~~~~~

A metal fix keeps every cell where it is. It moves spare pins from their ties to the nets of the new logic and routes only the nets that this touches, among the base's wires. Release 1.3's own fix, ``ecr_top_metal``, is made this way, and a later fix on it is made in the same steps:

- Write the change as a patch of the RTL in ``eco/``, as ``eco/metal/rtl.patch`` is. The level synthesizes the patched copy, and sign-off's equivalence check proves the fixed layout equal to it.
- Write a cone list like ``eco/metal/cones.txt``. Each gate is named by its master and by the register or cell that it stands beside, and each source by a pin of the base layout or by another gate of the list. Inputs left out stay on the cluster's low tie. The base's nets are named as the base's synthesis names them, and the list carries the base DEF's SHA-256, so the stage stops on any other base. Release 1.3's list takes the ``ID`` read and the ``IDCODE`` capture from nets that the base already has, found by simulating the base netlist against the synthesized patched RTL with the changed registers' other inputs held where the change shows.
- Add a level like ``ecr_top_metal`` (``flow/ecr_top_metal.mk`` and the ``METAL_LEVEL`` settings of the Makefile), with ``METAL_BASE`` set to the routed layout that the fix starts from.
- Choose the route layers before the route. Every touched net is routed again in full, so the layers are those of the touched nets' old wires and those that the new wires need to reach the spares. Release 1.3's fix lies in the east column, where two of its touched nets run up to M5 and M6, so it is routed on M2 to M6 with pins on M1, and M7 to M9 with V6 to V9 are held.
- List every mask that the fix does not need under ``[frozen]`` ``layers`` in the level's sign-off configuration, with goals of 0 on cells added, removed, resized and moved and a goal on ``nets_rerouted`` at the count of touched nets. The count includes one low tie net for each cluster that the fix takes a spare from.
- Run the level's ``gds`` target (``make gds-top-metal`` for release 1.3) and then its sign-off. The stage takes the nearest spare of each master whose output is still open, so a second fix on release 1.3 takes spares that the first left free.

A spare tie whose output is open in the base counts as an added cell in sign-off's frozen figures. A fix should therefore take its constants from the low ties and from its own cones, as release 1.3's does, since a high tie would break the goal of no added cell.

A fix inside a partition changes the one master of all six copies. The partition's views must then be written again and the top's timing read again with them. The rehearsals of ``runs/spare_rehearsals.rst`` route a pair of spare inverters in the tracker's corner of the spine and inside ``ecr_partition_spare``, and say what each needed.

Hand-off set of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes release 1.3's views into ``build/handoff/ecr_partition_spare/`` and ``build/handoff/ecr_top_metal/``, in the same form as the other levels', and its chain map into ``build/handoff/doc/chain_map_release_1_3.rst``. The partition's constraints are those of ``ecr_partition_fast`` and the top's those of ``ecr_top_fast``, with the views' margin file. The views are written from sign-off's extraction, as the grade's are. The base layers' top, ``ecr_top_spare``, is not handed off.
