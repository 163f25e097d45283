1.2 GHz grade
=============

The grade runs ``core_clk`` at 0.8333 ns with 25 ps of setup uncertainty in the func and MBIST modes. It is built as two levels beside the released ones: ``ecr_partition_fast`` (``make gds-partition-fast``) from release 1.0's partition RTL, and ``ecr_top_fast`` (``make gds-top-fast``), a full implementation of release 1.1's top with the timing patch ``eco/fast/rtl.patch``. Both start from the released floorplan, pin, grid, clock and scan scripts. Every run below is at 8 threads. Slack is the layout tool's reading at SS unless a sign-off run is named.

.. image:: ecr_top_fast_route.png
   :alt: Routed fast top T11, six partitions around the spine

The routed fast top, run T11, drawn from its final DEF (``make picture-top-fast``).

.. image:: ecr_top_fast_drop.png
   :alt: Static drop of T11's top, VDD above VSS

The static drop of T11's top from the sign-off of its clean rebuild (``make drop-map``): VDD above VSS, one pixel every 2 um, blue no drop, red 2% or more; worst 1.335% (VDD) and 1.834% (VSS). The partitions are timed and analysed as blocks, so they show as black.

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
     - Fabric clock's mean arrival 383.4 ps against the core clock's 385.3 ps (11 delay buffers); routed setup met at SS, hold +13.8 ps at FF (layout tool), 0 router markers. Sign-off with ``--record``: SIGNOFF OPEN, 25 checks pass (clocks 44 of 44, slack, ir, drc, lvs among them), hold +12.3 ps at FF with the views' constraints; open only the pending abort runs and what needs them. Flat timing passes in all eight sessions (hold +4.8 ps at FF in shift and capture on ``scan_out[11]``). Kept until T11.
   * - T11
     - T10, with the partition's views written from sign-off's extraction, and the views' margin in sign-off cut to an early derate of 0.92 and 3 ps of hold uncertainty (see *Partition views against flat timing*)
     - Routed setup met at SS, hold +15.3 ps at FF (layout tool), 0 router markers. ``signoff run --only slack``: 84 of 84 items, hold +14.9 ps at FF with the views' constraints. Flat check, func: setup met at SS, hold +14.9 ps at FF. The grade's layout; its clean rebuild is below.
   * - T11 clean rebuild
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``5fb0a9d``
     - All five DEFs identical to this build folder's. SIGNOFF PASS at ``ecr_partition``, ``ecr_top``, ``ecr_top_abort`` and ``ecr_partition_fast``; SIGNOFF OPEN at ``ecr_top_fast`` (25 checks pass; open only the pending abort runs and what needs them), hold +14.9 ps at FF, drop 1.335% and 1.834%, 304.3 mW, recorded. Every own check passes on all three releases: flat timing 8 of 8 (hold +14.9 ps at FF in every mode, against +4.8 ps in the scan modes on T10), clock slew, drop sum 2.108% and 2.607%, scan shift, MBIST at 1.2 GHz, reset, placed-design checks. 6,320 s.
   * - clean rebuild of ``aff9fb2``
     - the same, with the latency check in ``make signoff``
     - The same five DEFs, verdicts and figures; the latency check passes on all three releases. 5,877 s.
   * - clean rebuild of ``6cca990``
     - the same, with the testbench's abort timing corrected and the grade's pending rows removed (``abort_phase.rst``)
     - The same five DEFs and layout figures. SIGNOFF PASS at all five levels, ``ecr_top_fast`` with 29 checks (bench 17 of 17, gate level 24 of 24, 98.8% lines, 95.2% branches, mutants 90.0% and 85.0%); every own check passes on all three releases. 5,997 s. ``signoff run --release`` on this rebuild: PASS at ``ecr_partition_fast`` (29 checks) and ``ecr_top_fast`` (30 checks).

Paths by group
--------------

Worst setup slack of each group of the flat check at SS in the func mode (the MBIST mode reads the same), before and after the grade's fixes. Release 1.1's figures are at 1 GHz, the grade's at 0.8333 ns on T5; T11's are in the README.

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

The largest gap at FF was ``u_part3/drain_out_data[199]`` into ``u_egress.data[3783]``: the view gave 56.7 ps, flat 43.6 ps. We first put it down to the clock's slew at the block pin and to where the derate applies, and gave the top an early derate of 0.85 on the views' arcs and 15 ps more hold uncertainty at their clock pins (``flow/sdc/ecr_top_fast.views.sdc``; the drain outputs needed 0.871 at FF and 0.864 at SS to agree, the drain inputs read up to 13.0 ps better). The layout's repairs do not read the file. Tried in the layout too (runs T6 and T7, the derate with and without the uncertainty), it redrew the hold repair: 13,356 hold buffers against 10,768, eight of them on one ingress input, and the routed top missed setup by 14.0 and 12.9 ps on the ingress inputs. On T10, with the file, sign-off's view-timed hold was at least 3.8 ps (FF) and 6.3 ps (SS) below the flat check's at every compared pin.

