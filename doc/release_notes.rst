Release notes
=============

Thetford-ECR has four releases. Release 1.0 is the block at 1.0 GHz in two levels, the partition ``ecr_partition`` and the top ``ecr_top``. Release 1.1 adds the stripe abort as a functional ECO on release 1.0's routed top (level ``ecr_top_abort``). Release 1.2 is the 1.2 GHz grade of release 1.1, laid out as two levels of its own (``ecr_partition_fast``, ``ecr_top_fast``). Release 1.3 is the grade laid out again with spare cells, with ``ID`` and ``IDCODE`` corrected in metal (``ecr_partition_spare``, ``ecr_top_metal``). The measured figures against the targets are in the `README <../README.md>`__, and every run named here has its record in `runs/ <../runs/README.rst>`__.

Release 1.0
-----------

Release 1.0 is signed off at both levels. One ``make signoff`` from a clean checkout of commit ``883ead6`` rebuilt both levels from the RTL and gave ``SIGNOFF PASS`` at ``ecr_partition`` and at ``ecr_top``, and every one of the project's own checks passed on the final layouts (`runs/top_closure.rst <../runs/top_closure.rst>`__, figures recorded in `runs/signoff.csv <../runs/signoff.csv>`__). On that clean rebuild ``signoff run --release`` passes at both levels, and ``make handoff`` builds every hand-off view. That sign-off is of the layout before the stale-beat correction (section *Corrections to releases 1.0 to 1.3*). Release 1.0's present top, R2, gives ``SIGNOFF PASS`` (29 checks) and passes every one of the project's own checks, the flat check among them, in the build folder of ``1d6a490``; no ``make signoff`` from a clean checkout has run on it.

Status of release 1.0
~~~~~~~~~~~~~~~~~~~~~

Closed:

- Specification (``doc/plan.rst``, ``doc/interface.rst``), design review table (``doc/design_review.rst``) and protocol models (``make model``, ``doc/models.rst``).
- RTL of both levels at full size, testbenches at both levels with their coverage and mutant bars, and the review table's arguments for the four mutants that no port sequence can tell apart.
- Both levels routed and signed off from one clean rebuild, with the ECO stage for scan-mode hold on the routed top (``runs/top_closure.rst``).
- The project's own checks on the final layouts: scan shift, four-state reset and MBIST on the netlists, flat timing in every mode at SS and FF, clock-pin slew, the drop sum and the placed-design check. Each has bad-input cases that fail.
- Test access description with a generated chain map (``doc/test_access.rst``), integration notes with the final figures (``doc/integration.rst``) and ``make handoff``.

Open: ``signoff/pending`` holds two rows that concern every release, ``ci_time`` (CI over its 20-minute aim) and ``timing_ocv`` (a ``tool:`` row: sign-off's hold timing without on-chip variation between branches of the tree, for which the flat check stands in).

Notes on release 1.0
~~~~~~~~~~~~~~~~~~~~

- The partition's own DRC run checks a sample of its windows (the sign-off report notes which). The top's DRC reads the whole strip with the partitions' layouts merged in, so it is the run that covers the partitions' inside.
- Figures that rest on the SRAM's typical-only, abstract view are estimates: power, the drop, and paths through the SRAMs, which carry a 10% derate.
- The flow's own timing summaries print a worst slack clipped at zero (``-0.0 ps``) where every path meets.
- Thin margins: the register files' pin buffers are 3 ps under the 90 ps clock-path limit at SS. The flat check's earlier +0.9 ps of hold at ``ing2_tdata[43]`` came from its own port budgets, which counted the partitions' registers into the mean clock arrival; it now places them as sign-off does and reads +18.8 ps there (``runs/flat_timing.rst``). The partition's views agree with flat timing for hold at its pins within 8 ps at FF (``doc/integration.rst``).

The RTL is frozen at commit ``009cbf0``. Later RTL changes carry the report line, review finding or failing test behind them.

Release 1.1: stripe abort
-------------------------

Release 1.1 lets software abort one stripe a write (``STRIPE_ABORT`` at 0x020, ``ABORT_COUNT`` at 0x024). The stripe keeps its place in the release queue, its lines are read and cleared at the head like a drain, its beats are discarded, and it is released as usual. Without aborts every port behaves as in release 1.0, and release 1.0's bench tests pass unchanged on it. The partition is release 1.0's, and the change is in the spine and the AHB-Lite decode (``doc/interface.rst``, section *Stripe abort*).

The abort is a functional ECO on release 1.0's routed top. The RTL and testbench changes are patches in ``eco/``, and the ECO level ``ecr_top_abort`` is built from the released top's routed database (``make gds-abort``, `runs/abort_eco.rst <../runs/abort_eco.rst>`__).

Release 1.1 is signed off. Its layout E24, built from commit ``a686f7a``, gives ``SIGNOFF PASS`` at ``ecr_top_abort`` (30 checks, recorded in ``runs/signoff.csv``), ``signoff run --release`` passes on it, and every one of the project's own checks passes on it. One ``make signoff`` from a clean checkout of ``a686f7a`` rebuilt all three levels bit for bit (the same DEF at each level as this build folder's) and gave ``SIGNOFF PASS`` at ``ecr_partition`` and ``ecr_top``. At ``ecr_top_abort`` its 30 other checks passed, and the record check failed only because that commit holds no record row yet (the row came in the next commit). The same checkout brought to ``35aa2e5`` (records and documents only) passed every own check of ``make signoff`` on both releases and gave ``SIGNOFF PASS`` at ``ecr_top_abort`` with the record. ``make handoff`` in that checkout built the hand-off views of all three levels. Later commits change only records and documents, except the testbench's abort timing, which was corrected for other core periods (`runs/abort_phase.rst <../runs/abort_phase.rst>`__). At 1.0 ns its runs are cycle for cycle the earlier ones, and the clean rebuild of ``6cca990`` gave ``SIGNOFF PASS`` at ``ecr_top_abort`` with the same figures (bench 17 of 17, gate-level 24 of 24, mutants 93.3% and 85.0%).

