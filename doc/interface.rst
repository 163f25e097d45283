Thetford-ECR interface
======================

This note gives what is seen at the ports and registers of ``ecr_top`` and of the hardened partition ``ecr_partition``. It describes release 1.0. The sections at its end add what each later release changes (*Stripe abort (release 1.1)*, *Speed grade at 1.2 GHz (release 1.2)* and *Release 1.3*), and where such a section says nothing, the release behaves as the one before it. It is the reference for the testbenches and the reference model (``tb/ecr_ref_pkg.sv``). Where two requests can meet on one address or resource, the outcome is stated, or it is stated that the order is free.

Top-level ports
---------------

All ports are active high unless the name ends in ``_n``. Ingress, egress and the release output are on ``core_clk``, the AHB-Lite port is on ``fabric_clk`` and the JTAG port on ``jtag_tck``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Core clock (1.0 GHz) and its active-low reset (see Resets)
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - 1
     - Fabric clock (500 MHz) and its reset
   * - ``ingN_tvalid``, ``ingN_tready``
     - in, out
     - 1
     - Ingress port N (0 to 3) handshake; ``tready`` comes from a register
   * - ``ingN_tdata``
     - in
     - 128
     - Shard data, byte 0 in bits 7:0
   * - ``ingN_tuser``
     - in
     - 14
     - ``{stripe[5:0], shard[3:0], offset[3:0]}``
   * - ``ingN_tlast``
     - in
     - 1
     - Last beat of the shard
   * - ``ing_release_valid``
     - out
     - 1
     - One-cycle pulse: the stripe named is IDLE and its ID may be reused
   * - ``ing_release_stripe``
     - out
     - 6
     - Released stripe ID
   * - ``egr_tvalid``, ``egr_tready``
     - out, in
     - 1
     - Egress handshake
   * - ``egr_tdata``
     - out
     - 256
     - Two parity lines of one line number
   * - ``egr_tkeep``
     - out
     - 32
     - Byte enables; a parity that the code does not have is marked absent
   * - ``egr_tuser``
     - out
     - 11
     - ``{stripe[5:0], offset[3:0], pair}``
   * - ``egr_tlast``
     - out
     - 1
     - Last beat of the stripe
   * - ``ahb_hsel`` .. ``ahb_hresp``
     - 
     - 
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hrdata[31:0]``, ``hresp`` out
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - 1
     - IEEE 1149.1 test access port
   * - ``jtag_tdo``
     - out
     - 1
     - Test data out, changes on the falling edge of ``jtag_tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable; test mode (reset and clock-gate control from scan)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - Scan chains: chains 0 to 7 pass every partition, chains 8 to 11 are in the spine only

Data flow
---------

A stripe has ``k`` data shards (1 to 12) and ``m`` parity shards (1 to 4), set in the ``CODE`` register. A shard is up to 16 beats of 16 bytes, sent on one ingress port in offset order with ``tlast`` on the last beat. Missing offsets count as zero. For every line ``(stripe, offset)`` the unit computes, byte by byte,

``parity[p][byte] = XOR over shards s < k of gf_mul(coef[s][p], data[s][offset][byte])``

in GF(2^8) with the polynomial 0x11D. The parity of each line is stored in the partition that owns the line number ``line = 16 * stripe + offset``: partition ``line mod 6`` at address ``line div 6``. Partitions are numbered west to east (``u_part0`` to ``u_part5``).

The nominal rate of 64 bytes a cycle is for the even-spread order: four ports send shards of stripes with k = 12 and m = 4, port N starting its first beat N cycles after port 0, and every port then sends a beat every cycle. The current lines of the four ports then fall on four different partitions. Under any other order, beats for the same partition in the same cycle are served one a cycle and the rate falls (see Arbitration).

Ingress
~~~~~~~

Each port has a two-entry skid buffer, so ``tready`` is a register output and may stay high in a cycle in which the buffer fills. ``tready`` is low while the core domain is in reset, for 8 cycles after the core reset ends, while ``CONTROL.enable`` is 0, and while MBIST owns the unit (see Test). A beat is accepted on a rising edge of ``core_clk`` with ``tvalid`` and ``tready`` high.

