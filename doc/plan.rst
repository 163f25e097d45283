Thetford-ECR implementation plan
================================

Thetford-ECR is the erasure-coding receive unit of a 400G storage-offload NIC. Payload handlers deliver data shards on four 128-bit AXI4-Stream ports. The unit multiplies every beat by the Reed-Solomon coefficients of its shard and accumulates the products into parity lines held in SRAM. Finished stripes leave in order on one 256-bit AXI4-Stream port to the host DMA. The unit is built in ASAP7 at 1.0 GHz, as six identical hardened parity partitions around a center spine, about 168,000 cells and 48 SRAMs as placed.

Ports, registers, the drop rules and the reset behaviour are given in ``interface.rst``. This note covers the structure, the pipeline, clocking, floorplan, power and test, and derives the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Contents
   * - top
     - ``ecr_top``
     - 1
     - 18,000 own cells
     - ingress buffers, distributor, stripe tracker, drain scheduler, egress buffer, registers, AHB bridge, TAP and MBIST controller
   * - partition
     - ``ecr_partition``
     - ``u_part0`` .. ``u_part5``
     - 25,000 each
     - lane and drain feedthrough, GF array, read-modify-write, eight SRAMs, March C- engine

The SRAM is the kit's ``fakeregfile_128x64`` (128 words of 64 bits, one read and one write port, all pins on the left edge on M4, 8.36 x 33.6 um), wrapped in ``ecr_sram_128x64``. Its shipped Verilog model has other ports than its LEF and Liberty, so we use our own model (``tb/model/fakeregfile_128x64.sv``). Clock gates (``ecr_clock_gate``), synchronizers (``ecr_sync``, ``ecr_reset_sync``) and lockup latches (``ecr_lockup``) are wrappers around kit cells or plain flops.

Data flow
---------

A line is the 16-byte slice at one offset of one stripe, ``line = 16 * stripe + offset`` (0 to 767). Partition ``line mod 6`` owns it at address ``line div 6`` (0 to 127). Consecutive beats of a shard therefore visit consecutive partitions, and every stripe is spread over all six. One address holds the four 128-bit parity lines of one line number across the partition's eight 64-bit macros (512 bits). Bank b holds bytes ``8 * (b mod 2)`` to ``8 * (b mod 2) + 7`` of parity ``b div 2``.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - What
   * - E0
     - spine, port register
     - beat accepted into a two-entry skid buffer
   * - E1
     - spine, judged register
     - drop rules and stripe bookkeeping on each port's head beat, owner and coefficient lookup
   * - E2
     - spine, lane register
     - round-robin per partition among the ports and the drain scheduler, crossbar onto six lanes
   * - E3 .. E5
     - partitions 1 to 3 hops out
     - boundary lane registers, one hop a cycle
   * - Eh+1
     - partition
     - 512 product bits registered, read address at the macros
   * - Eh+2
     - partition
     - read data, forwarding mux, XOR, write data at the macros

The nearest partitions write at E5 and the farthest at E7. The requirement allows 8 cycles. The plan held two spare cycles for timing fixes, and the spine uses one of them: judging the head beat and arbitrating in one cycle left no margin at 1.0 GHz, so the judged beat is registered per port before arbitration (run record ``runs/spine_stage.rst``). One spare cycle is left.

The read-modify-write loop closes in one cycle. At the slow corner the budget is:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1000
   * - setup uncertainty (3%)
     - -30
   * - macro clock to read data, 218 ps plus 10% for its typical-only view
     - -240
   * - write-data setup at the macro (Liberty)
     - about -30
   * - left for forwarding mux, XOR, first-write select, MBIST mux and wire, with 5% OCV
     - about 650

The selects (forward, line valid, MBIST) are registered one cycle ahead, so the loop is three gate levels plus wire. The 512 read and write bits sit next to their macros' pin channels.

GF array
~~~~~~~~

The array has ``COLUMNS`` byte columns, each one byte of the beat times four coefficients in GF(2^8) with the polynomial 0x11D. With 16 columns one column is one byte lane of a 16-byte beat, and a partition takes one lane word a cycle, which is the rate of its macros. More columns add no rate, and fewer would need a byte packer and a line assembler, so we keep ``COLUMNS = 16``. The first synthesis of the partition gives its cell count (``runs/``), and any change of the planned size is recorded there.