The release 1.1 figures are from run E24 of the ECO level, built in this build folder from commit ``a686f7a`` on release 1.0's layout as ``make`` rebuilt it, and signed off with ``--record`` (``SIGNOFF PASS``, 30 checks) and with ``--release`` (``SIGNOFF PASS``, 31 checks). The clean rebuild of ``a686f7a`` reproduced the same layouts and the same sign-off figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
     - Run
   * - Cells of the top
     - 63,487 placed
     - sign-off's frozen check: 4,235 added, 2,347 removed, 3,459 resized, 2,668 moved, each under its goal; 134 new flops on chains 8 to 10 (1,942 to 1,987 flops a chain)
     - E24 sign-off, ``runs/abort_eco.rst``
   * - Clock tree
     -
     - 26 new leaf buffers for the new registers, on released leaves' input nets; no released tree cell changed
     - E24, sign-off ``frozen``
   * - Nets rerouted
     -
     - 35,178 nets whose wires changed (every signal net was routed again from a new global route; clock wires kept)
     - E24 sign-off
   * - Setup at SS
     - sign-off passes in every mode (its figure reads 0 ps where the spine latches borrow); flat, top registers +28.1 ps
     - sign-off passes in every mode (84 of 84 items); flat, top registers +12.8 ps
     - E24 sign-off, flat check
   * - Hold at FF
     - +11.9 ps; flat +11.9 ps
     - +7.0 ps; flat +7.2 ps
     - E24 sign-off, flat check
   * - Slew
     - every limit met
     - every limit met (25 of 25); the ECO's last routed round holds pins to 288 ps
     - E24 sign-off
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - E24 sign-off
   * - Tests on the 1.1 RTL
     -
     - bench 17 of 17, gate-level 24 of 24; 98.8% lines, 95.2% branches; mutants 93.3%, control 85.0%
     - E24 sign-off
   * - Power (TT, workload)
     - 252.7 mW
     - 253.0 mW (estimate, SRAM typical view)
     - E24 sign-off
   * - Static IR drop, top, VDD / VSS
     - 1.11% / 1.53%; drop sum 1.918% / 2.427% at 1.25 times
     - 1.12% / 1.53%; drop sum 1.918% / 2.427% at 1.25 times (estimates)
     - E24 sign-off, drop sum
   * - Clock-pin slew
     - 30.8 ps at TT; every pin 87.0 ps or less at SS
     - 31.8 ps at TT; every pin 87.0 ps or less at SS
     - E24 sign-off, clock-slew check
   * - Scan, MBIST, reset, placement
     - pass
     - scan shift on all 12 chains, MBIST through the TAP (clean, one defect, a pair, all 48), four-state reset of the 1.1 RTL, placed-design check 7 of 7
     - E24, ``make abort-checks``

The ECO flow, its 24 runs and why each was taken are in ``runs/abort_eco.rst``, with the routed layout of E24 (``runs/ecr_top_abort_route.png``). In short: the change's logic hangs on the tracker's 48 stripe states, in the most crowded corner of the spine. Routed around the released wires its nets could not pass that corner, so every signal net is routed again from a new global route (the incremental route was tried in four placements and left 170 to 640 markers). The judge's paths, which the abort lengthens, need the repair to work on released cells too: it sizes them in place, may take released repair buffers out of the late paths (not those that feed the channels' lockup latches), and legalization moves their neighbours. The change's registers are stitched onto chains 8 to 10 by place once placed. A last routed round holds every pin to 288 ps of slew, because sign-off read up to 336 ps at the far ends of long routes where the layout tool read 312 ps. The frozen check lists exactly the removed, moved and resized cells and the new registers and leaf buffers (``signoff/ecr_top_abort.frozen.toml``, written by ``make frozen-exceptions``), and keeps everything else; the goals of ``signoff/ecr_top_abort.toml`` bound the change's footprint, each with its reason.

Status of release 1.1
~~~~~~~~~~~~~~~~~~~~~

- Closed: the specification (``doc/interface.rst``), its review (rows A1 to A13 of ``doc/design_review.rst``; A13, found by the bench, is fixed in the RTL patch), the protocol model of the abort (``models/abort.m``, ``doc/models.rst``), the RTL and testbench patches (``eco/``), the ECO level (``make gds-abort``), its sign-off (``SIGNOFF PASS``, recorded; ``--release`` passes), and on its layout every one of the project's own checks (``make abort-checks``): scan shift, MBIST, four-state reset, flat timing in every mode at SS and FF, clock-pin slew, the drop sum and the placed-design check.
- Present layout: E26, the ECO rerun on R2 (section *Corrections to releases 1.0 to 1.3*). It gives ``SIGNOFF PASS`` (30 checks, ``frozen`` and ``goals`` among them: 3,801 cells added, 2,061 removed, 4,094 resized, 2,432 moved, 34,072 nets rerouted), with hold +7.3 ps at FF, and every own check passes on it, the flat check with hold +7.7 ps at FF.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the two rows that concern every release stand in ``signoff/pending`` (``ci_time``, ``timing_ocv``). Weaknesses, listed and not mended:

