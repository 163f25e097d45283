Test access
===========

The unit is tested through an IEEE 1149.1 TAP and twelve scan chains, all at the east end. The TAP runs on ``jtag_tck``, reads the IDCODE and runs March C- on all 48 parity macros at once. Every flop except the TAP's own is on a scan chain. The macros are off the chains and are covered by MBIST alone. Boundary scan is outside the block.

The pattern of an instruction that loads a data register, starts a self-test and shifts the result out on TDO is the one of the TAP and BIST modules in Appendix C of *Reporte de formación complementaria en área de concentración en diseño de sistemas digitales* (ITESO, 2018), a master's report on digital design and test.

TAP
---

The state machine is the standard one. ``jtag_trst_n`` low puts it in Test-Logic-Reset at once, and so do five TCK cycles with ``jtag_tms`` high. Test-Logic-Reset selects IDCODE. TMS and TDI are sampled on the rising edge of ``jtag_tck``. TDO changes on the falling edge and is driven low outside Shift-IR and Shift-DR. The block has no TDO enable, so TDO must not share a wire with another driver in the chip's JTAG chain.

The instruction register has 4 bits and captures ``0b0001``. Instruction and data registers shift least significant bit first, with TDI entering at the most significant bit.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register bits
     - Capture-DR loads
     - Update-DR does
   * - 0x1
     - ``IDCODE``
     - 32
     - the release's IDCODE (table below)
     - nothing
   * - 0x8
     - ``MBIST_CTRL``
     - 1
     - ``busy`` (``MBIST_STATUS`` bit 3)
     - a 1 requests a start
   * - 0x9
     - ``MBIST_STATUS``
     - 58
     - the MBIST status
     - nothing
   * - 0xF, and every code not listed
     - ``BYPASS``
     - 1
     - 0
     - nothing

The IDCODE follows the standard layout. The manufacturer field is zero, so the value does not name a JEDEC manufacturer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1 in releases 1.0 to 1.2, 0x2 in release 1.3
   * - 27:12
     - part number
     - 0xEC70
   * - 11:1
     - manufacturer identity
     - 0x000
   * - 0
     - fixed by the standard
     - 1

Releases 1.0 to 1.2 read the same IDCODE, since their masks were made with it, although their chains differ. Release 1.3 is the first with an IDCODE of its own, so a tester that reads 0x2EC7_0001 loads release 1.3's patterns. The ``ID`` register of the AHB-Lite port changes with it.

.. list-table::
   :header-rows: 1

   * - Release
     - IDCODE
     - ``ID`` (AHB-Lite, 0x000)
     - Top chains 0 to 11, flops each
     - Partition chains 0 to 7, flops each
   * - 1.0
     - 0x1EC7_0001
     - 0x0EC7_0100
     - 1,942 to 1,943
     - 285
   * - 1.1
     - 0x1EC7_0001
     - 0x0EC7_0100
     - 1,942 to 1,987
     - 285
   * - 1.2
     - 0x1EC7_0001
     - 0x0EC7_0100
     - 2,080 to 2,082
     - 285
   * - 1.3
     - 0x2EC7_0001
     - 0x0EC7_0130
     - 2,092 to 2,097
     - 286 to 287

A top chain's length counts every flop from its ``scan_in`` to its ``scan_out``, the partition chains on chains 0 to 7 included.

MBIST registers
---------------

``MBIST_CTRL`` has one bit. Capture-DR loads ``busy``. Update-DR with a 1 requests a start, and with a 0 does nothing. A request while ``busy`` is set is ignored.

``MBIST_STATUS`` is a copy of the core's status. The core holds the copy still from the moment the TAP enters Capture-DR until it leaves Update-DR, and the capture takes place one TCK period after entry. The interface note gives the timing of the hold. The register is shifted out bit 0 first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``done``
     - the last start has finished, or was refused
   * - 1
     - ``pass``
     - every macro passed. It is 0 while MBIST runs, after a refusal and when any macro failed
   * - 2
     - ``refused``
     - the start found an OPEN stripe and did not run
   * - 3
     - ``busy``
     - set from the start until ``done``
   * - 9:4
     - ``first_fail``
     - the lowest failing macro number, 0 when none failed
   * - 57:10
     - ``fail_map``
     - bit 10 + m is set when macro m failed