That explanation was wrong. The table above mixes two causes, both found later on T10:

- **Extraction.** The session that writes the views extracted the partition with the layout tool, and sign-off and the flat check read sign-off's extraction of the same DEF. Net by net the layout tool's read 8.6% more wire capacitance (31.41 pF against 29.30 pF over all 21,710 nets; 6.845 fF against 6.473 fF on ``drain_out_data[199]``, whose output pin the view gives that capacitance). Every arc of the views, the clock tree inside them included, came out slower, which reads hold better. Sign-off's extraction of the partition's DEF (``flow/scripts/extract.tcl``, the same extractor and rules with the platform's cut resistances) matches sign-off's SPEF in every net's capacitance and resistance.
- **Two timers.** The pin table compared sign-off's timer, which times the views at the top, with the flat check, which runs in the layout tool's timer. The layout tool's timer lowers a gate's early delay where several of its inputs switch together, and sign-off's does not. On the egress buffer's AO32x1 muxes that the drain outputs feed, the lowering is 9.6 to 11.0 ps at FF (``_64988_`` A2 to Y falling: 32.1 ps from the tables, 17.4 ps on the path; sign-off's timer 27.9 ps after the derate). So sign-off reads those paths up to 11 ps (FF) and 21 ps (SS) better than the flat check, views or no views.

Timed by one timer (the layout tool's, as the flat check), with the same top netlist and parasitics, the views of T10 against flat read as follows (6,022 pins at each corner, every pin of every copy with a timed hold path):

.. list-table::
   :header-rows: 1

   * - T10, one timer
     - View minus flat, FF
     - View minus flat, SS
   * - views from the layout tool's extraction, no margin
     - -13.2 to +5.9 ps
     - -36.1 to +13.8 ps
   * - views from sign-off's extraction, no margin
     - -13.3 to +2.5 ps
     - -37.3 to +2.8 ps
   * - views from sign-off's extraction, with the new margin
     - at most -0.2 ps
     - at most -0.2 ps

The grade's partition (``flow/ecr_partition_fast.mk``, ``VIEW_EXTRACTOR``) and top now write their views from sign-off's extraction; the released levels keep the layout tool's, so their views are unchanged. The views' margin in ``flow/sdc/ecr_top_fast.views.sdc`` is cut to what the one-timer comparison leaves: an early derate of 0.92 in place of the constraints' 0.95 on the views' arcs (5 ps on a 170 ps clock-to-output arc at FF; the worst output read +1.4 ps at FF and +2.5 ps at SS) and 3 ps more hold uncertainty for the checks at their pins (the worst input read +2.5 ps at FF and +2.8 ps at SS), now given to every check that ``core_clk`` captures. The residual few picoseconds are the top's slew at the pins against the view's tables, which the views cannot carry.

T11 is T10 rebuilt with the new views (the layout's repairs read them; the margin stays with sign-off). Timed by one timer on T11:

.. list-table::
   :header-rows: 1

   * - T11, one timer
     - View minus flat, FF
     - View minus flat, SS
   * - views, no margin
     - -11.6 to +2.0 ps
     - -37.4 to +2.5 ps
   * - views with ``ecr_top_fast.views.sdc``
     - -19.7 to -1.0 ps
     - -50.0 to -1.0 ps

Against sign-off's own view-timed reading of T11 (``signoff run --only slack``), the flat check reads at most 6.3 ps (FF) and 11.3 ps (SS) worse on the drain outputs into the egress buffer (``u_part2/drain_out_data[5]`` into ``u_egress.data[773]``: the AO32x1 stage at its end loses 9.6 ps to the inputs-switching-together lowering) and better at every other pin. The flat check, which runs in every ``make signoff``, is therefore the stricter reading of hold across the partition pins, and it passes.

Latency
-------

The latency check (``make sim-latency-top``, part of ``make signoff``) sends one single-beat shard at a time on an idle unit, from each port to a line of each partition, and counts core cycles from the edge that accepts the beat to the edge at which the partition's macros write its line. All 24 measurements pass at each release.

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.0, 1 GHz
     - Release 1.1, 1 GHz
     - Grade, 0.8333 ns
   * - ``u_part2``, ``u_part3``
     - 5
     - 5
     - 6
   * - ``u_part1``, ``u_part4``
     - 6
     - 6
     - 7
   * - ``u_part0``, ``u_part5``
     - 7
     - 7
     - 8

Every port gives the same count. Latency with a beat waiting behind others at its port or lane is not measured.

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