- The discard's wait for written beats cannot be seen at the ports, so a fault there is not caught by the bench (the mutant survivors of the control logic are argued in ``doc/design_review.rst``).
- The bench's reference model ends a record of an aborted stripe by the acceptance edge of its first beat, where the RTL follows the interface note's judging cycle; the two differ only for a first beat of an aborted stripe held behind a waiting beat until the release pulse, which the bench does not generate (``release_copy`` makes that case for a drained stripe, where the two agree).
- Each change of the RTL or of the ECO stage's script draws its repair anew: the flow's worst setup after routing ranged from -97 ps to 0 ps over E14 to E24. The change touches more released cells than E13 did, within its goals.
- Hold at FF has 7.3 ps in hand at sign-off (E26) against release 1.0's 10.8 ps (R2), and 7.7 ps in the flat check against 10.6 ps; the cause was not traced.
- The change is routed again in full, not incrementally as first planned (see ``runs/abort_eco.rst``).
- The flat check narrows the register list of the sign-off installation's clock-arrival constraints procedure by hooking it, and fails if that procedure changes.

Release 1.2: the 1.2 GHz grade
------------------------------

Release 1.2 is release 1.1's function with ``core_clk`` at 1.2 GHz (0.8333 ns, 25 ps setup uncertainty) in the func and MBIST modes. It is laid out as two levels of its own beside the released ones, which ``make`` still rebuilds unchanged: ``ecr_partition_fast`` from release 1.0's partition RTL, and ``ecr_top_fast``, a full implementation of release 1.1's top with the timing patch ``eco/fast/rtl.patch`` (``make gds-top-fast``, `runs/fast_grade.rst <../runs/fast_grade.rst>`__, ``doc/plan.rst`` section *Speed grade at 1.2 GHz*).

Release 1.2's present top is T12, laid out again for the scan outputs' hold repair; it gives ``SIGNOFF PASS`` with the corrected margin file (section *Corrections to releases 1.0 to 1.3*). The rest of this paragraph is of T11. Release 1.2 was signed off from commit ``6cca990``. One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of that commit rebuilt all five levels, each DEF identical to the build folder's (layout T11), and gave ``SIGNOFF PASS`` at ``ecr_partition``, ``ecr_top``, ``ecr_top_abort``, ``ecr_partition_fast`` and ``ecr_top_fast``. Every own check of the project, the latency check included, passed on all three releases in that run. On that rebuild ``signoff run --release`` passes at ``ecr_partition_fast`` (29 checks) and ``ecr_top_fast`` (30 checks), and ``make handoff`` builds the grade's views. Later commits change records and documents only.

Until then the grade stood open on two bench runs, ``test=abort`` and ``test=abort_race``, and the gate-level, coverage and mutant runs that need them. The release 1.1 testbench planned an abort's cycle with two core cycles a fabric cycle, true only at 1.0 ns, and failed at 0.8333 ns on release 1.1's RTL as on the grade's. The testbench now predicts every edge from the clocks as simulated and measures the abort's latency at every phase of the core clock against the fabric clock (`runs/abort_phase.rst <../runs/abort_phase.rst>`__, row G21 of ``doc/design_review.rst``). At 1.0 ns its runs are the earlier ones cycle for cycle, so release 1.1's sign-off is unchanged. The earlier clean rebuilds of ``5fb0a9d`` and ``aff9fb2`` gave the same DEFs and layout figures.

The release 1.2 figures are from the clean rebuild of commit ``6cca990`` (layout T11; the rebuilds of ``5fb0a9d`` and ``aff9fb2`` gave the same DEFs and figures), signed off with ``--record`` (``runs/signoff.csv``), unless the README's row names another run. Figures that rest on the SRAM's typical-only view (power, drop, paths through the SRAMs) are estimates.

.. image:: ../runs/ecr_top_fast_route.png
   :alt: Routed fast top, layout T11
   :target: ../runs/ecr_top_fast_route.png

The routed layout of the grade's top, T11 (`runs/ecr_top_fast_route.png <../runs/ecr_top_fast_route.png>`__). Its drop map is in `runs/fast_grade.rst <../runs/fast_grade.rst>`__.