A new start clears the previous result. A core reset aborts a running MBIST and clears the status. ``jtag_trst_n`` does neither, so a result stays readable across a TAP reset.

Macro m sits in partition m div 8 (``u_part0`` to ``u_part5``, numbered west to east) as bank m mod 8. Each partition places its banks as below, with the inner edge toward the spine.

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance in the partition
     - Parity line
     - Bytes of the line
     - Row
     - Place from the inner edge
   * - 0
     - ``u_bank0.u_macro``
     - 0
     - 0 to 7
     - north
     - first
   * - 1
     - ``u_bank1.u_macro``
     - 0
     - 8 to 15
     - north
     - second
   * - 2
     - ``u_bank2.u_macro``
     - 1
     - 0 to 7
     - north
     - third
   * - 3
     - ``u_bank3.u_macro``
     - 1
     - 8 to 15
     - north
     - fourth
   * - 4
     - ``u_bank4.u_macro``
     - 2
     - 0 to 7
     - south
     - first
   * - 5
     - ``u_bank5.u_macro``
     - 2
     - 8 to 15
     - south
     - second
   * - 6
     - ``u_bank6.u_macro``
     - 3
     - 0 to 7
     - south
     - third
   * - 7
     - ``u_bank7.u_macro``
     - 3
     - 8 to 15
     - south
     - fourth

Running MBIST
-------------

MBIST runs with ``core_clk`` at 1.0 GHz, the core domain out of reset and ``scan_en`` and ``test_mode`` low. ``jtag_tck`` runs at up to 50 MHz, asynchronous to the core. Ingress should be idle. A start closes ingress and waits until every port buffer and lane is empty, and if a stripe is still OPEN then, the start is refused. Otherwise it waits until every stripe has drained before the engines start. The macros' contents are lost.

From Run-Test/Idle the tester goes through these steps. TMS and TDI are listed for successive rising edges of TCK.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - States passed
     - TMS
     - TDI
     - TCK cycles
   * - 1
     - Load ``MBIST_CTRL``
     - Select-DR, Select-IR, Capture-IR, Shift-IR, Exit1-IR, Update-IR, Run-Test/Idle
     - 1 1 0 0 0 0 0 1 1 0
     - 0 0 0 1 on edges 5 to 8
     - 10
   * - 2
     - Request the start
     - Select-DR, Capture-DR, Shift-DR, Exit1-DR, Update-DR, Run-Test/Idle
     - 1 0 0 1 1 0
     - 1 on edge 4
     - 6
   * - 3
     - Load ``MBIST_STATUS``
     - as step 1
     - 1 1 0 0 0 0 0 1 1 0
     - 1 0 0 1 on edges 5 to 8
     - 10
   * - 4
     - Wait
     - Run-Test/Idle
     - 0
     - any
     - 60 at 20 ns
   * - 5
     - Read the status
     - Select-DR, Capture-DR, 58 cycles in Shift-DR, Exit1-DR, Update-DR, Run-Test/Idle
     - 1 0 0, then 57 zeros, then 1 1 0
     - any
     - 63

The start is requested at the edge that leaves Update-DR in step 2. Status bit i is on TDO at the (i + 1)-th rising edge spent in Shift-DR, so it is read on the same edges that shift TDI in.

Step 5 must begin at least 1,400 core cycles after the start. In a simulation of the RTL with ingress idle, ``done`` was set 1,359 core cycles after it: 3 cycles to pass the start into the core, 34 to close ingress and check the stripes, 1,287 until the farthest engine finished (March C- is 10 operations on each of 128 words, 1,280 cycles), 3 for its status to return and 32 more before the result is set. At a 20 ns TCK, steps 3 and 4 take 70 cycles, or 1.4 us. If ``done`` still reads 0, step 5 is repeated.

A clean run reads ``0x003`` (``done`` and ``pass``). With macro 29 defective it reads ``0x0000_0080_0000_01D1``: ``done`` set, ``pass`` clear, ``first_fail`` 29 and bit 39 (fail map bit 29) set. Macro 29 is bank 5 of ``u_part3``, that is ``u_part3/u_bank5.u_macro``, which holds bytes 8 to 15 of parity line 2. Note that ``first_fail`` reads 0 both when nothing failed and when macro 0 failed, so ``pass`` and the fail map must be read to tell the two apart.