Each accepted beat is judged at the head of its port's buffer, in the order it was accepted. The first beat of a shard (the first beat on the port after reset or after a beat with ``tlast``) decides, for the whole shard, whether it is written or dropped:

.. list-table::
   :header-rows: 1

   * - Order
     - The shard is dropped if
     - Error flag bit
   * - 1
     - stripe is 48 to 63
     - 0 ``STRIPE_RANGE``
   * - 2
     - the stripe is COMPLETE or DRAINING
     - 1 ``STRIPE_CLOSED``
   * - 3
     - shard is k or above
     - 2 ``SHARD_RANGE``
   * - 4
     - the shard is already done in this stripe
     - 3 ``SHARD_DONE``
   * - 5
     - another port is carrying the same stripe and shard
     - 4 ``SHARD_BUSY``

The port keeps the stripe and shard of a first beat, and the decision, until ``tlast``. From the judging of a written shard's ``tlast`` beat until that beat is steered, the shard still counts as carried: a first beat of the same stripe and shard is then dropped under rule 4 on the same port and under rule 5 on any other. Every beat of a dropped shard is dropped, counted in ``DROP_COUNT`` and flags the first rule that applied. A port that is dropping a shard does not count as carrying it. A beat after the first whose stripe or shard differs from what the port keeps is dropped and flags bit 5 ``TAG_MISMATCH``, and the port keeps its record. If that beat carries ``tlast``, it also ends the port's record, and the shard it carried is not marked done. A dropped beat leaves the buffer in the cycle it is judged and never waits for a partition.

A written shard's first beat opens its stripe if the stripe is IDLE, and the stripe enters the release queue. The shard is done when its ``tlast`` beat is steered to its partition. The stripe is COMPLETE when shards 0 to k-1 are done.

Arbitration
~~~~~~~~~~~

In each cycle every partition takes at most one lane word. Among the ports whose head beats own lines of the same partition, the winner is chosen round-robin per partition. A port that loses keeps its beat and tries again in the next cycle. The drain scheduler uses only partitions that no port uses in that cycle, except that after 8 cycles in which it had a read waiting and found no free partition, it wins over the ports for one cycle. Two ports that write the same line in the same cycle cannot both be steered, so writes to one line are applied in the order they are steered. Because XOR is commutative, the order of writes from different shards to one line is free and does not change the parity.

Latency from acceptance to the SRAM write is 5 cycles for ``u_part2`` and ``u_part3``, 6 for ``u_part1`` and ``u_part4``, and 7 for ``u_part0`` and ``u_part5``, without contention. At most one stripe opens a cycle. When first beats on several ports would open stripes in the same cycle, the one that opens is chosen round-robin among those ports, and the others wait a cycle. When two ports judge the first beat of the same shard in one cycle, the lower-numbered port carries it and the other's shard is dropped under rule 5.

Drain and egress
~~~~~~~~~~~~~~~~

Stripes drain in the order they were opened. The drain of the queue's head starts when it is COMPLETE, and the next stripe's drain starts once every read of the previous stripe is issued and the next is COMPLETE. A drain read of a line can be issued in any cycle, but only when the egress buffer (16 beats) has room for its beats counting every read in flight, and only when its beats meet no other beat on its side's drain bus. The first read of a stripe can follow the last read of the previous stripe in the next cycle. A drain read returns the line and clears it in its partition. A line that no written beat reached reads as zero. Lines of a stripe leave in issue order, which is free.

Each line leaves as ``ceil(m / 2)`` beats:

.. list-table::
   :header-rows: 1

   * - ``pair``
     - ``tdata[127:0]``
     - ``tdata[255:128]``
     - ``tkeep``
   * - 0
     - parity 0
     - parity 1
     - ``32'hFFFFFFFF``, or ``32'h0000FFFF`` when m = 1
   * - 1
     - parity 2
     - parity 3
     - ``32'hFFFFFFFF``, or ``32'h0000FFFF`` when m = 3