Throughput
~~~~~~~~~~

Four ports of 16 bytes give 64 bytes a cycle when every port is steered every cycle. That needs their current lines on four different partitions. In the even-spread order (k = 12, m = 4, port N starting N beats after port 0) the four lines are consecutive, hence on four partitions, and the two partitions left over take drain reads. One stripe brings 192 beats, which take 48 cycles on four ports, and drains as 16 reads of two beats each. The egress port sends at most one beat a cycle, so a stripe needs at least 32 cycles of egress. The drain stays below that rate, since its buses idle at each change of hop (see Drain and egress). In a simulation of releases 1.0 and 1.3 with 40 complete stripes waiting and ``egr_tready`` high (a directed run outside the testbench, with no record in ``runs/``), it sends 0.82 egress beats a cycle for m = 3 or 4 (39 cycles for a stripe's 32 beats) and 0.58 for m = 1 or 2 (about 28 cycles for 16 beats). The 39 cycles fit in the 48 cycles of a stripe's ingress, so drains keep up with completions with about a fifth to spare. A first drain design, with one read every second cycle and one arrival slot shared by the two drain buses, needed about 52 cycles a stripe and ran out of stripe IDs after about 300 stripes (``runs/drain_rate.rst``). With independent random shard order, ports collide on a partition and the rate is below 64. The testbench reports that figure beside the even-spread one.

Drain and egress
~~~~~~~~~~~~~~~~

The drain scheduler issues a read as a lane word into a partition that no port uses in that cycle. A read to a partition h hops out returns after about 2h cycles plus a fixed delay, so the scheduler books each read's two beats on its side's drain bus and never issues one whose beats would collide. Reads are issued only against free egress-buffer entries, counting reads in flight, so ``egr_tready`` never stalls the partitions. The egress buffer has one write port for each drain bus, so the two buses never compete for an arrival slot. The buffer holds 16 beats, and a read to the farthest partitions holds its two entries for about 12 cycles. The scheduler issues a stripe's lines from the outermost partitions inward, and a read one hop further in on the same drain bus waits until its arrival slots are free, so both buses idle at each change of hop.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock port
     - func, mbist
     - shift, capture
     - Reset port
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - ``core_rst_n``
   * - ``fabric_clk``
     - 2.0 ns, asynchronous to core
     - 10 ns, in phase with ``core_clk``
     - ``fabric_rst_n``
   * - ``jtag_tck``
     - 20 ns, asynchronous to both
     - 20 ns
     - ``jtag_trst_n``

Crossings are few and narrow. The AHB bridge carries a register request from the fabric to the core domain with a request level and held data, and the response back with an acknowledge level. Both levels return to zero before the next request. Each domain's reset state crosses through a two-stage synchronizer, so the other side can abort its handshake. The TAP requests an MBIST start by a pulse of one TCK cycle, which the core takes at its rising edge, and reads a status that is stable while it is captured.

``core_rst_n`` and ``fabric_rst_n`` are synchronized once at the top, each in its own domain, and act at the second edge of their own clock after the port falls, so each clock must run while its reset is low. ``jtag_trst_n`` acts at once. ASAP7 scan flops have no reset pin, so all logic but the TAP is reset synchronously from the synchronized signal. The core reset reaches the partitions through the control chain, one register a hop, so a partition enters and leaves reset two to four cycles after the spine. Ingress stays closed for 8 cycles after core reset, so every partition is out of reset before a lane word arrives.

Reset lengths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What it must clear
     - Minimum
   * - ``core_rst_n``
     - 2 synchronizer stages, 1 spine reset register, 3 partition hops, then one edge for the partitions' synchronous reset (7 core cycles); the fabric side's two-stage view of the core reset (3 fabric cycles, 6 ns)
     - 16 ns
   * - ``fabric_rst_n``
     - 2 synchronizer stages (2 fabric cycles, 4 ns) and the core side's view of the fabric reset (3 core cycles)
     - 16 ns
   * - ``jtag_trst_n``
     - the TAP's flops, reset asynchronously
     - one TCK period, 20 ns

Floorplan
---------

The unit is a strip wedged between the receive packet pipeline (north) and the host DMA engine (south). The six partitions sit in one row with the shared logic in a center spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned width (um)
     - As built (um)
   * - west margin
     - 2
     - 5
   * - P0, P1, P2 with two 8 um channels
     - 3 x 84 + 16 = 268
     - 3 x 67.1 + 16 = 217.4
   * - gaps to the spine
     - 2 + 2
     - 2 + 2
   * - spine
     - 50
     - 153
   * - P3, P4, P5 with two 8 um channels
     - 268
     - 217.4
   * - east-end column (AHB, TAP, MBIST controller, test pins)
     - 20
     - 20
   * - total
     - 610 to 614
     - 614

The strip length is fixed, so the partitions' size sets the spine's. The partitions came out smaller than planned and the top's own logic larger (``runs/first_synthesis.rst``), so the spine takes the width that the partitions leave, which its 55,495 routed cells need (clean rebuild of ``883ead6``). The west margin grew to 5 um so that the ties of P0's outer-edge inputs sit level with their pins.

The height is 117.7 um of partition, a 10.2 um corridor along the south edge, about 128 um in all, so the strip is about 4.8 to 1. The partitions sit flush with the north edge, since a thin strip of cells above them overflowed global routing. The corridor carries the clock trunk, resets, scan enable, chain ends and the crossings between the east column and the spine.

The channels between partitions are fences. They hold the scan lockup latches with one clock leaf buffer level with them, and the ties of the outer partitions' unused lane inputs that face the channel, each on the channel row at its pin. A tie set in the corridor instead, or shared along a channel, left nets rising up to 118 um through it and 0.69 ns of slew at the far pins.

The east column, 18 um wide, holds the fabric-clock side of the AHB-Lite slave (the address-phase registers, the bus state, the held request words and the ``hrdata``, ``hresp`` and ``hreadyout`` flops) and the TAP, beside their pins. With the whole bridge in the spine its port paths ran 220 um over P3 to P5, where the top has only north-south M7, and missed setup by up to 500 ps. Now only the held words and the request and acknowledge levels cross to the spine, along the corridor with a repeater at least every 80 um, under the crossings' one-core-cycle bound.

Partition
~~~~~~~~~

Four macros sit along the north edge and four along the south, mirrored in pairs so that two macros share one pin channel of about 10 um. The GF array and the read-modify-write logic fill the middle band, with each macro's 64 bits next to its channel. Lane and drain registers sit on the inner side. The three partitions west of the spine are placed mirrored (MY), so every partition's inner edge faces the spine.

The partition's area follows from the starting utilization of 53%. Eight macros take 8 x 8.36 x 33.6 = 2,247 um2. The plan's 84 x 118 um (9,912 um2) would have left 0.53 x 9,912 - 2,247 = 2,996 um2 for standard cells. The flow derives the width from the synthesized area at that utilization and keeps the height. The first synthesis gave 1,939 um2 of standard cells, so the partition is 67.1 x 117.7 um (7,902 um2). Routed, it holds 20,001 cells at 61.8% (clean rebuild of ``883ead6``).

Layers and pins
~~~~~~~~~~~~~~~

Partitions route M1 to M6. The top routes up to M7, which runs north-south only, so a wide east-west bus cannot cross a partition at the top. That is why lanes and drains pass through the partitions. About 590 ingress pins sit on the spine's 50 um north edge on M5 and M7, egress pins on its south edge, and the AHB, JTAG, scan and fabric clock pins at the east end. ``core_clk`` enters at the spine's south centre.

Clock tree
~~~~~~~~~~

The core clock root is at the spine's south edge. A balanced trunk in the corridor feeds each partition's clock pin at the middle of its south edge. Inside a partition the tree starts at that pin. The SRAM clock pins hang on the register tree at the depth of the nearest register leaf, through a feed buffer beside that leaf's driver and a small buffer for each clock pin in the pin channel, so macro and flop arrivals stay close and hold buffers stay few in the pin channels. The partition's tree stops at BUFx8 leaves with a BUFx12f root, because larger leaves raised the static drop around them over the partition's 0.6% share.

The tester runs the core and fabric clocks in phase in the scan modes, and the held request words then cross from the east column to the spine as timed paths. The fabric tree is short, so its root is delayed by a chain of buffers until its mean arrival is within 20 ps of the core clock's. The mission modes time the two clocks apart, and each port budget counts from its own clock's mean arrival, so the delay costs nothing there. A hold repair under the capture constraints, with scan enable free, covers the reset ports, the scan inputs and the crossings, and its buffers are kept from the later repairs, which read the mission constraints.

Every pin of both trees is held to 90 ps of slew. The sign-off bar is 60 ps at clock pins at the typical corner, and edges at the slow corner are 1.5 times slower.

Power
-----

M8 and M9 carry power only, with bumps at a 50 um pitch alternating VDD and VSS over the whole strip. The requirement is 3% static drop per rail at 1.25 times the full-rate workload. Static drop is linear in current, so that is 2.4% at the workload itself. We share it as 0.6% inside a partition and 1.8% from the bumps to the partition pins.

In the full-rate workload every partition does a read-modify-write each cycle. Each SRAM is counted at 3 mW (an estimate from the requirement, since the kit's view is typical-only and abstract). The kit's view charges 1.345 pJ a clock edge on each of its two clock pins, about 5.4 mW at 1 GHz, so the power and drop analysis reads a copy of the view made at run time with its internal energy scaled by 3 / 5.38. A partition then draws about 24 mW in SRAMs and about 16 mW in logic, some 40 mW on 0.01 mm2, or 4 W/mm2.

At that density the grid is sized from a solved mesh, not taken stock. The top's M7 straps, which join the partitions' M6 pins to M8, stand every 5.4 um of each net. Every 10.8 um they left 1.81% on VDD and 1.90% on VSS, with the worst point inside the east partitions. M8 and M9 straps are at most 2 um wide, so one feed point a bump is too weak. Each bump feeds every M9 strap under its pad (about 16 to 20 um), and those points are the analysis sources. The top's drop analysis gives each partition instance the power of the partition's own workload run (a read-modify-write every cycle), and uses the top's throughput run only for the top's own logic. The top's own run alone could not reach the required workload, since four ports give at most four read-modify-writes a cycle over six partitions.

Test
----

The TAP (IEEE 1149.1, 4-bit IR) provides BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS. Its flops run on ``jtag_tck`` with ``jtag_trst_n`` and are the only flops off scan. Each partition has a March C- engine for its eight macros, and the top's controller starts all six together, so all 48 macros are tested in parallel. A start first closes ingress and lets the ports and lanes empty. An OPEN stripe can only complete through the ports, so in that case the start is refused rather than waiting.

Each partition has eight scan chains stitched by location. Even chains run from the inner edge to the outer, odd chains the other way. Each of the top's chains 0 to 7 passes one chain of every partition and a spine segment, west to east or east to west, with a lockup latch at every hop between partitions, in the channels and inside the spine. The RTL joins the two spine latches of a chain directly, and the flow puts the spine segment between them through an AND-OR select that scan enable steers, so in the mission modes each latch has its RTL input. The top's remaining flops form chains 8 to 11, sized for balance within 5%. A hop between clock domains also takes a lockup latch, and no hop inside a partition exceeds 40 um.

Speed grade at 1.2 GHz
----------------------

Release 1.2 is a faster grade of release 1.1: the same function, ports, registers and testbench, with ``core_clk`` at 0.8333 ns in the func and MBIST modes (setup uncertainty 25 ps, hold 8 ps). Shift and capture stay at 10 ns, ``fabric_clk`` at 2 ns and ``jtag_tck`` at 20 ns. It is built as two levels of its own, ``ecr_partition_fast`` and ``ecr_top_fast``, beside the released ones. The outline, the partition's starting utilization, the channels, pins, power grid, clock structure and scan chains are release 1.0's. The partition's RTL is unchanged; the top takes release 1.1's RTL with a timing patch (``eco/fast/rtl.patch``, after ``eco/rtl.patch``) that changes nothing a port or register shows except latency within its bound.

Budgets at the slow corner, with 5% OCV:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 0.8333 ns
   * - register to register
     - 808 ps after the 25 ps uncertainty, for clock-to-Q, logic, wire and setup
   * - ingress input to its first register
     - 408 ps after the 400 ps port budget and the uncertainty
   * - egress input (``egr_tready``) to a register
     - 358 ps after the 450 ps port budget
   * - a register to an ingress output
     - 408 ps, to an egress output 358 ps
   * - partition hop, inside the sender / receiver
     - 350 / 392 ps (45% and 50% of the period, less the uncertainty)
   * - partition read-modify-write loop
     - about 514 ps for logic and wire after the macro's derated read (240 ps) and write setup (about 30 ps)

The paths that bind come from the flat check of release 1.1 (run E24, every partition with the top, slow corner). Each loses 167 ps of period and gains 5 ps of uncertainty, so its slack at the new clock is about 162 ps less:

.. list-table::
   :header-rows: 1

   * - Flat group
     - Worst path in release 1.1
     - At 1 GHz
     - At 0.8333 ns
     - What it gets
   * - top (the judge)
     - ``u_regs.code_k`` to ``g_port[*].u_ingress.head_user``, about 30 stages
     - +12.8 ps
     - about -149 ps
     - The judge reads a registered decode of ``code_k`` (the per-shard masks), loaded from the write data at the same edge as ``code_k`` itself, so no cycle sees the new code with the old decode. What remains of the judge must fit 808 ps.
   * - ingress in
     - ``ing2_tvalid`` to ``u_ingress.slot_stale_aborted`` (release 1.0: to ``head_user``, +92.0 ps)
     - +92.0 to +125.5 ps
     - about -70 to -37 ps
     - Every ingress input lands in a register next to its pin before any logic reads it (a port slot). The skid buffer reads the slot, so beats reach the judge one cycle later: the farthest partitions write at cycle 8, the bound, and the nearest at 6. ``tready`` keeps its meaning: a beat accepted with ``tready`` high is never lost.
   * - ingress out
     - ``u_egress.release_valid`` to ``ing_release_valid``, across the spine from the south edge
     - +103.3 ps (1.0: +133.3)
     - about -59 ps
     - Each ingress output (``ing?_tready``, ``ing_release_valid``, ``ing_release_stripe``) comes straight from a register beside its north pin. The release registers are copies of the egress's own, loaded from the same logic at the same edge, so ``ing_release_valid`` rises in the cycle it does in release 1.1.
   * - egress in
     - ``egr_tready`` to ``u_drain.room_two`` and the egress data registers
     - +25.8 to +46.6 ps
     - about -136 to -115 ps
     - Egress leaves through a register slice of two entries, written in turn from the buffer and sent in turn, so ``egr_tready`` reaches only the slice's pointers and valid bits, and the port shows the entry that a registered pointer selects. The egress buffer's pop and the drain's room count read the slice's registered state. The slice keeps one beat a cycle: a stripe's 32 egress beats must leave in the 48 cycles of its 192 ingress beats. (A first slice, with an output and a skid register, had ``egr_tready`` select 269 output registers and missed by 5.6 ps after routing.)
   * - partition to top
     - ``u_part2`` MBIST status into ``u_mbist_ctrl.fail_map``
     - +163.1 ps
     - about +1 ps
     - Layout of the fast top; the registers stay.
   * - inside a partition
     - ``slot0_data`` to ``product`` (GF array)
     - +155.0 ps flat, +160.8 ps from its own run
     - about -7 to -1 ps
     - The partition is laid out again at the new clock from its unchanged RTL.

Latency grows by the port slot's cycle: 6 cycles from acceptance to the SRAM write for ``u_part2`` and ``u_part3``, 7 for ``u_part1`` and ``u_part4``, 8 for ``u_part0`` and ``u_part5``. The register write and abort latencies that the testbench measures grow by the same cycle, and so does the cycle in which a beat is judged against a release.

The drop is read at 3.6 mW a macro, the 3 mW at 1 GHz scaled with its access rate. Release 1.1's drop scaled with the clock gives about 0.50% in a partition and 1.83% at the top at the workload, against shares of 0.52% and 1.88% (2.91% of 3% at 1.25 times the workload). Current that the faster repair adds, in buffers, larger cells and lower Vt, must be bought back, and the drop is read at placement.

Spare cells and metal fixes (release 1.3)
-----------------------------------------

Release 1.3 is the 1.2 GHz grade laid out again with spare cells (``ecr_partition_spare``, ``ecr_top_spare``), so that a fault found after the base layers are made can be mended in metal. Its sources, constraints, floorplan, grid, clock and chains are release 1.2's. Its identity is then corrected in metal on that layout (``ecr_top_metal``): ID ``0x0EC7_0130`` and IDCODE ``0x2EC7_0001``.

We sized the provision from the grade's layouts before any fix was drawn. The partition places about 17,000 cells (16,983 in release 1.2) and the top about 48,000 (48,014), so 1% is about 170 and 480 cells. A fix that the past changes would have needed is a handful of gates on a new term, an address decode or a few registers, so each cluster carries one cell of every kind that such a fix takes:

.. list-table::
   :header-rows: 1

   * - Cells of one cluster
     - Serves as
   * - 2 ``INVx1``, 1 ``BUFx2``
     - inversions, a second mux leg, a repeater
   * - ``NAND2x1``, ``NOR2x1``
     - two-input gates
   * - ``NAND3x1``, ``NOR3x1``
     - decodes of a few address or state bits
   * - ``AOI21x1``, ``OAI21x1``
     - and-or terms of next-state logic
   * - ``AO22x1`` with one of the inverters
     - a two-input mux (the kit has no two-input mux in RVT)
   * - ``XOR2x1``
     - a polarity or parity change
   * - ``TIEHIx1``, ``TIELOx1``
     - constants; the low tie holds every other spare input
   * - ``SDFHx1``
     - one register, on scan

That is 14 cells and 1.65 um2 a cluster, all RVT. Every master is looked up in the libraries read, and the insertion stops on a missing one.

A cell that a fix needs must be within reach of a cluster, or the new wire adds more delay than the gate. We put the clusters at the centres of an even grid over each logic area and bound the distance from any logic cell to the nearest cluster at 20 um. For a grid cell of width ``a`` and height ``b`` the farthest point is ``sqrt(a*a + b*b) / 2`` from the centre:

.. list-table::
   :header-rows: 1

   * - Level, area
     - Size (um)
     - Grid
     - Farthest point (um)
     - Clusters
   * - partition, middle band between the macro rows' halos
     - 67.1 x 48.4
     - 4 x 3
     - 11.6
     - 12
   * - partition, inner strips beside the inner macros, south and north
     - 12.8 x 34.7
     - 1 x 1 each
     - 18.5
     - 2
   * - top, spine with its gaps beside the inner partitions
     - 154.2 x 117.8
     - 6 x 5
     - 17.4
     - 30
   * - top, corridor under the partitions
     - 596.0 x 10.1
     - 17 x 1
     - 18.2
     - 17
   * - top, east column
     - 18.0 x 128.0
     - 1 x 4
     - 18.4
     - 4

The partition takes 14 clusters (196 cells) and the top 51 (714 cells), about 1.1% and 1.5% of the placed cells. No cluster sits in a macro's halo, a pin channel between facing macros, a channel between partitions or the top's west margin, which hold only the lockup latches, their clock leaves and the ties beside partition pins. A first layout put four rows of clusters in the spine without its gaps (19.3 um to a grid cell's corner), and repair buffers in the gap beside ``u_part3`` stood 20.0 um from a cluster, so the spine takes five rows over its full width.

The clusters are placed after global placement, their inputs on the cluster's low tie and the combinational cells and ties under dont_touch. Each joins the placement group of the region it stands in, so the east column's clusters stay in the column. They are held while the incremental placement flows the logic round them, legalized where they stand and fixed. The flop's data input is on the low tie, its clock on its area's clock (``fabric_clk`` in the east column, ``core_clk`` elsewhere), where the tree builder hangs it on the nearest leaf, and it is stitched by location onto a chain of that clock like any other flop. The 14 flops of a partition lengthen its chains from 285 flops to 286 and 287, and with the top's 51 the top's chains go from 2,080 to 2,082 flops to 2,092 to 2,097, within the 5% balance. The spares carry no activity, and size figures count them apart from the design's cells.

A metal fix on this base keeps every cell in its place: it moves spare pins from their tie to the nets of the new logic and routes only the nets that this touches. Which masks it needs follows from where the cones and spares lie, since every touched net is routed again in full: the layers of the touched nets' old wires, and those on which the new ones may run. In release 1.3 the cones and spares lie in the east column. Two of the touched nets of this base run up to M5 and M6 there (the ``ID`` read's decode on its way to a repair buffer, and an old next state of the TAP), so the fix is routed on M2 to M6 (pins on M1), and M7 to M9 and V6 to V9 are held.