What the grade changed, and why:

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Why (report line)
   * - ``code_k`` read by the judge as a registered mask of the shards below k, loaded with ``code_k`` at the CODE write
     - ``eco/fast/rtl.patch``, ``ecr_regs.sv``
     - the judge from ``u_regs.code_k`` read +12.8 ps at 1 GHz, about -149 ps at 0.8333 ns (flat check of release 1.1)
   * - every ingress input into a port slot register first; four-entry buffer; ``tready`` from registers alone
     - ``ecr_ingress.sv``
     - ingress inputs +92.0 to +125.5 ps at 1 GHz, about -37 to -70 ps at 0.8333 ns
   * - ``ing_release_valid``/``_stripe`` from copies of the egress release registers
     - ``ecr_egress.sv``
     - ingress outputs +103.3 ps at 1 GHz, about -59 ps at 0.8333 ns
   * - egress slice of two entries; ``egr_tready`` reaches only pointers and valid bits; the drain counts the slice's second entry
     - ``ecr_egress.sv``, ``ecr_drain.sv``
     - ``egr_tready`` +46.6 ps at 1 GHz; a slice loading its output register under ``egr_tready`` read -14.9 and -5.6 ps after routing (T2, T3)
   * - partition synthesized under release 1.0's constraints
     - ``Makefile``
     - mapped at 0.8333 ns the outline would have grown to 7,939.7 um2 against 7,902
   * - partition M3 straps every 3.6 um
     - ``flow/ecr_partition_fast.mk``
     - drop VDD 0.647% against the 0.52% share (P1)
   * - core side of the AHB-Lite slave in a box of the spine
     - ``flow/ecr_top_fast.mk``, ``flow/scripts/top_macros.tcl``
     - response words placed 170 um from the register block, -58.5 ps after routing (T1)
   * - repairs aim 15 ps past the clock
     - ``flow/ecr_top_fast.mk``
     - routed -14.9 ps with no margin (T2)
   * - views written from sign-off's extraction; sign-off times them with an early derate of 0.92 and 3 ps more hold uncertainty
     - ``flow/ecr_partition_fast.mk``, ``flow/scripts/extract.tcl``, ``flow/sdc/ecr_top_fast.views.sdc``
     - the layout tool's extraction read 8.6% more wire capacitance, and the views read hold up to 5.9 ps (FF) and 13.8 ps (SS) better than flat in one timer (T10); from sign-off's extraction, at most 2.5 and 2.8 ps (T11)
   * - the final stage routes again the nets that remaining router markers name
     - ``flow/scripts/final.tcl``
     - 3 markers at a macro pin (P1)
   * - tree buffers whose loads all lie in one region join it
     - ``flow/scripts/cts.tcl``, ``flow/ecr_top_fast.mk``
     - fabric-clock leaves legalized 115 um from their registers, 82.5 ps of slew at TT against 60 ps (T5 sign-off)

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the two rows that concern every release stand in ``signoff/pending`` (``ci_time``, ``timing_ocv``). The rows that stood there until the testbench was corrected named ``ecr_top_fast``'s bench runs ``test=abort`` and ``test=abort_race``, their four gate-level runs, coverage and mutants. The clean rebuild of ``6cca990`` ran each of them and passed: bench 17 of 17, gate-level 24 of 24, 98.8% of lines and 95.2% of branches, mutants 90.0% and 85.0% (control) at 0.8333 ns.

Weaknesses, listed and not mended:

- The views' margin (early derate 0.92, and 3 ps of hold uncertainty with the mode's setup uncertainty on every check that ``core_clk`` captures, those at the partitions' pins among them) is read by sign-off and the hand-off constraints, not by the layout's repairs. An earlier, larger margin (0.85 and 15 ps) put into the flow (T6, T7) redrew the hold repair and the top missed setup on the ingress inputs; the smaller one was not tried there.
- The repair redraws with any change of constraints or scripts (T4, T6, T7 in ``runs/fast_grade.rst``); the ingress port slots take pin inputs straight into registers, and their hold buffers are what a redraw moves.
- The top's VSS drop has 0.046% left against its share (1.834% of 1.88%); the sum at 1.25 times the workload is within 3% with little to spare.
- The partition is synthesized under release 1.0's constraints, so that its outline stays the released one; the layout's repairs meet the faster clock.
- The latency check sends one single-beat shard at a time on an idle unit; latency under contention (a beat waiting behind others at its port or lane) is not measured.
- The MBIST netlist runs took a copy of the MBIST bench with its core clock at 1.2 GHz, made by ``make`` with ``sed`` and checked to have changed exactly that line. Mended: the bench takes its core period from ``+period_ns``, and the copy is gone (``runs/abort_phase.rst``).
- The testbench measures the abort's latency and the register write's, since ``interface.rst`` gives none. An abort that is late as a whole, its check, response and drops all one cycle later, would be measured and pass; only a part of the abort out of step with the rest fails (a seeded late drop at the ports failed ``test=abort_race``).
- The testbench lists the phases between the clocks from the 4,096 fabric edges after its first measurement. At a core period whose phases recur more slowly a later abort could meet a phase that was not measured; the testbench then fails the run rather than guess.
- The views read hold up to 2.0 ps (FF) and 2.5 ps (SS) better than flat in one timer even from sign-off's extraction; the margin covers it, and the rest of the split (the top's slew at the pins against the views' tables) was not measured.
- The layout tool's timer, in which the flat check runs, lowers a gate's early delay where its inputs switch together, and sign-off's timer does not: on the egress buffer's AO32x1 muxes sign-off reads hold up to 6.3 ps (FF) and 11.3 ps (SS) better than the flat check. The flat check is the stricter of the two there, and passes.
- The views of releases 1.0 and 1.1 stay written from the layout tool's extraction (7.4% more wire capacitance than sign-off's on the released partition), so they read hold at their pins better than it is; those releases' flat checks pass.

Release 1.3: spare cells and a metal fix of ID and IDCODE
---------------------------------------------------------