``make sim-mbist-top`` runs this sequence through the TAP on a netlist of the top with its six partitions, four times. Each run first reads IDCODE and checks it against the release's value, then starts MBIST and reads the status until ``done`` is set, and checks that the start was not refused and no status bit is unknown. Any miss fails the target.

.. list-table::
   :header-rows: 1

   * - Run
     - Defective macros
     - Status expected
   * - clean
     - none
     - ``0x003``, with ``pass`` set and the fail map clear
   * - one defect, read by number
     - 29 (``u_part3`` bank 5)
     - ``0x0000_0080_0000_01D1``
   * - two defects in different partitions
     - 12 (``u_part1`` bank 4) and 41 (``u_part5`` bank 1)
     - ``0x0008_0000_0040_00C1``, with ``first_fail`` 12 and fail map bits 12 and 41
   * - every macro defective
     - 0 to 47
     - ``0x03FF_FFFF_FFFF_FC01``, with every fail map bit set, so that each macro is seen to be tested

The target reads the placed netlist by default, and ``make signoff`` points it at the final one.

Scan
----

Each partition has eight chains and the top has twelve. Top chains 0 to 7 each pass one chain of every partition and a segment of spine flops between the third and fourth partition of their path. Chains 8 to 11 hold only the top's own flops. A lockup latch sits at every hop between partitions, at each end of a spine segment and at the one hop from ``core_clk`` to ``fabric_clk`` flops, on the clock that launches into it. That hop is in chain 11, whose ``core_clk`` flops are followed by ``u_lockup_to_fabric_clk`` and then every ``fabric_clk`` flop (the AHB-Lite bridge's and the fabric reset synchronizer's), ending on the held write data (``u_ahb_bridge.held_wdata``). Chain lengths, pins and every latch are in the chain map below.

Release 1.3 adds one spare scan flop to each cluster of spare cells: 14 in a partition and 51 at the top, of which 47 are on ``core_clk`` and 4 on ``fabric_clk`` in the east column. Each has its data input tied low, so it captures 0, and is stitched by location onto a chain of its own clock like any other flop. A partition chain gets up to two of them. The chain lengths of each release are in the table of releases above.

The RTL joins the two latches around each spine segment directly. In the layout an AND-OR select (``u_scan_segment_select_<chain>``) in front of the second latch takes the segment's last flop while ``scan_en`` is high and keeps the direct join while it is low, so the mission modes see the RTL's connection.

.. list-table::
   :header-rows: 1

   * - Signal
     - Shift
     - Capture
     - Mission and MBIST
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``core_clk``
     - tester clock, 10 ns
     - tester clock, 10 ns
     - 1.0 ns
   * - ``fabric_clk``
     - same clock as ``core_clk``, in phase
     - same clock as ``core_clk``, in phase
     - 2.0 ns, asynchronous
   * - ``core_rst_n``, ``fabric_rst_n``
     - from the tester
     - from the tester
     - through their synchronizers

``scan_en`` selects the scan input of every flop and holds every clock gate open. ``test_mode`` takes each reset straight from its port, past the synchronizer, blocks the macros' read data from the read-modify-write path and holds the MBIST compare off, so capture never loads the macros' unknown outputs. The constraints hold both at a constant in each mode, so their own switching is not timed. Capture is timed at the tester period, and at-speed capture is not covered.

In shift and capture every port except the JTAG pins is budgeted 40% of the 10 ns tester period, scan pins included. Every scan flop shifts out of its inverted output, so a chain of an odd number of flops inverts. The TAP's flops are off the chains. Holding ``jtag_trst_n`` low keeps the start request and status hold that the TAP sends into the core at 0.

``make sim-scan-partition`` and ``make sim-scan-top`` trace every chain of a netlist, hold it to the flow's chain report and shift a pattern through it.

Chain map
---------

The map below is that of release 1.0. ``make handoff`` writes the maps of releases 1.1, 1.2 and 1.3 from their own layouts into ``build/handoff/doc/`` (``chain_map_release_1_1.rst`` and so on).

.. include:: chain_map.rst