``egr_tlast`` is set on the last beat of the stripe. Beats hold while ``egr_tready`` is low, with ``tdata``, ``tkeep``, ``tuser`` and ``tlast`` stable. Egress back-pressure never reaches the partitions.

Once every beat of a stripe is in the egress buffer, the stripe becomes IDLE, ``ing_release_valid`` pulses for one cycle with its ID, and ``RELEASE_COUNT`` increments. At most one stripe is released a cycle. A beat accepted no later than the rising edge at which ``ing_release_valid`` rises for its stripe belongs to the released use, whenever it is judged. A first beat of that use is dropped with its shard under rule 2 (``STRIPE_CLOSED``). A first beat accepted at a later edge, from the edge that ends the pulse on, opens the stripe again.

Registers
---------

The AHB-Lite slave takes 32-bit accesses (``hsize = 2``) at word addresses. Any other size, an unmapped address, or a write to a read-only register gets an ERROR response. Every access has at least one wait state, since the address phase is registered and decoded in the first data-phase cycle. ``ID``, ``STATUS``, unmapped addresses, writes to read-only fabric registers and illegal sizes are answered by the fabric side alone, with exactly that one wait state (an OKAY read, or the first cycle of an ERROR response, in the second data-phase cycle). Registers marked *core* are in the core domain and are reached through a clock crossing. With ``fabric_clk`` at 500 MHz, an access to one has at most 8 wait states before its OKAY or the first cycle of its ERROR response with ``core_clk`` at 1.0 GHz, and 7 at 1.2 GHz. The request rises at the second fabric edge of the data phase, and the acknowledge reaches the fabric side at most seven core periods later (one for each crossing wire at its constrained bound, two for the request synchronizer and three to serve the access). The fabric side answers at the third fabric edge after that. An access that directly follows another *core* access raises its request only once the fabric side has seen the previous acknowledge fall, so it can wait two fabric cycles more (10 wait states at 1.0 GHz, 9 at 1.2 GHz). While the core domain is in reset, or while the fabric side has not yet seen it leave reset, every access to a *core* register gets an ERROR response and changes nothing. Bits that a register does not list read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - by release, see *Identity of each release*
     - design code and version
   * - 0x004
     - ``STATUS``
     - fabric
     - RO
     - 0x0000_0001
     - bit 0 ``core_in_reset``
   * - 0x008
     - ``CONTROL``
     - core
     - RW
     - 0
     - bit 0 ``enable``: ingress accepts beats
   * - 0x00C
     - ``CODE``
     - core
     - RW
     - 0x0000_040C
     - bits 3:0 ``k`` (1 to 12), bits 10:8 ``m`` (1 to 4)
   * - 0x010
     - ``TRACKER``
     - core
     - RO
     - 0, apart from bits 13:8
     - bits 5:0 stripes not IDLE, bits 13:8 queue head stripe (undefined while bit 16 is 0), bit 16 queue not empty, bit 17 ingress closed for MBIST
   * - 0x014
     - ``RELEASE_COUNT``
     - core
     - RO
     - 0
     - bits 31:0 stripes released since reset, wraps
   * - 0x018
     - ``ERROR_FLAGS``
     - core
     - RW1C
     - 0
     - bits 5:0 drop causes as in the table above
   * - 0x01C
     - ``DROP_COUNT``
     - core
     - RW
     - 0
     - bits 15:0 dropped beats, saturating; any write clears it
   * - 0x100 + 4s
     - ``COEF[s]``, s = 0 to 11
     - core
     - RW
     - see below
     - byte p holds the coefficient of shard s for parity p

A write to ``CODE`` or ``COEF`` is checked and applied in the same core cycle. It gets an ERROR response and changes nothing if, in that cycle, any stripe is not IDLE or any port's head beat is being judged, or if it sets k outside 1 to 12 or m outside 1 to 4. Software clears ``CONTROL.enable`` and waits for ``TRACKER`` to read zero stripes before it changes the code.

The coefficient of shard s for parity p resets to alpha^(s * p), with alpha = 0x02 in GF(2^8) mod 0x11D, so parity 0 is the plain XOR of the data shards:

