Release 1.3 metal fix
=====================

Release 1.3 corrects ``ID`` to 0x0EC7_0130 and ``IDCODE`` to 0x2EC7_0001 on the routed spare-cell top (``runs/spare_base.rst``) in metal only. ``eco/metal/rtl.patch`` changes the two constants and the level ``ecr_top_metal`` synthesizes the patched RTL, which sign-off's equivalence check holds the layout to. On the layout four registers change their next state: ``u_ahb_bridge.ahb_hrdata[4]`` and ``[5]`` load 1 instead of 0 on an ``ID`` read, and the ``IDCODE`` capture loads 0 into ``u_test_access.u_tap.data_shift[28]`` and 1 into ``[29]``. The metal stage (``make gds-top-metal``, ``scripts/metal_eco.py`` with ``flow/scripts/metal_route.tcl`` and ``metal_final.tcl``) reruns from the base's DEF every time.

Cones
-----

Each new next state is the old one with one term added or removed, so each cone keeps its old logic and gains a gate or two behind it. The term is a net that the base already has: for ``ID`` the decode that loads bit 8 of the old value (decode state, address 0, read, out of reset; the AND4 ``_51225_``) with the registered legal size (``_48019_``), and for ``IDCODE`` the capture select that sets the old value's one bits (the OR2 ``_66938_``, low on Capture-DR with ``IDCODE`` selected). We found them by simulating the base netlist against the synthesized patched RTL from random register states, with the decode's registers held where the change shows in half the rounds: the difference of each changed register's two next states matched those nets (with the legal size for ``ID``) in every one of about 200,000 vectors. Sign-off's equivalence check then proves the result. The cone list (``eco/metal/cones.txt``):

.. list-table::
   :header-rows: 1

   * - Register
     - New next state
     - Spares
   * - ``ahb_hrdata[4]``
     - old OR (``ID`` read AND legal): AO22 with the old next state on both B inputs
     - ``spare_column02_ao22x1_0``, 11.9 um
   * - ``ahb_hrdata[5]``
     - the same, as an AOI21 and an inverter
     - ``spare_column03_aoi21x1_0``, 8.7 um; ``spare_column03_invx1_0``, 6.6 um
   * - ``data_shift[28]``
     - old AND NOT capture of ``IDCODE``: AO22 with its B inputs left on the low tie
     - ``spare_column00_ao22x1_0``, 14.1 um
   * - ``data_shift[29]``
     - old OR capture of ``IDCODE``: inverter and NAND2
     - ``spare_column00_invx1_0``, 14.2 um; ``spare_column00_nand2x1_0``, 14.3 um

Distances are from the spare's centre to its register's. The touched nets are the 7 base nets that gain or lose a pin (``_20174_``, ``_23372_``, ``_23374_``, ``_23380_``, ``_39102_``, ``_39136_``, ``_39138_``), the low ties of clusters ``column00``, ``column02`` and ``column03``, and the six spares' outputs (``metal_id4``, ``metal_id5_n``, ``metal_id5``, ``metal_code28``, ``metal_code29_n``, ``metal_code29``): 16 nets.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Run
     - Change
     - Result
   * - M1
     - first cone list, on the first build of the base (S2 of ``runs/spare_base.rst``); bit 4 and 5 AO22s with the clusters' high tie on B2; route on M2 to M4, V4 and up held
     - 0 markers, 17 nets touched. Sign-off's ``frozen`` passed (11 held layers unchanged) and ``equiv`` proved all 11,443 registers, but ``goals`` read 2 cells added: the two high ties had no connection in the base, so the netlists that sign-off compares leave them out there. The AO22s then took the old next state on both B inputs, and no high tie is used: 0 cells added, 15 nets.
   * - M2
     - the base rebuilt (S3, S4)
     - The base's synthesis and repairs had named its nets otherwise: the list's nets now meant other logic, the router's window spanned the spine and setup read -680.8 ps. The nets were found again as above. The list now carries the base DEF's SHA-256, and the stage stops on any other base.
   * - M3
     - the new nets; the touched nets' old wires reach M5 and M6 in this base (``_23380_`` runs 43 um south to a repair buffer, ``data_shift[28]``'s old next state on M6), so the route takes M2 to M6 and M7 to M9 are held
     - ``ahb_hrdata[5]``'s nearest free AO22 lay 35.3 um away, beyond the 20 um reach: bit 5 takes an AOI21 and an inverter from bit 4's cluster instead. The router left 2 markers on M2 at ``_66938_``'s output pin (corner and line-end spacing to ``_10409_``), in its window and over the full design. The window's blockages were each wire's, via pad's and patch's own rectangle, so the router read edges inside one merged shape and could not find the pin's way out.
   * - M4
     - each layer's blockages merged into whole shapes
     - 0 markers in the window and over the full design. Kept.

Masks
-----

