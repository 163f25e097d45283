1.2 GHz grade
=============

The grade runs ``core_clk`` at 0.8333 ns with 25 ps of setup uncertainty in the func and MBIST modes. It is built as two levels beside the released ones: ``ecr_partition_fast`` (``make gds-partition-fast``) from release 1.0's partition RTL, and ``ecr_top_fast`` (``make gds-top-fast``), a full implementation of release 1.1's top with the timing patch ``eco/fast/rtl.patch``. Both start from the released floorplan, pin, grid, clock and scan scripts. Every run below is at 8 threads. Slack is the layout tool's reading at SS unless a sign-off run is named.

.. image:: ecr_top_fast_route.png
   :alt: Routed fast top T10, six partitions around the spine

The routed fast top, run T10, drawn from its final DEF (``make picture-top-fast``).

.. image:: ecr_top_fast_drop.png
   :alt: Static drop of T10's top, VDD above VSS

The static drop of T10's top from its sign-off run (``make drop-map``): VDD above VSS, one pixel every 2 um, blue no drop, red 2% or more; worst 1.336% (VDD) and 1.836% (VSS). The partitions are timed and analysed as blocks, so they show as black.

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

Sign-off of P4 (``ecr_partition_fast``): SIGNOFF PASS, with setup +38.6 ps, hold +14.4 ps at FF, drop 0.351% and 0.252%, power 46.6 mW.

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
   * - T6
     - T5 with the views' derate and hold uncertainty in the flow's constraints
     - Same netlist and placement; the hold repair after the tree took another course: 13,356 hold buffers against 10,768, eight on ``ing2_tdata[62]`` alone (87.9 ps of hold at FF against 29.6 ps in T5). Routed -14.0 ps (TNS -223.0 ps) on ingress inputs into port slots. Not kept.
   * - T7
     - T5 with the derate alone in the flow's constraints
     - Routed -12.9 ps (TNS -508.7 ps), again on ingress inputs. Not kept: the derate stays with sign-off (see below).
   * - T5 sign-off
     - ``signoff run`` of T5 with the views' constraints
     - 24 checks pass, setup and hold among them (84 of 84 slack items); clocks fail: 82.5 ps of slew at TT on 48 fabric-clock pins against 60 ps (``u_ahb_bridge.held_wdata[13]``). The fabric clock's leaves stood in the corridor at y = 8 um, 115 um below their registers in the east column. In T1, before the spine's bridge box, they stood in the column beside their registers: with the second region the legalizer no longer let tree buffers into the column.
   * - T8
     - the bridge box as an exclusive region
     - The fabric leaves stay in the corridor. Not kept.
   * - T9
     - T5, with tree buffers whose loads all lie in one inclusive region joining it, at the middle of their loads (15 buffers)
     - Fabric leaves in the column again; routed setup met at SS, hold +13.2 ps at FF (layout tool), 0 router markers. The clean rebuild of ``b21ecca`` reproduced it and gave SIGNOFF OPEN at ``ecr_top_fast`` (25 checks pass, clocks among them; only the pending abort runs open) and PASS at the other four levels, every DEF identical to this build folder's. The flat check then missed hold by 6.0 ps at FF in shift and capture, on ``u_ahb_bridge.held_wdata[17]`` into ``scan_out[11]``: the fabric clock had been balanced to the core clock before its leaves moved up to their registers, and it now reached them 57 ps ahead of the core clock's mean. Not kept.
   * - T10
     - T9, with the tree buffers joining their region before the fabric clock is balanced
     - Fabric clock's mean arrival 383.4 ps against the core clock's 385.3 ps (11 delay buffers); routed setup met at SS, hold +13.8 ps at FF (layout tool), 0 router markers. Sign-off with ``--record``: SIGNOFF OPEN, 25 checks pass (clocks 44 of 44, slack, ir, drc, lvs among them), hold +12.3 ps at FF with the views' constraints; open only the pending abort runs and what needs them. Flat timing passes in all eight sessions (hold +4.8 ps at FF in shift and capture on ``scan_out[11]``). Kept; the grade's layout.

Paths by group
--------------