Release 1.3 mends two faults of the made releases. No layout held a spare cell, so a fault found after the base layers were made could only be mended with a full new mask set. Releases 1.0, 1.1 and 1.2 also all read ``ID`` 0x0EC7_0100 and ``IDCODE`` 0x1EC7_0001 although their chains differ, so a tester could not choose a part's scan patterns from its ``IDCODE``. Release 1.3 lays the 1.2 GHz grade out again with spare cells, and then corrects ``ID`` to 0x0EC7_0130 and ``IDCODE`` to 0x2EC7_0001 (version 2) in metal on that layout, as a fault found after tapeout would be mended. Function, ports, clocks, budgets, outline, floorplan and chains are release 1.2's, apart from the spare flops on the chains. The earlier releases keep their values, since their masks are made (``doc/interface.rst``, *Identity of each release*).

.. list-table::
   :header-rows: 1

   * - Level
     - What it is
     - Built from
     - Target
   * - ``ecr_partition_spare``
     - the grade's partition with spare cells
     - release 1.2's partition RTL and constraints
     - ``make gds-partition-spare``
   * - ``ecr_top_spare``
     - the grade's top with spare cells, the base layers of release 1.3
     - release 1.2's top sources (release 1.1's RTL with the grade's timing patch)
     - ``make gds-top-spare``
   * - ``ecr_top_metal``
     - ``ID`` and ``IDCODE`` corrected in metal on ``ecr_top_spare``'s routed layout
     - ``ecr_top_spare``'s sources with ``eco/metal/rtl.patch``
     - ``make gds-top-metal``

Release 1.3 is ``ecr_top_metal`` with six copies of ``ecr_partition_spare``. ``make handoff`` writes their views into ``build/handoff/ecr_partition_spare/`` and ``build/handoff/ecr_top_metal/``, and the chain map into ``build/handoff/doc/chain_map_release_1_3.rst``. ``ecr_top_spare`` has a sign-off configuration of its own but is not handed off. Releases 1.0, 1.1 and 1.2 keep their levels, which ``make`` rebuilds unchanged.

Spare cells
~~~~~~~~~~~

The provision was sized from the grade's cell counts and logic areas before the fix was drawn (``doc/plan.rst``, section *Spare cells and metal fixes (release 1.3)*). Each cluster holds 14 RVT cells, one scan flop among them, and the clusters stand on an even grid over each logic area. They are placed after global placement, join the placement group of their region, and are legalized where they stand and fixed. The spare flops are stitched by location onto chains of their own clock. Their integration is described in ``doc/integration.rst``, section *Release 1.3*.

.. list-table:: Placed-design check on the final layouts (8_final)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Spare flops
     - Worst drift
     - Worst reach
     - Chains, flops each
   * - partition
     - 14
     - 196
     - 14
     - 0.50 um
     - 15.7 um
     - 286 to 287 (285 in release 1.2)
   * - top
     - 51
     - 714
     - 51 (47 on ``core_clk``, 4 on ``fabric_clk``)
     - 0.65 um
     - 18.5 um
     - 2,092 to 2,097 (2,080 to 2,082)

The check leaves out the channels, the pin channels and the top's west margin. Drift is bounded at 3 um and reach at 20 um. A first layout of the top put four rows of clusters in the spine without its 2 um gaps, and repair buffers in the gap beside ``u_part3`` stood 20.0 um from a cluster, so the check failed. The spine now takes five rows over its full width.

The metal fix
~~~~~~~~~~~~~

``eco/metal/rtl.patch`` sets the two constants in the RTL, and the level synthesizes the patched copy. On the layout, the read data registers ``ahb_hrdata[4]`` and ``[5]`` must load 1 on an ``ID`` read instead of 0, and the ``IDCODE`` capture must load 0 into ``data_shift[28]`` and 1 into ``data_shift[29]`` (the MBIST status shares those flops). ``eco/metal/cones.txt`` rebuilds these four cones from spare cells of the east column, and the metal stage (``scripts/metal_eco.py``) takes the nearest free spare of each master, moves its pins from the cluster's low tie onto the cone's nets and moves the four registers' data inputs onto the new gates. The new next state of bits 4 and 5 is the old one OR the ``ID`` read: an AO22 with the old next state on both B inputs for bit 4, and an AOI21 with an inverter for bit 5, whose nearest free AO22 lay 35 um away. The ``ID`` read and the ``IDCODE`` capture are taken from nets that the base already has (the decode that loads bit 8 of the old ``ID``, and the capture select of the old ``IDCODE``'s one bits), found by simulating the base netlist against the synthesized patched RTL. The cone list names them as the base's synthesis does, and it carries the base DEF's SHA-256, so the stage stops on any other base.

.. list-table:: Spares taken (``build/flow/ecr_top_metal/reports/metal_change.rpt``)
   :header-rows: 1

   * - Gate
     - Spare
     - Distance from its register
   * - ``ahb_hrdata[4]``, AO22
     - ``spare_column02_ao22x1_0``
     - 11.9 um
   * - ``ahb_hrdata[5]``, AOI21
     - ``spare_column03_aoi21x1_0``
     - 8.7 um
   * - ``ahb_hrdata[5]``, inverter
     - ``spare_column03_invx1_0``
     - 6.6 um
   * - ``data_shift[28]``, AO22
     - ``spare_column00_ao22x1_0``
     - 14.1 um
   * - ``data_shift[29]``, inverter
     - ``spare_column00_invx1_0``
     - 14.2 um
   * - ``data_shift[29]``, NAND2
     - ``spare_column00_nand2x1_0``
     - 14.3 um

