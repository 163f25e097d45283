Resent beats across a release, and the views' setup uncertainty
================================================================

Release 1.0 opened a released stripe again with a resent beat of the old use. A first beat that upstream sent before it could see the release pulse, and that waited in its port's skid buffer behind beats for a busy partition, was judged after the pulse against the next use of the ID. It found the stripe IDLE, opened it and, carrying ``tlast``, completed its shard with old data; the next use's own shard was then dropped under ``SHARD_DONE`` and the stripe drained wrong parity with no flag set. The judge reads the stripe's state in the cycle in which it judges (``rtl/ecr_distributor.sv``, drop rules), and nothing marked a buffered beat that the pulse named. Release 1.1 already carried that mark.

Fix
---

- RTL (``674ee28``): each data slot of a port's buffer keeps a stale mark, set when the release pulse names the stripe of the beat it holds and cleared when the slot takes a new beat. A stale first beat cannot claim an opening and is dropped with its shard under rule 2 (``STRIPE_CLOSED``). Release 1.1's patch is regenerated against the new base and gives release 1.1's RTL byte for byte, so releases 1.1 to 1.3 keep their sources and the layouts of 1.2 and 1.3 are unchanged. Synthesis of release 1.0's top went from 34,728 cells and 9,746 registers to 35,639 and 9,754 (two marks a port); most of the cell change is remapping.
- Testbench (``85b5034``): ``release_copy`` runs after ``test=opens`` in every top bench. A resent first beat of stripe 4 is taken on port 0 at the edge where the pulse of the stripe's first use rises, or one to three edges before it, behind beats that all four ports send to partition 0, and ports 2 and 3 send the next use as soon as the bench sees the pulse. The test checks where each beat was taken, the drop under bit 1, the counters and the next use's parity. On release 1.0's RTL before the fix it fails (``BENCH FAIL: 20 errors in test release_copy``, the first at core cycle 21,992, where the egress data of stripe 4, line 14 differ from the model's); after the fix it passes, as it does on releases 1.1 and 1.3.
- Constraints (``adad52b``): the views' margin file of the 1.2 GHz grade set ``set_clock_uncertainty -hold 11`` on ``u_part*/core_clk``. An uncertainty on a pin replaces the clock's for every check clocked through it, so every setup check at the partitions' pins was made with no uncertainty, 25 ps optimistic in func and MBIST. That change gave the mode's setup uncertainty of ``core_clk`` from every clock as an inter-clock value, which the timer takes ahead of the pin's; the file now gives the hold value the same way and none on a pin (``flow/sdc/ecr_top_fast.views.sdc``). A pin value with both numbers would also have served the timer, but sign-off's ``sdc`` check then applies it to every clock of the mode (``fabric_clk`` setup 25 ps against its 60 ps limit, ``jtag_tck`` 300 ps against 600 ps in an early run). ``make view-uncertainty`` reads the uncertainty of the worst setup and hold path from each clock into the partitions' pins, in every mode, against the limits; on the old file it reads setup 0.00 ps in both modes of its case (``make view-cases``), and on ``ecr_top_fast``'s final netlist 25.00 ps in func and MBIST, 300.00 ps in shift and capture, and 11.00 ps of hold.

Layouts
-------

Release 1.0's top is laid out again from the new RTL with the unchanged flow (``make gds-top``, 7 minutes on 8 threads), and release 1.1's ECO reruns on it (``make gds-abort``, 6 minutes). The ECO now adds less logic, since the mark is already in its base. Its frozen-layout exceptions are generated again from both DEFs (``make frozen-exceptions``). The partitions and the layouts of releases 1.2 and 1.3 are unchanged: their inputs hash as before, so make keeps them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 before
     - 1.0 now
     - 1.1 before (E24)
     - 1.1 now (E25)
   * - Synthesized cells
     - 34,728
     - 35,639
     - 36,336
     - 36,345
   * - ECO footprint (added, removed, resized, moved)
     - n/a
     - n/a
     - 4,235, 2,347, 3,454, 2,664
     - 3,685, 2,218, 3,520, 2,433
   * - Router violations
     - 0
     - 0
     - 0
     - 0