.. list-table::
   :header-rows: 1

   * - s
     - ``COEF[s]`` reset
   * - 0 .. 3
     - 0x01010101, 0x08040201, 0x40100401, 0x3A400801
   * - 4 .. 7
     - 0xCD1D1001, 0x26742001, 0x2DCD4001, 0x75138001
   * - 8 .. 11
     - 0x8F4C1D01, 0x0C2D3A01, 0x60B47401, 0x27EAE801

Identity of each release
~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` and the TAP's ``IDCODE`` are constants of the layout. Releases 1.0 to 1.2 read the same values, since their masks were made with them, although their scan chains differ. Release 1.3 has values of its own, so a tester can tell it from the earlier releases by ``IDCODE`` and choose its scan patterns. The version field of ``IDCODE`` (bits 31:28) is 1 in releases 1.0 to 1.2 and 2 in release 1.3. The part number and manufacturer fields are unchanged.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - ``IDCODE``
     - Top chains, flops each
     - Partition chains, flops each
   * - 1.0
     - 0x0EC7_0100
     - 0x1EC7_0001
     - 1,942 to 1,943
     - 285
   * - 1.1
     - 0x0EC7_0100
     - 0x1EC7_0001
     - 1,942 to 1,987
     - 285
   * - 1.2
     - 0x0EC7_0100
     - 0x1EC7_0001
     - 2,080 to 2,082
     - 285
   * - 1.3
     - 0x0EC7_0130
     - 0x2EC7_0001
     - 2,092 to 2,097
     - 286 to 287

The top has 12 chains and each partition 8. A top chain's length counts every flop between its ``scan_in`` and ``scan_out``, so chains 0 to 7 include the partition chains that they pass.

Test access
-----------

The TAP is an IEEE 1149.1 state machine with a 4-bit instruction register, reset by ``jtag_trst_n`` and by five cycles of ``jtag_tms`` high. The IR captures ``4'b0001``. Unlisted codes select BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE`` (selected after reset)
     - 32 bits, by release, see *Identity of each release*
   * - 0x8
     - ``MBIST_CTRL``
     - 1 bit. Update-DR with 1 requests a start. Capture-DR loads ``busy``
   * - 0x9
     - ``MBIST_STATUS``
     - 58 bits, captured at Capture-DR, shifted out bit 0 first
   * - 0xF
     - ``BYPASS``
     - 1 bit, captures 0

``MBIST_STATUS`` bits: 0 ``done``, 1 ``pass``, 2 ``refused``, 3 ``busy``, 9:4 ``first_fail`` (the lowest failing macro), 57:10 ``fail_map``. Macro number ``8 * partition + bank``, where bank b holds bits ``64 * (b mod 2)`` upward of parity ``b div 2``.

The core holds its copy of the MBIST status still from the moment the TAP enters Capture-DR, whatever the instruction, until the TAP leaves Update-DR. The hold reaches the core through a two-stage synchronizer, so Capture-DR of ``MBIST_CTRL`` or ``MBIST_STATUS`` loads the status as it stood within three core cycles after the TAP entered Capture-DR. A later change, including the clearing by a core reset, is seen only by a capture after the next Update-DR.

A start request closes ingress and waits until every ingress buffer and lane is empty. If any stripe is then OPEN, the start is refused: ``refused`` and ``done`` are set, ``pass`` is 0 and ingress reopens. Otherwise it waits until every stripe is IDLE, then runs March C- on all 48 macros in parallel. When every engine has finished, ``done``, ``pass`` and the fail map are set and ingress reopens. The contents of the macros are lost, which is harmless because every line is unwritten after a drain. A start request while ``busy`` is set is ignored, and a start requested while the core domain is in reset is lost. A new start clears the previous result.

Resets
------

Each reset port may change at any time relative to its clock. It passes a two-stage synchronizer in its own domain, so the domain enters reset two clock edges after the port falls and leaves it two edges after the port rises. ``jtag_trst_n`` alone acts at once on the TAP, which must see it fall. Each reset acts only on its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``core_rst_n``
     - 16 ns
     - Every stripe IDLE, release queue and buffers empty, every line unwritten, ``CONTROL``, ``CODE``, ``COEF``, ``ERROR_FLAGS`` and ``DROP_COUNT`` to reset values, MBIST aborted and its status cleared. ``ingN_tready`` and ``egr_tvalid`` are low from the third core edge after ``core_rst_n`` falls (two synchronizer stages and the port register) until the reset has ended. An AHB access to a core register that is in progress ends with ERROR
   * - ``fabric_rst_n``
     - 16 ns
     - AHB slave idle, ``hreadyout`` high. A core register write whose request has already crossed completes in the core, a read's data is discarded. No core state changes
   * - ``jtag_trst_n``
     - 20 ns
     - TAP in Test-Logic-Reset with ``IDCODE`` selected. A running MBIST continues and its result stays readable

The core minimum covers the two-stage synchronizer, the control chain to the outermost partition (4 registers) and the fabric side's two-stage view of the core reset (3 fabric cycles, 6 ns), with margin. The fabric minimum covers its synchronizer and the core side's two-stage view of it. ``jtag_trst_n`` clears the TAP asynchronously and its minimum is one TCK period.

After ``core_rst_n`` rises, ingress stays closed for 8 cycles and then until software sets ``CONTROL.enable``. An AHB access that starts in the first fabric cycle after ``STATUS.core_in_reset`` reads 0 is served normally.

The fabric starts no AHB transfer before the third rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises. An earlier transfer finds the slave still in reset, which ignores it and ends it at once with OKAY, so a write is lost.

While ``test_mode`` is 1, ``core_rst_n`` and ``fabric_rst_n`` bypass their synchronizers. A domain is then in reset at every edge of its clock at which its reset port is low, and leaves reset at the first edge at which the port is high, so ``ingN_tready`` and ``egr_tvalid`` are low from the first core edge at which ``core_rst_n`` is low. The synchronizers keep sampling their ports in test mode. A reset port that has been high for two edges of its clock when ``test_mode`` falls therefore causes no further reset.

Partition ports
---------------

``ecr_partition`` has every input registered at its boundary and every output driven by a register. Slot 0 of a lane or status bus belongs to the partition that receives it. A west partition is the same design mirrored, so "inner" is the edge toward the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south
     - Core clock
   * - ``ctl_in_reset``, ``ctl_in_mbist``
     - in
     - 1
     - inner
     - Synchronous reset and MBIST run level from the inner neighbour or the spine
   * - ``ctl_out_reset``, ``ctl_out_mbist``
     - out
     - 1
     - outer
     - The same, one register later
   * - ``lane_in_valid``, ``lane_in_read``
     - in
     - 3
     - inner
     - Slot valid; 1 for a drain read, 0 for a write
   * - ``lane_in_addr``
     - in
     - 21
     - inner
     - Slot i in bits 7i+6:7i, line address 0 to 127
   * - ``lane_in_data``
     - in
     - 384
     - inner
     - Slot i in bits 128i+127:128i; for a read, bits 15:0 hold the drain tag
   * - ``lane_in_coef``
     - in
     - 96
     - inner
     - Slot i in bits 32i+31:32i, byte p the coefficient for parity p
   * - ``lane_out_*``
     - out
     - 2 slots
     - outer
     - Input slots 1 and 2 as slots 0 and 1
   * - ``drain_in_valid``, ``drain_in_pair``, ``drain_in_tag[15:0]``, ``drain_in_data[255:0]``
     - in
     - 
     - outer
     - Drain beats from the outer neighbour
   * - ``drain_out_*``
     - out
     - 
     - inner
     - The partition's own drain beat, or else the registered ``drain_in`` beat
   * - ``status_in_done``, ``status_in_fail``
     - in
     - 2, 16
     - outer
     - MBIST status slots of the outer partitions
   * - ``status_out_done``, ``status_out_fail``
     - out
     - 3, 24
     - inner
     - Own status in slot 0, ``status_in`` slots 0 and 1 as slots 1 and 2
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - inner, outer
     - Even chains enter at the inner edge and leave at the outer, odd chains the other way

A write lane word taken at edge Eh is multiplied by its four coefficients and the read address goes to the macros at Eh+1. At Eh+2 the write data is the product XOR the stored line. The stored line is the previous write's data when the previous lane word wrote the same address, zero when the line is unwritten (the line-valid bit is read in the write cycle, so it already holds the previous word's update, and a write right after a drain read of its line starts from zero), and otherwise the macro's read data. A drain read of address a follows the same path and, instead of writing, sends the line on ``drain_out`` as two beats on consecutive cycles (``pair`` 0 then 1, with its tag), starting at Eh+3, and marks the line unwritten. The spine never sends a read whose beats would meet another beat on a drain bus. Outside reset, ``drain_out_pair``, ``drain_out_tag`` and ``drain_out_data`` hold their last values while ``drain_out_valid`` is low.

``ctl_in_mbist`` high hands the macro pins to the March C- engine, which starts on its rising edge. ``status_out_done`` slot 0 rises when it finishes and stays high while ``ctl_in_mbist`` is high. ``status_out_fail`` slot 0 bit b is set if bank b failed.

Stripe abort (release 1.1)
--------------------------

This section is the behaviour of release 1.1 only. Release 1.0 has no abort: a stripe whose shards stop arriving stays OPEN until a core reset. Release 1.1 lets software abort one stripe with each write. The partition is the same in both releases; the change is in the spine and in the AHB-Lite slave's address decode.

An abort is meant for a stripe that upstream has given up on. Upstream may go on sending beats of the aborted use until the release pulse. They are dropped under rule 2 (``STRIPE_ABORTED``, see Ingress), and no beat of that use may be accepted from the edge that ends the pulse on. Upstream reuses the ID only after the next release pulse for it, whether that use was drained or discarded. An abort names an ID, not a use of it, so these two rules keep an abort off a later use. ``ABORT_COUNT`` tells software how many discards have ended.

Registers
~~~~~~~~~

Release 1.1 adds two core registers. In release 1.0 both offsets are unmapped and get the fabric side's ERROR response, so software tells the releases apart by a read of ``ABORT_COUNT``. ``ID`` and ``IDCODE`` read the same in releases 1.0, 1.1 and 1.2, and release 1.3 is the first with values of its own (see *Identity of each release*).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x020
     - ``STRIPE_ABORT``
     - core
     - WO, reads 0
     - 0
     - bits 5:0 stripe ID to abort; bits 31:6 are ignored
   * - 0x024
     - ``ABORT_COUNT``
     - core
     - RO
     - 0
     - bits 15:0 aborted stripes released since reset, wraps

``ERROR_FLAGS`` gains bit 6 ``STRIPE_ABORTED`` (RW1C, like bits 5:0).

A write to ``STRIPE_ABORT`` is checked and applied in one core cycle. Traffic on the ports does not refuse it. It aborts the stripe if, in that cycle, the stripe is OPEN or COMPLETE, is not already aborted, and its drain does not start in that cycle. A stripe counts as OPEN from the cycle after the first beat that opens it is judged. The write gets an OKAY response. Otherwise (an ID of 48 to 63, a stripe that is IDLE, DRAINING or already aborted, or one whose drain starts in the same cycle) the write gets an ERROR response and changes nothing. A read of ``STRIPE_ABORT`` returns 0 with an OKAY response.

An aborted stripe stays aborted until it is released or the core domain is reset. It counts as not IDLE in ``TRACKER`` and for writes to ``CODE`` and ``COEF``, which are therefore refused until it is released.

A stripe's drain starts in the first cycle in which a read of it can be issued, which no port shows. Near that cycle the outcome of an abort is seen only by its agreement with egress: OKAY and no beat of the stripe on egress, or ERROR and every beat of it.

Ingress
~~~~~~~

The first beat of a shard is judged by one more rule, second in the order. The others keep their bits and their order among themselves:

.. list-table::
   :header-rows: 1

   * - Order
     - The shard is dropped if
     - Error flag bit
   * - 1
     - stripe is 48 to 63
     - 0 ``STRIPE_RANGE``
   * - 2
     - the stripe is aborted
     - 6 ``STRIPE_ABORTED``
   * - 3
     - the stripe is COMPLETE or DRAINING
     - 1 ``STRIPE_CLOSED``
   * - 4
     - shard is k or above
     - 2 ``SHARD_RANGE``
   * - 5
     - the shard is already done in this stripe
     - 3 ``SHARD_DONE``
   * - 6
     - another port is carrying the same stripe and shard
     - 4 ``SHARD_BUSY``

Every beat judged in the cycle in which an abort is applied is judged as without the abort. From the next cycle on, every port that is carrying a written shard of that stripe drops the rest of that shard, including a port whose first beat of such a shard was judged in the cycle of the abort. Each such beat is dropped, counted in ``DROP_COUNT`` and flags bit 6. A port that was already dropping a shard of the stripe keeps the flag of the rule that dropped it. A shard whose ``tlast`` beat was judged and written before the abort is done when that beat is steered; no other shard of the stripe is marked done.

Upstream may give up on a stripe in the middle of a shard, so the rest of that shard, ``tlast`` included, may never come. A port's record of an aborted stripe therefore ends at whichever comes first: its ``tlast`` beat (dropped), the first beat whose stripe or shard differs from the record, which is then judged as a first beat, or the release of the stripe. After the release, the next beat on the port is a first beat. ``TAG_MISMATCH`` does not apply to a record of an aborted stripe.

A beat that was judged and written before the abort was applied, but is still waiting for its partition, is steered and written as usual.

Discard and release
~~~~~~~~~~~~~~~~~~~

An aborted stripe keeps its place in the release queue; stripes opened after it still drain after it. When it is the next stripe to drain and no beat written for it is still waiting for its partition, its drain starts, whether or not it is COMPLETE, and it becomes DRAINING. Its lines are read and cleared in their partitions exactly as in a drain, with the same egress buffer room and drain bus rules, so every beat that was written for it is in its line before the line is read. The beats of these reads take entries of the egress buffer and are discarded there in their order: they never appear on ``egr_tvalid`` and ``egr_tdata``. A discarded beat leaves the buffer once every beat ahead of it has left, one a cycle, without waiting for ``egr_tready``, so a discard waits for back-pressure on egress only through the stripes ahead of it. Once every beat of the stripe is in the egress buffer, it is released as any other: it becomes IDLE and no longer aborted, ``ing_release_valid`` pulses for one cycle with its ID, ``RELEASE_COUNT`` increments and ``ABORT_COUNT`` increments. The stripe is IDLE from the cycle after the release pulse. A beat accepted no later than the edge at which the pulse rises belongs to the released use (see Drain and egress), and a first beat of an aborted use is dropped with its shard under rule 2 (``STRIPE_ABORTED``) instead of ``STRIPE_CLOSED``.

An aborted stripe waits behind every stripe opened before it. If an older stripe is stuck OPEN as well, it must be aborted too before either leaves.

The parity of every other stripe is unchanged by an abort, and so are its beats and their order on egress.

Requests that meet an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - In the same core cycle as an abort of stripe S
     - Outcome
   * - The ``tlast`` beat of S's last missing shard is steered
     - The abort is applied; S is aborted and discarded, never drained to egress
   * - A first beat of a shard of S is judged, S OPEN
     - The beat is written and the rest of its shard is dropped (see Ingress)
   * - A first beat that opens S is judged (S IDLE)
     - S is IDLE in that cycle: ERROR, and S opens. An abort in the next cycle is applied
   * - S reaches the head of the queue and its drain starts
     - The drain wins: ERROR, and S drains to egress as usual
   * - S reaches the head of the queue and its drain has not started
     - The abort is applied, and S is discarded when its drain starts
   * - A second abort of S, in any later cycle before S is released
     - ERROR, nothing changes
   * - A write to ``CODE`` or ``COEF``
     - Cannot meet it, since one register access is served at a time. A later one gets ERROR until S is released
   * - An MBIST start request
     - A start's check counts only stripes that are OPEN and not aborted. An aborted stripe is discarded and released by itself, so the start waits for it as for a COMPLETE stripe. Whether an abort applied in the cycle of the start's check is seen by it is free: the start is then either refused or runs after the discard. While MBIST runs every stripe is IDLE, so an abort gets ERROR
   * - A core reset, also while S is being discarded
     - The reset wins: every stripe IDLE and not aborted, no release pulse for S, ``ABORT_COUNT`` and ``ERROR_FLAGS`` cleared, every line unwritten. An abort in the first cycle after the reset ends finds every stripe IDLE and gets ERROR

A beat dropped in the cycle of a write that clears its flag in ``ERROR_FLAGS`` or clears ``DROP_COUNT`` is kept: the flag is set afterwards, and ``DROP_COUNT`` then holds the beats dropped in that cycle. This holds for every flag, as in release 1.0.

Without aborts, every port, register and output behaves as in release 1.0: 64 bytes a cycle in the even-spread order, the same latencies, and the same responses at every other offset.

Speed grade at 1.2 GHz (release 1.2)
------------------------------------

Release 1.2 is release 1.1 with ``core_clk`` at up to 1.2 GHz (0.8333 ns) in the mission and MBIST modes. Ports, registers, responses and drop rules are release 1.1's, stripe abort included. Shift and capture stay at 100 MHz, ``fabric_clk`` at 500 MHz and ``jtag_tck`` at 50 MHz, and the port budgets keep their absolute values (ingress 400 ps, egress 450 ps, AHB 1.0 ns).

Each ingress port registers its inputs in a port slot before the beat joins the port's buffer, so a beat is judged one core cycle later after its acceptance than in release 1.1. Every rule in this note that names the cycle in which a beat is judged keeps its wording. Counted from acceptance, the latencies grow by one cycle:

.. list-table::
   :header-rows: 1

   * - From the acceptance of a beat
     - Release 1.1
     - Release 1.2
   * - to the SRAM write, ``u_part2`` and ``u_part3``
     - 5 cycles
     - 6 cycles
   * - to the SRAM write, ``u_part1`` and ``u_part4``
     - 6 cycles
     - 7 cycles
   * - to the SRAM write, ``u_part0`` and ``u_part5``
     - 7 cycles
     - 8 cycles
   * - to the cycle in which it is judged, with an empty buffer
     - the next cycle
     - the second cycle

The port's buffer holds four beats, the slot included. ``tready`` is a register computed from the beats held, the slot and its own last value, never from ``tvalid`` or from the judging of the head, so it falls once the beats that it may still let in could fill the buffer. The rule on beats accepted no later than the edge at which ``ing_release_valid`` rises (see Drain and egress) holds unchanged, for a beat in the slot as for one in the buffer.

Egress leaves through a two-entry register slice. Beats leave in order, one a cycle while ``egr_tready`` is high, and between core resets ``egr_tdata``, ``egr_tkeep``, ``egr_tuser`` and ``egr_tlast`` hold the last beat sent while ``egr_tvalid`` is low (after a core reset they may show an earlier beat, and ``egr_tlast`` is low). Reads are issued only against free entries of the 16-entry buffer, with the slice's second entry counted as one of them, so ``egr_tready`` still never stalls the partitions.

The partition is release 1.0's RTL at the faster clock.

Release 1.3
-----------

Release 1.3 is release 1.2 laid out again with spare cells, with ``ID`` and ``IDCODE`` then corrected in metal. It reads ``ID`` 0x0EC7_0130 and ``IDCODE`` 0x2EC7_0001. Every other port, register, response, latency and drop rule is release 1.2's, at the same clocks and port budgets.

Six spare cells now make up the changed logic of ``ID`` bits 4 and 5 and of the ``IDCODE`` capture of bits 28 and 29, and the ports see them only in the new values. The other spare cells serve no function, and the combinational ones have every input tied low. Each cluster of spares also holds one scan flop, which is on a chain, so the chains are longer than in release 1.2 (see *Identity of each release*). A spare flop's data input is tied low, so it captures 0.