Every touched net is routed again in full, alone, among the base's wires (36,762 blockage shapes in a window of x 570.3 to 614 um over the column's full height), on M2 to M6 with pins on M1. The layers of the touched nets' old and new wires, counted in shapes (wire segments, via cuts and pads):

.. list-table::
   :header-rows: 1

   * - Net
     - In the base
     - After the fix
   * - ``_20174_`` (legal size)
     - M1 to M3, V1, V2
     - M1 to M6, V1 to V5
   * - ``_23380_`` (``ID`` read)
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
   * - ``_39102_`` (``IDCODE`` capture)
     - M1 to M3, V1, V2
     - M1 to M5, V1 to V4
   * - ``_39136_``, ``_39138_`` (old next states of ``data_shift``)
     - M1 to M6, V1 to V5; M1 to M4, V1 to V3
     - M1 to M6, V1 to V5 each
   * - ``_23372_``, ``_23374_`` (old next states of ``ahb_hrdata``)
     - M1 to M2, V1; M1 to M3, V1, V2
     - M1 to M4, V1 to V3 each
   * - new nets and ties
     - ties M1 to M3, V1, V2
     - M1 to M5, V1 to V4

Changed masks: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6. Held: V6, M7, V7, M8, V8, M9, V9. A comparison of the two DEFs finds every other net's entry, and every line outside the NETS section, unchanged. Sign-off's ``frozen`` finds the base layers (cells and fill), pins, outline and the seven held layers unchanged, and ``goals`` 0 cells added, removed, resized and moved and 16 nets rerouted.

Timing
------

The ``hrdata`` cone also ends the crossing from the core side's held read data (``u_ahb_bridge.held_rdata``), bounded at 833 ps, which had +122 ps in the grade's run T2. On extracted wires at SS (layout tool), ``held_rdata[4]`` to ``ahb_hrdata[4]`` keeps +80.0 ps after the fix against +157.4 ps in the base, and ``[5]`` +105.4 ps against +174.9 ps: the spare gate and its 7 to 12 um of wire cost about 70 ps. The ``ID`` read's own path, from the address registers, keeps +1,143 ps of the 2 ns fabric period. The ``IDCODE`` paths have more than 500 ps of the 20 ns TCK period. Hold at FF on the four registers reads +24.0 ps on the scan input of ``ahb_hrdata[4]``, as in the base, and +66.0 ps or more on the data inputs, which gained delay (+45.8 ps or more in the base). Sign-off passes ``slack`` in every mode at every corner, with the design's worst hold at FF +3.9 ps, where the base reads +3.8 ps (``runs/spare_base.rst``).

The bench sees the change
-------------------------

Scratch runs, not shipped: sign-off's bench check of ``ecr_top_metal`` with release 1.2's testbench, and of ``ecr_top_spare`` with release 1.3's, each from a copy of the level's configuration in the build folder, and the MBIST netlist check with the other bench file.

.. list-table::
   :header-rows: 1

   * - Run
     - Tests failing, with their only errors
     - Tests passing
   * - release 1.2's bench on release 1.3's RTL
     - ``fabric_reset +then=config`` (2 x register 000 reads 0ec70130, expected 0ec70100), ``core_reset`` (``ID`` wrong during core reset; ``IDCODE`` reads 2ec70001, expected 1ec70001), ``resets_together`` (3 ``IDCODE``, 2 ``ID``), ``mbist`` (3 ``IDCODE``), ``mbist_defect`` (1 ``IDCODE``)
     - ``workload``, ``random``, ``drops``, ``backpressure``, ``opens``, ``abort``, ``abort_race``
   * - release 1.3's bench on ``ecr_top_spare``'s RTL
     - the same five tests with the same errors the other way round (0ec70100 for 0ec70130, 1ec70001 for 2ec70001)
     - the same seven
   * - release 1.2's MBIST netlist bench on ``ecr_top_metal``'s netlist
     - all four runs (clean, one defect, a pair, all 48): ``IDCODE after reset reads 2ec70001`` and ``IDCODE reads 2ec70001``
     - the other 9 or 10 checks of each run
   * - release 1.3's MBIST netlist bench on ``ecr_top_spare``'s netlist
     - all four runs: ``IDCODE after reset reads 1ec70001`` and ``IDCODE reads 1ec70001``
     - the other checks
   * - release 1.3's MBIST netlist bench on ``ecr_top_metal``'s netlist
     - none
     - all four runs (11, 12, 12 and 12 checks)

Release 1.3's own bench adds ``test=abort_ports`` (``eco/metal/tb.patch``, ``doc/design_review.rst``), so its mutant draw catches 30 of 30 mutants and 18 of 20 in control logic.

Not checked
-----------

No spare flop is used, so a fix that rewires one into a register is not proved. The cone list was written from the base's netlist by simulation, not by a tool that derives a patch, and only sign-off's equivalence check shows it right.
