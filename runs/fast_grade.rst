1.2 GHz grade
=============

The grade runs ``core_clk`` at 0.8333 ns with 25 ps of setup uncertainty in the func and MBIST modes. It is built as two levels beside the released ones: ``ecr_partition_fast`` (``make gds-partition-fast``) from release 1.0's partition RTL, and ``ecr_top_fast`` (``make gds-top-fast``), a full implementation of release 1.1's top with the timing patch ``eco/fast/rtl.patch``. Both start from the released floorplan, pin, grid, clock and scan scripts. Every run below is at 8 threads. Slack is the layout tool's reading at SS unless a sign-off run is named.

Partition
---------

Mapped at 0.8333 ns, synthesis gave 4,159.9 um2 against release 1.0's 4,140.5 um2, and the floorplan, which sizes the core from that area at 53%, would have grown the outline to 7,939.7 um2 against the released 7,901.6 um2. The partition is therefore synthesized under release 1.0's constraints, which gives release 1.0's netlist, and laid out at the new clock.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - Change
     - Result
   * - P1
     - release 1.0's settings at 0.8333 ns
     - Routed setup +10.6 ps, hold +11.4 ps at FF, 3 router markers at a macro pin (``u_bank5``, net ``_02619_``). Sign-off: slack passes (setup +22.9 ps, hold +11.9 ps), routing fails on the 3 markers, ir fails: VDD 0.647% at ``input401`` (0.567, 61.29) against 0.52%, VSS 0.496%. Power 46.5 mW against 38.8 mW at 1 GHz.
   * - P2
     - placement density 0.58 (from 0.62)
     - 0 markers, setup +50.4 ps. Drop VDD 0.511%, VSS 0.529%: the hot spot moves, and VSS fails.
   * - P3
     - M3 straps every 2.7 um (from 5.4)
     - Detailed placement fails: the straps' vias leave no site wide enough for SDFHx3.
   * - P4
     - M3 straps every 3.6 um
     - 0 markers, setup +31.3 ps, hold +12.8 ps at FF. Drop VDD 0.351%, VSS 0.252%. Kept.

The markers of P1 stood beside a macro pin after the router's own mending. The final stage now routes the nets that remaining markers name again from their global routes; on P1's database that left none.

In P1 the lowest VDD point was a row of the inner edge's lane input buffers with two BUFx8 leaves of a gated clock tree on it, 0.6955 V against 0.6978 V at the same spot in release 1.0. Power in that 8 x 15 um window rose only from 0.53 to 0.67 mW, so the drop there comes from how far the rails carry it to the nearest strap, not from a denser spot. Closer M3 straps shorten that, where a lower density only moved the worst point.

Sign-off of P4 (``ecr_partition_fast``): every check passes but ``record`` (no row yet), setup +38.6 ps, hold +14.4 ps, drop 0.351% and 0.252%, power 46.6 mW.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - Change
     - Result
   * - T0
     - release 1.1's RTL unpatched, at 0.8333 ns, to global route
     - Placement -17.2 ps; global route -34.9 ps on the judge (``u_regs.code_k`` and ``head_user`` into ``g_port[0].u_ingress.head_user``). By group at global route: ingress in +0.3 ps, ingress out +69.1 ps, egress in -10.6 ps, partition to top +45.5 ps. Hold at FF +4.8 ps.
   * - T1
     - the patch's first form (port slots, k mask, release copies, a slice whose output register loads under ``egr_tready``)
     - Placement met; global route -225.2 ps and routed -58.5 ps (TNS -280.9 ps) on ``u_regs.reg_rsp_rdata`` into ``u_ahb_bridge.held_rdata``, which the placer had left in the corridor under ``u_part4``, 170 um from the register block. The launch clock reached the register block 58 ps after the capture. The judge was no longer among the worst paths.
   * - T2
     - the core side of the AHB-Lite slave (request, response and handshake registers, 84 cells) in a 10 x 48 um box of the spine beside the register block
     - Global route -3.0 ps, routed -14.9 ps (TNS -95.7 ps), all on ``egr_tready`` into ``u_egress.egr_tdata``. The crossing words, now the only long wires in the corridor, have +122 ps under their 833 ps bound.
   * - T3
     - repairs aim 15 ps past the clock
     - Global route met, routed -5.6 ps (TNS -40.4 ps), still only ``egr_tready``. Its trunk carries two hold buffers (56 ps at SS) ahead of the fanout to 269 enables; the ends that needed them (``skid_valid``, ``egr_tvalid``) keep +32 ps of hold at FF with them.
   * - T4
     - repairs aim 25 ps past the clock
     - Routed -36.1 ps (TNS -284.3 ps) on the drain bus from ``u_part2`` into the egress buffer: the larger margin redrew the repair elsewhere. Not kept.
   * - T5
     - T3's settings; the egress slice rebuilt as two entries written and sent in turn, so that ``egr_tready`` reaches only the pointers, the count and ``egr_tvalid``
     - Global route and routed setup met at SS, hold +14.6 ps at FF, 0 router markers, 48,516 cells placed. Kept.

Hold at FF in release 1.1
-------------------------

Release 1.0's top signed off with +11.9 ps of hold at FF and release 1.1's with +7.0 ps. We timed both sign-off layouts again at FF in func mode. In release 1.1 the 22 worst hold paths all run from ``ing?_tuser`` ports into ``head_user`` and ``spare_user`` of the ingress, the worst ``ing1_tuser[5]`` into ``g_port[1].u_ingress.spare_user[5]`` at +6.96 ps. In release 1.0 the same path had +24.96 ps.

.. list-table::
   :header-rows: 1

   * - ``ing1_tuser[5]`` to ``spare_user[5]``, FF
     - Release 1.0
     - Release 1.1
   * - mean clock arrival that the input delay counts from
     - 208.2 ps
     - 222.3 ps
   * - capture clock at the register
     - 240.5 ps (``clkbuf_leaf_60``)
     - 262.5 ps (``clkbuf_leaf_104``)
   * - port to D
     - 72.9 ps (port buffer, a repair buffer, AO32, a hold buffer)
     - 63.0 ps (port buffer, two hold buffers, AO32)
   * - slack
     - +24.96 ps
     - +6.96 ps

The ECO replaced the tag registers' input cones (the AO32 select) and took the released repair and hold buffers out with them. Its own hold repair then padded the new cones to its 10 ps margin in its own reading, which the layout tool gave as +11.6 ps at FF and sign-off as +7.0 ps; the ECO's clock leaf for the register arrives 40 ps after the mean, against 32 ps before. So the fall is the ECO repairing those input paths only to its margin, where release 1.0 had more in hand by chance. The fast top is a full implementation, not an ECO, and its ingress tag registers now load from port slots, not from the pins, so the same cause does not arise there; its hold is in the table of the README.