The change touches 16 nets: the 7 base nets that gain or lose a pin (``_20174_``, ``_23372_``, ``_23374_``, ``_23380_``, ``_39102_``, ``_39136_``, ``_39138_``), the low ties of clusters ``column00``, ``column02`` and ``column03``, and the outputs of the 6 spares (``metal_id4``, ``metal_id5_n``, ``metal_id5``, ``metal_code28``, ``metal_code29_n``, ``metal_code29``). Each is routed again in full, alone, among the base's wires, and the router's wires are put back into the base's DEF. In this base the ``ID`` read's decode (``_23380_``) runs on M5 to a repair buffer 43 um south of it, and the old next state of ``data_shift[28]`` on M6, so the masks M1 to M6 and V1 to V5 change. V6, M7, V7, M8, V8, M9 and V9 are held, and ``signoff/ecr_top_metal.toml`` lists them under ``[frozen]`` ``layers``. A first cone list, drawn on an earlier build of the base, needed only M1 to M4; the base was rebuilt after the scan and spine corrections below, and its synthesis and repairs named and routed these nets otherwise.

A spare tie whose output is open in the base counts as an added cell in sign-off's frozen figures. The fix therefore takes its constants from the low ties and from the cones themselves, and uses no high tie.

Status of release 1.3
~~~~~~~~~~~~~~~~~~~~~

Release 1.3's present layouts are S5 and M5, laid out again for the scan outputs' hold repair (section *Corrections to releases 1.0 to 1.3*, where their sign-off is given). The rest of this paragraph is of S4 and M4. Release 1.3 was built from ``06e87d3`` (layouts S4 and M4). In this build ``ecr_partition_spare`` passes its 28 checks and ``ecr_top_spare`` and ``ecr_top_metal`` their 29 each, all but the record, and every one of the project's own checks passes on both new top levels (``make spare-checks``, ``make metal-checks``). One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``61c54b3``, which changes only the order of the sign-off chains after ``06e87d3``, rebuilt all eight levels with every DEF identical to this build's. When these notes were written it had given ``SIGNOFF PASS`` at ``ecr_partition``, ``ecr_partition_fast``, ``ecr_partition_spare`` (28 checks each), ``ecr_top``, ``ecr_top_fast`` and ``ecr_top_spare`` (29 each) and ``ecr_top_abort`` (30), while ``ecr_top_metal`` was still being signed off and the own checks of that run had not started. Its last verdict, its own checks and its wall time are therefore not recorded, and release 1.3 is not yet signed off from a clean run. The rows of ``runs/signoff.csv`` for ``ecr_partition_spare`` and ``ecr_top_spare`` come from that run; ``ecr_top_metal`` has no row yet. A first clean run with five tops signed off at once ran out of memory and was stopped. CI (``.ci/run``, empty HOME) passed on ``61c54b3`` in 1,454 s, beside the clean run.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Why
   * - spare clusters placed on a grid after global placement, each in its region's group, legalized where it stands and fixed; every master looked up in the libraries read
     - ``flow/scripts/spare_scan.tcl``, ``flow/ecr_partition_spare.mk``, ``flow/ecr_top_spare.mk``
     - no layout held a spare cell; review rows B2 and B5
   * - one scan flop a cluster, data tied, on its area's clock, stitched by location
     - ``flow/scripts/spare_scan.tcl``
     - every earlier change needed new registers; review row B3
   * - a flop that ended a chain before the chains are stitched again gets a net for its output
     - ``flow/scripts/scan_chains.tcl``
     - the spare levels stitch the chains twice, and a flop that ended a chain moved inside another; a first correction kept every old tail net, which left the partition's tie buffers on nets named as the scan outputs, and sign-off's netlist made them fight (equivalence and gate-level simulation failed)
   * - a router marker beside a macro pin is routed again with the nets of the pins within 2 um of it
     - ``flow/scripts/final.tcl``
     - the wires of neighbouring pins can take the marked pin's way out
   * - reach of every logic cell, drift, mix, group and clock of each cluster, with cases that fail
     - ``scripts/check_placed.tcl`` (rule ``spares``), ``tests/cases/placed/``
     - review rows B2 and B3
   * - ``ID`` 0x0EC7_0130 and ``IDCODE`` 0x2EC7_0001
     - ``eco/metal/rtl.patch`` (``ecr_ahb_bridge.sv``, ``ecr_tap.sv``)
     - releases 1.0 to 1.2 read the same values with different chains
   * - the reference ``ID`` and ``IDCODE`` of the top bench's model and the MBIST netlist bench
     - ``eco/metal/tb.patch`` (``ecr_ref_pkg.sv``, ``mbist_netlist_tb.sv``)
     - the benches check the values that release 1.3 reads
   * - the four changed cones, rebuilt from six spares
     - ``eco/metal/cones.txt``
     - the change in metal only
   * - the metal stage: spares rewired in the base's DEF, touched nets routed alone among the base's wires, wires spliced back, router markers counted over the full design; only a spare whose output is still open is taken
     - ``scripts/metal_eco.py``, ``flow/scripts/metal_route.tcl``, ``flow/scripts/metal_final.tcl``, ``Makefile``
     - a metal-only change; a rehearsal took a spare that the fix already used (``runs/spare_rehearsals.rst``)
   * - route layers M2 to M6, pins on M1
     - ``flow/ecr_top_metal.mk``
     - the touched nets run on M1 to M6 in the east column
   * - held masks V6 to V9 and M7 to M9 under ``[frozen]`` ``layers``; goals on cells and on ``nets_rerouted`` (16)
     - ``signoff/ecr_top_metal.toml``
     - review row B1
   * - the three levels, their sources, checks (``make spare-checks``, ``make metal-checks``), sign-off chains, hand-off views and chain map
     - ``Makefile``, ``designs/ecr_partition_spare.json``, ``designs/ecr_top_spare.json``, ``designs/ecr_top_metal.json``, ``signoff/ecr_partition_spare.toml``, ``signoff/ecr_top_spare.toml``
     - release 1.3 is built, checked and handed off as the other releases are

