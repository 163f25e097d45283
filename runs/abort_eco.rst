Stripe abort ECO
================

Release 1.1 adds the stripe abort (``doc/interface.rst``) as a functional change on the released top's routed database. The ECO level (``make gds-abort``) synthesizes the patched RTL as release 1.0's run built the same operators, gives that netlist the released layout's scan flops, chains, lockups and selects, stitches the change's 134 new flops onto the ends of chains 8 to 10, and has the routed design take on the result. The partition is release 1.0's. Every run below starts from the released top as ``make`` rebuilds it (commit ``f9cb6af``'s layout, which the rebuilds of this session reproduced to the picosecond), at 8 threads.

The tracker sits in the most crowded corner of the spine, around x = 330 to 350 um and y = 50 to 85 um, where the released global route already had its few overflowing edges. Most of the change's logic hangs on the tracker's 48 stripe states, so its new cells and nets land there. That corner decided the runs.

.. image:: ecr_top_abort_route.png
   :alt: Routed ECO level E25, six partitions around the spine

The routed ECO level, run E25 on release 1.0's new top (drawn from its final DEF like release 1.0's pictures). The spine looks as in release 1.0's picture; the change's cells lie among the released ones in the spine.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 24 28 42

   * - Run
     - Patch and placement
     - Repair
     - Result
   * - E1
     - first patch; the layout tool's own update, placement and repair
     - free over the whole design
     - 1,586 cells added, 1,832 released cells resized, 777 buffers; setup -17.5 ps before routing. Detailed routing at 275 violations after 32 iterations and 12 minutes; stopped. A scan input of ``u_ahb_bridge.held_wdata[10]`` came out on a functional gate: the scan recipe had taken numbered gates for the new netlist's namesakes, which they are not. Fixed before E2.
   * - E2
     - first patch; the layout tool's update without repair
     - released cells held (dont_touch)
     - setup -144 ps after repair, 854 buffers and 430 hold buffers; global route over by 2,499 tracks; 648 violations after 33 iterations and 14 minutes; stopped.
   * - E3
     - first patch; netlist update, new cells legalized among locked released ones
     - held
     - setup -14.8 ps, 11 hold buffers; overflow 2,518 tracks. The router stopped at once (DRT-0073): a new cell that took the name of a removed one had been locked off its row. Cells are now held by name, master and place.
   * - E4
     - first patch; new cells spread by an incremental routability-driven placement (density 0.6; also 0.5, and 0.6 with stronger swelling)
     - held
     - overflow 734 tracks (728 and 733 for the variants), setup -2 to -15 ps. Detailed routing swung between 170 and 640 violations in the tracker's corner for 7 minutes (DRT-9997, no way past fixed metal); stopped.
   * - E5
     - second patch (abort applied from registers, stale beats); as E4
     - held, then released cells swapped within their footprints
     - setup -102 ps on the judge's paths (``u_regs.code_k`` to ``g_port[0].u_ingress.head_user``), which run through the change's new cells and released nets that it loads; the footprint swaps found nothing. Overflow 1,437 tracks; the router left 602 violations after 16 rounds ("the count no longer falls"); stopped.
   * - E6
     - E5's placement, every signal net routed again from a new global route, clock wires kept
     - none
     - overflow 21 tracks, 0 violations after five iterations (about 2 minutes). A trial of the route only.
   * - E7
     - second patch; as E4, then routed as E6
     - held, then free over the released cells
     - setup +16.6 ps before routing, but 9,748 released cells resized and 2,231 buffers taken out; too broad for an ECO; stopped.
   * - E8
     - as E7
     - held, then a few cells at a time on the late paths, no buffer removal, no sizing down, no moves
     - the repair changed nothing; setup -120.4 ps at SS after routing, 0 violations.
   * - E9
     - as E7
     - held, then the late paths alone, with no buffer removal, no sizing down and no moves for wire length
     - setup -0.0 ps at SS (clipped at zero), hold +10.7 ps at FF, scan-mode hold +10.7 ps at FF, 0 router violations. 63,085 released cells kept (2,825 resized in place, 551 moved by legalization), 3,054 added, 402 removed. Sign-off without the testbench checks (``abort_phys``): 23 checks pass, slack among them; clocks and electrical fail. The netlist update had hung 32 new registers of the register block on the lockup leaf of the channel between partitions 3 and 4, and their clock pins read 300 ps of slew at TT against 60 ps (334 ps at SS against 320 ps); the placed-design check rejects the same leaf.
   * - E10
     - as E9, and each new register moved to the nearest leaf of the spine's core-clock tree with fewer than 40 sinks
     - as E9
     - setup -9.3 ps at SS in the flow's own reading, hold +12.0 ps at FF, 0 router violations; 723 released cells moved, 2,880 resized. The late paths are the judge's (``u_regs.code_k`` to ``head_user``).
   * - E11
     - as E10
     - as E9, aiming 20 ps past the clock
     - setup -9.4 ps at SS in the flow's own reading, hold +11.8 ps at FF, scan-mode hold +14.8 ps, 0 router violations. Sign-off read setup -1.9 ps at SS (func, MBIST) from ``u_regs.code_k[3]`` to ``g_port[1].u_ingress.head_user[12]``, whose launch clock arrived 50 ps after the capture clock: the new registers had made ``code_k``'s leaf later.
   * - E12
     - as E10, but each group of up to 20 new registers gets a leaf buffer of its own, a copy of the nearest spine leaf on the same input net (29 buffers)
     - as E11
     - setup -0.0 ps at SS (flow), hold +12.1 ps at FF, 0 router violations. Sign-off: slack passes (84 of 84), electrical passes; the bench's ``abort`` run found the egress room fault of the RTL (below).
   * - E13
     - third patch (no beat loads in the cycle after a discard, so the drain's room count loses no entry); as E12
     - as E11
     - setup -0.0 ps at SS (flow), hold +12.1 ps at FF, 0 router violations. 63,019 released cells kept (2,830 resized, 655 moved), 3,249 added, 468 removed. Sign-off: 26 checks pass; the bench's ``abort_race`` run found design review A13 in the RTL.
   * - E14
     - fourth patch (A13: a first beat of the released stripe judged in the pulse cycle starts a dropped record of the released use); as E12
     - as E11
     - setup -96.8 ps at SS after routing (-41.6 ps on the placement), hold +11.3 ps at FF, 0 router violations. The new draw of synthesis left the drain start's broadcast late: ``u_tracker.stripe_state[40]`` to ``stripe_state[77]``, through the change's new cells in the tracker's corner, where legalization had put 161 new cells over 12 rows from their place (up to 83 um). The repair of the new cells stopped at -93.8 ps with the tool's note that further steps gained less than they cost at its default price for a far miss.
   * - E15
     - as E14
     - as E11, with the repairs giving up to 10 % of area for 1 % of the period (``ECO_AREA_PER_PERIOD``)
     - setup -46.5 ps at SS, hold +11.3 ps at FF. The tracker's paths close; the judge's remain (``u_regs.code_k[3]`` to ``g_port[2].u_ingress.head_user[5]``, 30 stages, with released buffer chains and two released hold buffers on it).
   * - E16
     - as E14
     - as E15, and released cells on the late paths may move
     - setup -46.0 ps at SS: moves do not reach the judge's logic depth. Not kept.
   * - E17
     - as E14
     - as E15, at the tool's higher effort
     - setup -85.2 ps at SS (a higher effort is better on average, not in each run). Not kept.
   * - E18
     - as E14
     - as E15, with the late-path repair called a second time from the nearer miss
     - no change (the tool's note: the last repair came to rest). Not kept.
   * - E19
     - as E14
     - as E15, and the late-path repair may take out buffers
     - setup -0.0 ps at SS (flow), hold +10.8 ps at FF, 0 router violations. 61,132 released cells kept (4,065 resized, 2,553 moved), 3,810 added, 2,355 removed, most of them buffers of the released repair on the judge's paths. Sign-off ``--only`` frozen, equiv, slack (84 of 84), electrical (25 of 25) and clocks (44 of 44) pass; scan shift, MBIST and reset pass. The placed-design check fails keep_outs: the repair took out the released repeaters that feed three channels' lockup latches from the partitions' scan outputs, and hold repair put chains of two and three hold buffers there in their place.
   * - E20
     - as E14
     - as E19, with the released cells that feed a lockup latch held
     - setup -0.0 ps at SS (flow), hold +11.2 ps at FF, 0 router violations; the placed-design check passes (7 of 7). 61,196 released cells kept (3,547 resized, 2,652 moved), 3,639 added, 2,291 removed. Whole sign-off: 29 checks pass (bench 17 of 17, gatesim 24 of 24, coverage, mutants, frozen, equiv, slack 84 of 84, clocks, DRC, LVS, IR, power 253.0 mW, goals 7 of 7 among them); electrical fails on one pin: ``wire33662/A`` 339.3 ps at SS against 320 ps, the input of a BUFx12f repeater that the routed repair had put on a long route, driven by a BUFx2 226 um away.
   * - E21
     - as E14, with the change's registers stitched again by place once placed: from each chain's last released cell to the nearest of its new registers, and on (longest hop between them 97.2 um, against 137.8 um in name order)
     - as E20
     - setup -3.3 ps at SS (flow), hold +11.5 ps at FF. Sign-off ``--only`` slack passes (84 of 84); electrical fails on three pins of the same kind (``wire31963/A`` 335.9 ps, ``wire31968/A`` 333.1 ps). The placed-design check first failed its chain trace at a CKINVDC inverter that repair used as a repeater; the check now counts CKINVDC cells as repeaters (its 31 cases still pass), and passes 7 of 7. Scan shift passes.
   * - E22
     - as E21
     - as E20, with the repairs of limits keeping 10 % of each slew limit in hand at placement and after routing
     - setup -12.2 ps at SS (flow): a new draw of the whole repair. Not kept.
   * - E23
     - as E21
     - as E21, and then one more round of the routed repair, its repairs of limits given a 10 % slew margin; everything before it runs as in E21
     - setup -0.0 ps at SS (flow; the last round took E21's -3.3 ps to zero), hold +11.6 ps at FF. Sign-off electrical still fails on the same three pins: the routed repair calls its repair of limits only where a limit is broken, and the layout tool read 312 ps there (sign-off 336 ps). Not kept.
   * - E24
     - as E21
     - as E21, and then one more round of the routed repair with every pin held to 288 ps of slew (``set_max_transition``, ``ECO_MAX_SLEW``: 90 % of the slow corner's 320 ps); everything before it runs as in E21
     - setup -0.0 ps at SS (flow; E21's -3.3 ps taken to zero), hold +11.6 ps at FF, 0 router violations; the last round repaired 10 pins over 288 ps. 61,136 released cells kept (3,454 resized, 2,664 moved), 4,232 added, 2,351 removed. Placed-design check 7 of 7, scan shift passes. The ECO level's layout until release 1.0's top was laid out again.
   * - E25
     - E24's stage, unchanged, on release 1.0's new top (``runs/release_copy.rst``), whose RTL already holds the stale-beat mark
     - as E24
     - setup -0.0 ps at SS and FF (flow), hold +33.8 ps at SS and +6.1 ps at FF, 0 router violations, 569,389 um of signal wire. 60,076 released cells kept (3,520 resized, 2,433 moved), 3,685 added, 2,218 removed. The frozen exceptions are generated again (2,215 removed, 2,436 moved, 156 registers added). This is the ECO level's layout.

Lines from the E11 reports (E13 and E24 read alike, with the figures above):

.. code-block:: text

   ecr_top functional change: 63061 released cells kept (2866 resized, 662 moved), 3624 added, 426 removed
   ecr_top functional change: slow corner setup WNS -9.4 ps, hold WNS 38.3 ps
   ecr_top functional change: fast corner setup WNS -0.0 ps, hold WNS 11.8 ps
   ecr_top eco: fast corner, scan-mode hold WNS 14.8 ps, TNS 0.0 ps
   ecr_top routed: slow corner setup WNS -9.4 ps, TNS -65.5 ps, hold WNS 38.4 ps, TNS 0.0 ps
   ecr_top routed: 0 router violations, 586569 um of signal wire

What stands
-----------

- The change is routed again in full, not incrementally: every signal net has new wires, and the clock nets keep theirs. Routed around the released wires, the change's nets could not pass the tracker's corner in four placements (E2 to E5). A regional rip-up of the nets through that corner, with the rest kept, was not tried.
- The repair of E24 takes 2,351 released cells out (most of them buffers of the released repair on the judge's paths), sizes 3,454 in place, and legalization moves 2,664; the frozen check lists these, with the 134 new registers and the 26 new leaf buffers, in ``signoff/ecr_top_abort.frozen.toml`` (``make frozen-exceptions``, ``scripts/eco_exceptions.py``). Everything else keeps its place, and the clock tree keeps its cells and places. The change's footprint stands under the goals of ``signoff/ecr_top_abort.toml``, each with its reason. E13, on the third patch, had touched fewer cells (468 removed, 2,830 resized, 655 moved).
- The judge's paths are the reason for the repair: the abort's terms join them at the last gates, and in the RTL's synthesis estimate the patched top reads -88 to -134 ps against release 1.0's -66 ps, by draw. Each change of the RTL or of the stage's script draws the whole repair anew; from E14 to E24 the flow's worst setup after routing ranged from -97 ps to 0 ps, so a later change to the spine may need the stage's settings looked at again.
- Sign-off reads slew at the far ends of long routes up to 8 % above the layout tool (336 ps against 312 ps); the last routed round of the ECO level holds every pin to 288 ps for that reason. Release 1.0's stages keep the kit's limit.

Sign-off and checks on E25
--------------------------

``make signoff-abort`` with ``--record`` on E25 (build folder of ``69e7ee3``): ``SIGNOFF PASS ecr_top_abort: 30 passed; not applicable: antenna, rebuilt, faults, record``. ``frozen`` passes on the regenerated exceptions, and ``goals`` on 3,685 cells added, 2,215 removed, 3,523 resized, 2,436 moved and 34,485 nets rerouted. Hold at FF reads +7.9 ps (E24: +7.0 ps). The project's own checks pass but the flat check, which misses hold at FF in shift and capture by 1.8 ps on ``scan_out[2]``, as on release 1.0's new top (``runs/release_copy.rst``); it stands in ``signoff/pending``.

Sign-off and checks on E24
--------------------------

``make signoff-abort`` with ``--record`` on E24 (commit ``a686f7a``, this build folder): ``SIGNOFF PASS ecr_top_abort: 30 passed; not applicable: antenna, rebuilt, faults, record``, figures in ``runs/signoff.csv``. Lines of its report:

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed          98.8% lines, 95.2% branches
   PASS  mutants      2 of 2 items passed          93.3% caught, 85.0% in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       7 of 7 items passed          4,235 cells added, 2,347 removed, 3,459 resized, 2,668 moved, 35,178 nets rerouted
   PASS  goals        7 of 7 items passed
   PASS  slack        84 of 84 items passed        hold +7.0 ps at FF (func, shift, capture, MBIST)
   PASS  electrical   25 of 25 items passed
   PASS  clocks       44 of 44 items passed        clock-pin slew 31.8 ps at TT
   PASS  power        5 of 5 items passed          253.0 mW at TT (estimate: register files' typical view)
   PASS  ir           2 of 2 items passed          1.53% (estimate)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

The project's own checks on E24, by ``make abort-checks`` (the sign-off run above gave the parasitics):

.. code-block:: text

   scan shift: PASS (12 checks)                       chains 8 to 10 hold 1,987, 1,987 and 1,986 flops
   mbist: PASS clean, defect 29, pair 12 and 41, all 48
   reset: PASS (10 checks)                            the release 1.1 RTL from X
   placed-design check: 7 passed, 0 failed            12 chains of 1,942 to 1,987 flops, longest hop 596.6 um
   flat timing: 8 runs passed: PASS                   worst hold +7.2 ps at FF; func SS top registers +12.8 ps
   clock slew: 8 runs passed: PASS                    worst 87.0 ps against 90 ps (a register file's pin buffer, as in release 1.0)
   drop sum: 2 rails within 3%: PASS                  VDD 1.918%, VSS 2.427% at 1.25 times (estimates)

The longest scan hop, 596.6 um, is release 1.0's: the placed-design check reads the same hop on release 1.0's layout. The change's registers are stitched by place since E21; the longest hop between two of them is 97.2 um (137.8 um in name order, E20).

Hold at FF is +7.0 ps at sign-off and +7.2 ps flat, against release 1.0's +11.9 ps and E13's +11.4 ps: it meets with less in hand. The cause was not traced in this run.

Clean rebuild and release
-------------------------

- ``signoff run signoff/ecr_top_abort.toml --release`` on E24 in this build folder: ``SIGNOFF PASS ecr_top_abort: 31 passed; not applicable: antenna, rebuilt, faults`` (the record check compares the run's figures with the row of ``runs/signoff.csv``: 23 of 23).
- One ``make signoff`` from a clean checkout of ``a686f7a`` (build folder empty): ``SIGNOFF PASS ecr_partition`` (29 checks), ``SIGNOFF PASS ecr_top`` (30 checks); at ``ecr_top_abort`` 30 checks passed and the record check failed, since that commit has no row for the level yet (``runs/signoff.csv has no row for ecr_top_abort``). The routed DEF of every level is identical to this build folder's, and every figure of the ECO level's report equals E24's but the simulation time. ``make handoff`` then built the views of all three levels.
- The same checkout brought to ``35aa2e5`` (records and documents only): the project's own checks of ``make signoff`` on both releases all pass (scan shift, four-state reset, MBIST, flat timing in every mode at SS and FF, clock-pin slew, drop sum, placed-design check at each level), and ``make signoff-abort`` gives ``SIGNOFF PASS ecr_top_abort: 31 passed``, the record among them.