Sign-off and checks
-------------------

Each level was signed off with ``--record`` in the build folder of ``69e7ee3``. Three top sign-offs at once ran out of memory three times (the sign-off process of a top grows to about 12 GB while it reads the design, and the killed ones were ``ecr_top_metal``'s and twice ``ecr_top_abort``'s), so the tops ran two at a time after that.

``ecr_top`` (R1), lines of its report:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   SIGNOFF PASS ecr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures against the row that release 1.0's clean rebuild of ``883ead6`` recorded:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``883ead6``
     - R1
   * - Synthesized cells
     - 34,728
     - 35,633
   * - Cell area at the top (um2)
     - 8,025.5
     - 7,917.5
   * - Hold slack at FF (ps)
     - +11.9
     - +9.2
   * - Wire length (um)
     - 548,401
     - 555,621
   * - Power at TT (mW, estimate)
     - 252.7
     - 252.8

The project's own checks on R1 pass but one: scan shift on 8 and 12 chains, MBIST clean, with one defect, a pair and all 48, four-state reset, latency (5, 6 and 7 cycles), clock-pin slew (87.0 ps at SS), the drop sum (VDD 1.917%, VSS 2.427% at 1.25 times) and the placed-design check. Flat timing passes 6 of its 8 sessions and misses hold by 2.4 ps at FF in shift and capture:

.. code-block:: text

   flat shift FF: setup WNS 789.0 ps, TNS 0.0 ps, hold WNS -2.4 ps, TNS -2.4 ps: FAIL
   flat capture FF: setup WNS -0.0 ps, TNS 0.0 ps, hold WNS -2.4 ps, TNS -2.4 ps: FAIL
   u_part5/second_pair[210]$_DFF_P_/CLK   204.71    (launch, through u_part5's tree)
   scan_out[2]                            280.49    data arrival time
   u_spine.u_egress.data[977]$_DFF_P_/CLK 283.39    the port budget's reference
                                           -2.36    slack (VIOLATED)

Two chains end on a partition's flop and leave through ``scan_out[2]`` and ``scan_out[4]`` with two buffers. The new clock tree brings ``u_part5``'s leaves about 79 ps ahead of the egress register that the port budget counts from. On the old layout the flat check read at least +11.9 ps of hold in these modes. Sign-off reads +9.2 ps as its worst hold and +26.5 ps on this path. The gap lies in how sign-off's timing applies the derates, not in the views, as first written here (``runs/scan_out_hold.rst``). Neither scan-mode repair session repaired hold on any output, so these paths were never repaired. The mend, and the layouts of every top made again with it, are in ``runs/scan_out_hold.rst``.

``ecr_top_abort`` (E25) gives ``SIGNOFF PASS`` (30 checks) with hold +7.9 ps at FF, and its flat check misses hold by 1.8 ps at FF in shift and capture on ``scan_out[2]`` for the same reason (``runs/abort_eco.rst``). R1 and E25 are replaced by R2 and E26 (``runs/scan_out_hold.rst``).

``ecr_top_fast`` ran into the sign-off target's two-hour time-out, beside two other tops, with 21 checks passed and none failed, ``slack`` (84 of 84 items, with the corrected margin file), ``bench`` with ``release_copy``, ``coverage`` and ``gatesim`` among them. Its flat check passes with hold +14.9 ps at FF, T11's figure, so the rebuilt layout reads as T11 did. ``ecr_top_spare`` was not signed off again. ``ecr_top_metal``'s run had passed 24 checks and failed none when these records were written, ``slack`` (84 of 84 items), ``drc`` and ``mutants`` among them, with the SDC checks, ``goals`` and ``record`` still running.

Early runs of ``ecr_top_fast``, ``ecr_top_spare`` and ``ecr_top_metal`` with the corrected file pass ``sdc``, ``constrained`` and ``exceptions``; with the file's value set on the pins instead, ``sdc`` failed on ``fabric_clk`` and ``jtag_tck`` as above.