What release 1.3 proves
~~~~~~~~~~~~~~~~~~~~~~~

The fix proves the spares and the metal stage on a real change in the east column, on slow clocks where the column has room: six spares within 14.3 um of their registers, 16 nets routed again, no cell added, removed, resized or moved, 7 masks held, and the layout proved equal to the patched RTL.

The bench sees the change. The release 1.2 bench, run on release 1.3's RTL, fails in the tests that read ``ID`` or ``IDCODE`` and in no other:

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.2 bench on release 1.3's RTL
   * - ``test=fabric_reset +then=config``
     - fails, 2 errors: register 000 reads 0ec70130, expected 0ec70100
   * - ``test=core_reset``
     - fails: ``ID`` wrong during the core reset, and ``IDCODE`` reads 2ec70001, expected 1ec70001
   * - ``test=resets_together``
     - fails: 3 ``IDCODE`` and 2 ``ID`` errors
   * - ``test=mbist``
     - fails: 3 ``IDCODE`` errors
   * - ``test=mbist_defect``
     - fails: 1 ``IDCODE`` error
   * - ``test=workload``, ``random``, ``drops``, ``backpressure``, ``opens``, ``abort``, ``abort_race``
     - pass

The converse holds too: release 1.3's bench on ``ecr_top_spare``'s RTL fails in the same five tests with the same errors the other way round (``register 000 reads 0ec70100, expected 0ec70130``, ``IDCODE reads 1ec70001, expected 2ec70001``), and passes the others. The MBIST netlist bench sees the change on the final netlists: release 1.2's bench on ``ecr_top_metal``'s netlist and release 1.3's on ``ecr_top_spare``'s each fail exactly the two ``IDCODE`` checks in all four MBIST runs, and release 1.3's passes on ``ecr_top_metal``'s. These were scratch runs (sign-off's bench check with the other bench, and the MBIST check with the other bench file), recorded in ``runs/metal_fix.rst``.

What it does not prove
~~~~~~~~~~~~~~~~~~~~~~

The claim is narrowed to a fix in the uncrowded east column on slow clocks. Two harder places were rehearsed on the final base layouts in scratch runs that ship nothing (``runs/spare_rehearsals.rst``): a pair of spare inverters put into two nets in the tracker's corner of the spine, the most crowded part of the spine (in release 1.1 routing round fixed metal there left hundreds of markers), and the same inside ``ecr_partition_spare``. All three routed on M2 to M4 and changed M1 to M4 and V1 to V3, with no router marker in the router's window or over the full design and no other net changed. They were not timed, proved equal or signed off, and a change of many nets at once in the tracker's corner was not tried. A fix inside a partition changes all six copies, so the partition's views would have to be written again and the top's timing read again with them, which the rehearsal did not do.

Release 1.3's fix uses no spare flop, so a fix that rewires one into a new register is not proved. The ``hrdata`` cone also ends the crossing from the core side's held read data, bounded at 833 ps, so its spare gates add to a path that is not on a slow clock. That path is read by sign-off's timing of ``ecr_top_metal``.

Weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- On S4, eleven buffers in the top's west margin (5 of the clock tree, 6 of the repair) had no cluster within 20 um; on S5 they were not counted again. They lie 24 to 84 um from the nearest one, and the placed-design check leaves the west margin out, so it does not fail on them.
- The top's worst reach is 18.5 um against the 20 um bound.
- A partition chain gets up to two spare flops where the plan allowed one. The chains stay within the 5% balance.
- The router's window held the other nets' wires first as separate rectangles, a wire, via pad or patch each. The router then read corner and line-end spacing against edges inside one merged shape, which gave 2 false markers in an earlier tracker rehearsal, and on release 1.3's own fix it left 2 real markers at a pin that it could not reach cleanly. Mended in the stage: each layer's blockages are merged into whole shapes, and the fix then routed with no marker.
- Each spare taken pulls its cluster's whole low tie net into the change, so that net is routed again in full and counts among the rerouted nets (three in release 1.3).
- Every touched net is routed again in full, so a fix changes every mask that the touched nets' old wires use. In release 1.3 two old wires reach M5 and M6, so six metals change where the new wires alone would have needed four. Keeping an old wire and adding a branch would hold more masks; the stage does not do that.
- A spare tie whose output is open in the base counts as an added cell in sign-off's frozen figures, so a fix cannot take a constant 1 from a cluster's high tie without breaking the goal of no added cell.
- A second fix could take a spare that the first one uses. In a rehearsal on ``ecr_top_metal``'s layout the stage took ``spare_column00_invx1_0`` again and left ``metal_code29_n`` without a driver, which routing and the marker count do not see. Mended in the stage: only spares whose output is still open are taken.
- ``test=abort_ports`` makes a case that the locked reference model reads otherwise than the RTL and ``interface.rst``. In the grade a first beat accepted at the edge before the release pulse's is judged in the pulse cycle, and the RTL drops it with its shard, as row A13 of the design review settles; the model ends the record at the release and opens the ID again. The test therefore checks the unit there by its own expectations and resets the core before it goes on. The model sits in the locked testbench, so it is not corrected in this release.
- The cone list names base nets as the spare-cell base's synthesis named them. A base rebuilt with another synthesis needs the list drawn again.
- The cone list is written from the base's netlist, not derived by a tool from the patched RTL. Only sign-off's equivalence check against the patched RTL shows the metal stage's result right.

Corrections to releases 1.0 to 1.3
----------------------------------

Four faults were found after release 1.3 and mended in one change of the layouts that need it (``runs/release_copy.rst``, ``runs/scan_out_hold.rst``).

- Release 1.0 opened a released stripe again with a resent beat of the old use. A first beat accepted before the stripe's release pulse and held in its port's skid buffer behind beats for a busy partition was judged after the pulse against the next use, opened it and completed its shard with old data, so the next use drained wrong parity. Release 1.0's RTL now marks every beat that its buffer holds at the edge that samples the pulse, and drops such a first beat with its shard under rule 2 (``STRIPE_CLOSED``), the rule that releases 1.1 to 1.3 already held. Releases 1.1 to 1.3 keep their RTL byte for byte (release 1.1's patch is regenerated against the new base). Every top bench runs ``release_copy`` after ``test=opens``. It fails on release 1.0's RTL before the change.
- The views' margin file of the 1.2 GHz grade set hold uncertainty alone on the partitions' clock pins, which replaced the clock's setup uncertainty there, so every setup check at those pins in the sign-off of releases 1.2 and 1.3 and in their hand-off constraints was made without the 25 ps. The file now gives the mode's setup uncertainty of ``core_clk`` and 11 ps of hold uncertainty from every clock to ``core_clk``, and none on a pin, and ``make view-uncertainty`` holds the uncertainty at those pins to the limits in every mode and fails on an object or clock pair given only a setup or only a hold value. The 3 ps of added hold uncertainty now also fall on the top's own checks that ``core_clk`` captures. The layouts do not read the file.
- CI ran the benches and early checks of releases 1.0 and 1.1 only. It now runs the bench of every top release and the early check of all eight levels. It took 31 minutes on the last landing against its 20-minute aim (``signoff/pending``, ``ci_time``).
- No scan-mode repair session repaired hold on the scan outputs: both left every output out, and the scan outputs are false paths in the mission modes. Release 1.0's new top missed hold at FF in the flat check by 2.4 ps on ``scan_out[2]`` and ``scan_out[4]``. Both sessions now repair the scan outputs, and every top level is laid out again with it: release 1.0's top (R2), release 1.1's ECO on it (E26, with its frozen exceptions generated again), the grade's top (T12), release 1.3's spare-cell base (S5) and its metal fix on that base (M5, the cone list naming the new base). The partitions are unchanged.