Worst setup slack of each group of the flat check at SS in the func mode (the MBIST mode reads the same), before and after the grade's fixes. Release 1.1's figures are at 1 GHz, the grade's at 0.8333 ns on T5; T10's are in the README.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1, E24, 1 GHz
     - Fast top T5, 0.8333 ns
     - Worst path of T5
   * - top (registers)
     - +12.8 ps (``u_regs.code_k`` to ``head_user``)
     - +36.2 ps
     - ``u_tracker.shard_done`` to ``u_regs.drop_count``
   * - partition
     - +155.0 ps
     - +38.3 ps
     - ``u_part3/slot0_data`` to ``u_part3/product`` (GF array)
   * - top to partition
     - +333.7 ps
     - +132.9 ps
     - ``u_distributor.lane_coef`` to ``u_part2/slot1_coef``
   * - partition to top
     - +163.1 ps
     - +87.6 ps
     - ``u_part2/drain_out_tag`` to ``u_egress.data``
   * - partition to partition
     - +473.6 ps
     - +211.3 ps
     - ``u_part3/slot2_coef`` to ``u_part4/slot1_coef``
   * - ingress in
     - +125.5 ps (into ``slot_stale_aborted``)
     - +30.7 ps
     - ``ing2_tdata[9]`` to a port slot register
   * - ingress out
     - +103.3 ps (``u_egress.release_valid`` to ``ing_release_valid``)
     - +148.5 ps
     - ``u_egress.ing_release_stripe`` to its pin
   * - egress in
     - +46.6 ps (into ``u_drain.room_two``)
     - +12.5 ps
     - ``egr_tready`` to ``u_egress.show_entry``
   * - egress out
     - +201.1 ps
     - +44.1 ps
     - ``u_egress.show_entry`` to ``egr_tkeep[31]``
   * - AHB in
     - +323.5 ps
     - +347.4 ps
     - ``ahb_hready`` to ``u_ahb_bridge.bus_state``
   * - hold at FF
     - +7.2 ps
     - +14.0 ps
     - every mode

Flat timing of T5 passes in all eight sessions (four modes at SS and FF). The spine segments' closing lockup latches borrow up to 187.0 ps at SS and keep 198.5 ps with it.

Partition views against flat timing
-----------------------------------

With ``FLAT_PIN_SLACK=1`` the flat check writes the worst hold slack through every pin of every partition copy. Held against the top's sign-off, which times the partitions by their views, the grade's views read as follows at the pins where both name the same path (3,503 pins at FF):

.. list-table::
   :header-rows: 1

   * - Pins
     - View minus flat, FF
     - View minus flat, SS
   * - ``drain_out`` into the egress buffer
     - -0.8 to +13.9 ps
     - -3.9 to +29.4 ps
   * - ``drain_in``
     - -7.1 to +5.3 ps
     - -22.4 to +13.0 ps
   * - ``lane_in``
     - -14.5 to +5.8 ps
     - -40.5 to +11.6 ps
   * - ``ctl_in``, ``status_in``, ``scan_out``
     - -1.6 to +2.6 ps
     - -1.5 to +5.6 ps

The largest gap at FF is ``u_part3/drain_out_data[199]`` into ``u_egress.data[3783]``: the view gives 56.7 ps, flat 43.6 ps. The clock reaches the partition's pin at the same time in both (94 ps). From there to the partition's output buffer the flat path takes 158.0 ps; the view's arc takes 167.3 ps after the top's early derate. Timed alone in the session that writes the view, with derates off, the same path reads 173.3 to 178.0 ps for clock slews of 0 to 40 ps, which the view's smaller arc matches; the view keeps both its minimum and its maximum arc. The flat copy reads the same cells about 6% faster (158.0 against 167.3 ps, both early-derated): its internal clock and data nets take their parasitics from sign-off's extraction of the partition and their first stage's slew from the top's tree, where the view's session uses the layout tool's extraction and an ideal clock edge. Writing release 1.0's views from sign-off's parasitics moved their arcs by under 3 ps, so the slew and the derate's place (on each stage flat, on the whole arc in the view) carry most of it; that split was not measured further.

The top therefore times the views with ``flow/sdc/ecr_top_fast.views.sdc``: an early derate of 0.85 on their arcs (the drain outputs needed 0.871 at FF and 0.864 at SS to agree) and 15 ps more hold uncertainty at their clock pins (the drain inputs read up to 13.0 ps better). The layout's repairs do not read the file. Tried in the layout too (runs T6 and T7, the derate with and without the uncertainty), it redrew the hold repair: 13,356 hold buffers against 10,768, eight of them on one ingress input, and the routed top missed setup by 14.0 and 12.9 ps on the ingress inputs. Without the file in the flow, every hold path across the partition pins keeps its margin under it (worst view-timed hold of a path from a partition 33.2 ps at FF before the derate, 70.9 ps at a partition input).

On the grade's final layout (T10, from its sign-off, which reads the file), the views are no longer optimistic at any compared pin: view minus flat is at most -3.8 ps at FF (3,508 pins) and -6.3 ps at SS (3,507 pins), the drain outputs being the nearest. T9's clean rebuild read -3.2 ps and -6.0 ps.

.. list-table::
   :header-rows: 1

   * - Pins, T10 with the views' constraints
     - View minus flat, FF
     - View minus flat, SS
   * - ``drain_out``
     - -19.5 to -3.8 ps
     - -39.9 to -6.3 ps
   * - ``drain_in``
     - -39.3 to -25.8 ps
     - -68.2 to -32.4 ps
   * - ``lane_in``
     - -45.4 to -11.1 ps
     - -83.3 to -8.9 ps
   * - ``ctl_in``, ``status_in``, ``status_out``, ``scan_out``
     - -36.4 to -13.0 ps
     - -50.5 to -16.2 ps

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