Releases 1.2 and 1.3 keep their sources; their layouts changed for the scan outputs only. The figures in the sections above that name T11, S4 and M4 are of the layouts before this change; the README gives those of T12, S5 and M5.

No ECO script or patch became unneeded: release 1.1's ECO stage and release 1.3's metal stage run as before, on the new release 1.0 top and on the new spare-cell base.

Sign-off's hold timing does not apply the constraints' derates as on-chip variation between branches of the tree: on R1 it read +26.5 ps on ``scan_out[2]``, where the flat check read -2.4 ps (``signoff/pending``, ``timing_ocv``, a ``tool:`` row). The project's flat check, which applies them, stands in for it and passes on every release.

Sign-off after the corrections, level by level with ``--record`` in the build folder of ``1d6a490`` (the README's table gives each level's figures): ``ecr_top`` (R2, 29 checks), ``ecr_top_abort`` (E26, 30), ``ecr_top_fast`` (T12, 29), ``ecr_top_spare`` (S5, 29) and ``ecr_top_metal`` (M5, 30) give ``SIGNOFF PASS``, the last three with the corrected margin file, and every one of the project's own checks passes on all five. The partitions' layouts are those of the build of ``69e7ee3``; signed off again at ``86c1640``, each gives ``SIGNOFF PASS`` (28 checks). S5's first sign-off failed ``lvs`` on a short between a top wire and a partition's own wire inside one of the partition's pin openings, which the view leaves open and does not show; the final stage now routes such top nets again with the partition's wires as obstructions (``scripts/opening_intruders.py``, ``runs/scan_out_hold.rst``), which moved that one net, and the metal stage fails on such a wire. No ``make signoff`` ran from a clean checkout of these commits.

Weaknesses of these corrections, listed and not mended:

- The partitions' views still open M5 and M6 over the partition's own wires in the pin openings, so the top's router can still lay a wire there. The final stage finds such wires after routing and routes their nets again; the router does not see the partition's wires while it routes the top.
- The pin-opening check reads regular and special wires of the partition's DEF on M5 and M6; a partition that used other layers at its south edge would need them named (``--layers``).
- Sign-off's hold figures at the top's ports are read without on-chip variation between branches of the tree (``timing_ocv``). The flat check is the only measure of those paths with it.
