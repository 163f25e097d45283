Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 3% setup uncertainty. Placement slack is with ideal clocks. The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``first_synthesis``
     - ``ad660e9``
     - partition
     - synthesis
     - -124 (estimate)
     - -995
     - n/a
     - n/a
     - n/a
     - 4,140 (macros 2,202)
   * - ``first_synthesis``
     - ``ad660e9``
     - top
     - synthesis
     - -122 (estimate)
     - -19,934
     - n/a
     - n/a
     - n/a
     - 31,578 (partitions included)
   * - ``spine_stage``
     - ``348aad5``
     - spine alone
     - synthesis
     - +2
     - 0
     - n/a
     - n/a
     - n/a
     - 28,898 cells
   * - ``first_placement``
     - ``ad660e9``
     - partition
     - placement
     - +154
     - 0
     - not run
     - not run
     - not run
     - 2,211 (57.2% utilization)
   * - ``first_placement``
     - ``ad660e9``
     - top
     - placement
     - -50
     - -170
     - not run
     - not run
     - not run
     - 7,129 own cells (70% with partitions)
   * - ``drain_guard``
     - ``7bb7e91``
     - top bench
     - RTL simulation
     - 64.000 B/cycle
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,155 spine cells
   * - ``drain_rate``
     - ``6725f95``
     - top, 640 stripes
     - RTL simulation
     - 64.000 B/cycle
     - n/a
     - n/a
     - n/a
     - n/a
     - 33,529 spine cells
   * - ``partition_signoff`` (P3)
     - ``009cbf0``
     - partition
     - sign-off PASS
     - +167
     - 0
     - +10.4
     - 1 edge (free)
     - 0
     - 2,581 (61.9%)
   * - ``first_route`` (T6)
     - ``009cbf0``
     - top
     - detailed route, sign-off FAIL
     - -51.7
     - -921
     - +16.1
     - none
     - 0 router, 1,436 DRC
     - 52,170 cells (70.5%)
   * - ``first_route`` (T7)
     - ``009cbf0``
     - top
     - detailed route
     - -163.9
     - -466
     - +13.8
     - 2 edges
     - 0 router
     - 52,243 cells (70.5%)
   * - ``top_second_pass`` (T8)
     - ``009cbf0``
     - top
     - detailed route, sign-off FAIL
     - -528.4 (flow), -500 (sign-off)
     - -9,900
     - +14.1
     - 5 edges at global route
     - 0 router, 1,436 DRC
     - 70.5%
   * - ``flat_timing``
     - ``1e16307``
     - top with partitions, flat
     - timing of layout T7
     - 0.0 (func SS)
     - 0
     - -34.0 (shift SS)
     - n/a
     - n/a
     - n/a
   * - ``top_closure`` (T10)
     - ``3d65ffd``
     - top
     - detailed route
     - -0.0 (flow)
     - 0
     - +15.2 (flow, FF)
     - none
     - 0 router; sign-off could not read the netlist
     - 52,244 cells (70.5%)
   * - ``top_closure`` (trial)
     - ``3d65ffd``
     - top
     - global route
     - -329.4 to overflow
     - n/a
     - n/a
     - GRT-0232
     - n/a
     - 31,803 to 38,191 repair buffers
   * - ``top_closure`` (T11)
     - ``3d65ffd``
     - top
     - detailed route, sign-off subset
     - +79.5 (sign-off, func SS)
     - 0
     - -12.5 (shift and capture FF)
     - none
     - 0 router
     - 70.5%
   * - ``top_closure`` (T13)
     - ``581b7b6``
     - top
     - detailed route, sign-off subset
     - pass in every mode
     - 0
     - -0.8 (shift and capture FF)
     - none
     - 0 router, DRC pass
     - 48,428 cells
   * - ``top_closure`` (T13)
     - ``581b7b6``
     - partition
     - sign-off FAIL (ir)
     - +160.6
     - 0
     - +12.5
     - none
     - 0 router, DRC pass
     - 19,408 cells
   * - ``top_closure`` (``bcc56e6``, clean)
     - ``bcc56e6``
     - partition
     - sign-off PASS
     - +142.6
     - 0
     - +14.0 (FF)
     - none
     - 0 router, DRC pass
     - 19,732 cells (61.5%)
   * - ``top_closure`` (``bcc56e6``, clean)
     - ``bcc56e6``
     - top
     - sign-off stopped after slack FAIL
     - pass in every mode
     - 0
     - -1.3 (shift and capture, SS)
     - none
     - 0 router
     - 70.5%
   * - ``top_closure`` (``c87167f``, clean)
     - ``c87167f``
     - top
     - sign-off FAIL (clocks)
     - pass in every mode
     - 0
     - +6.0 (FF)
     - none
     - 0 router, DRC pass
     - 52,146 cells (70.5%)
   * - ``top_closure`` (final)
     - ``883ead6``
     - partition
     - sign-off PASS, recorded
     - +160.8
     - 0
     - +13.7 (FF)
     - none
     - 0 router, DRC pass
     - 20,001 cells (61.8%)
   * - ``top_closure`` (final)
     - ``883ead6``
     - top
     - sign-off PASS, recorded
     - pass in every mode
     - 0
     - +11.9 (FF)
     - none
     - 0 router, DRC pass
     - 55,495 cells (70.8%)
   * - ``top_closure`` (release)
     - ``883ead6``
     - both levels
     - ``signoff run --release`` PASS
     - as the final run
     - 0
     - as the final run
     - none
     - 0 router, DRC pass
     - as the final run
   * - ``abort_eco`` E1
     - see record
     - top, first patch
     - global route
     - -17.5 (before routing)
     - n/a
     - n/a
     - n/a
     - 275 after 32 iterations, stopped
     - 1,586 cells added, 1,832 released resized
   * - ``abort_eco`` E2
     - see record
     - top, first patch
     - detailed route, stopped
     - -144 (held cells)
     - n/a
     - n/a
     - 2,499 tracks
     - 648 after 33 iterations
     - 854 + 430 buffers
   * - ``abort_eco`` E3
     - see record
     - top, first patch
     - detailed route, stopped at once
     - -14.8
     - n/a
     - n/a
     - 2,518 tracks
     - DRT-0073 (cell off its row)
     - held by name only
   * - ``abort_eco`` E4
     - see record
     - top, first patch
     - detailed route, stopped
     - -2 to -15
     - n/a
     - n/a
     - 734 tracks
     - 170 to 640, no convergence
     - new cells spread
   * - ``abort_eco`` E5
     - see record
     - top, second patch
     - detailed route, stopped
     - -102 (held cells)
     - n/a
     - n/a
     - 1,437 tracks
     - 602 after 16 rounds
     - footprint swaps found nothing
   * - ``abort_eco`` E6
     - see record
     - top, second patch
     - detailed route (trial)
     - n/a
     - n/a
     - n/a
     - 21 tracks
     - 0
     - every signal net routed again
   * - ``abort_eco`` E9
     - see record
     - top, second patch
     - sign-off without bench
     - pass at sign-off
     - 0
     - +9.8 (FF)
     - 21 tracks class
     - 0 router, DRC pass
     - clocks and electrical fail: new flops on a channel leaf
   * - ``abort_eco`` E11
     - see record
     - top, second patch
     - sign-off
     - -1.9 at sign-off
     - -1.9
     - n/a
     - as E9
     - 0 router
     - new flops on released leaves made them late
   * - ``abort_eco`` E13
     - see record
     - top, third patch
     - sign-off
     - see README
     - see README
     - +12.1 (FF, flow)
     - as E9
     - 0 router
     - sign-off 26 checks; the bench found design review A13
   * - ``abort_eco`` E14
     - ``a8853d4``
     - top, fourth patch (A13)
     - routed
     - -96.8 (flow)
     - -5,208
     - +11.3 (FF, flow)
     - as E9
     - 0 router
     - repair stopped at the default price of a far miss
   * - ``abort_eco`` E15 to E18
     - see record
     - top, fourth patch
     - routed
     - -46.5, -46.0, -85.2, -46.5 (flow)
     - n/a
     - +11.3 (FF, flow)
     - as E9
     - 0 router
     - the judge's paths stay late; higher price kept
   * - ``abort_eco`` E19 to E20
     - ``aac1e05``, ``e7d5ad2``
     - top, fourth patch
     - sign-off
     - pass (84 of 84)
     - 0
     - +7.7 (FF)
     - as E9
     - 0 router, DRC pass
     - late-path buffers may go; lockup feeds held; electrical fails one pin
   * - ``abort_eco`` E24
     - ``a686f7a``
     - top, fourth patch
     - sign-off PASS, recorded
     - pass in every mode
     - 0
     - +7.0 (FF)
     - as E9
     - 0 router, DRC pass
     - 4,235 cells added (sign-off's count); the ECO level's layout
   * - ``abort_eco`` (release)
     - ``a686f7a``, ``35aa2e5``
     - all three levels, clean checkout
     - ``signoff run --release`` PASS at ``ecr_top_abort``; PASS at every level
     - as E24
     - 0
     - as E24
     - none
     - 0 router, DRC pass
     - layouts identical to this build folder's
   * - ``fast_grade`` P1
     - ``69d4aca`` (release 1.0's grid)
     - partition at 0.8333 ns
     - sign-off FAIL: routing, ir
     - +22.9 (sign-off)
     - 0
     - +11.9 (FF)
     - none
     - 3 router markers
     - drop VDD 0.647% against 0.52%
   * - ``fast_grade`` P4
     - ``69d4aca``
     - partition at 0.8333 ns
     - sign-off, every check but record
     - +38.6 (sign-off)
     - 0
     - +14.4 (FF)
     - none
     - 0 router, DRC pass
     - M3 straps every 3.6 um; drop 0.351% / 0.252%
   * - ``fast_grade`` T1
     - see the record
     - fast top, first patch
     - routed
     - -58.5
     - -280.9
     - +13.3 (FF)
     - none
     - 0 router
     - response words placed 170 um from the register block
   * - ``fast_grade`` T2
     - see the record
     - fast top
     - routed
     - -14.9
     - -95.7
     - +12.7 (FF)
     - none
     - 0 router
     - bridge's core side beside the register block; ``egr_tready`` fails
   * - ``fast_grade`` T3
     - see the record
     - fast top
     - routed
     - -5.6
     - -40.4
     - +13.2 (FF)
     - none
     - 0 router
     - repairs aim 15 ps past the clock
   * - ``fast_grade`` T4
     - see the record
     - fast top
     - routed
     - -36.1
     - -284.3
     - +11.6 (FF)
     - none
     - 0 router
     - 25 ps aim; not kept
   * - ``fast_grade`` T5
     - ``f24332c``
     - fast top, egress slice of two entries
     - sign-off FAIL on clocks (fabric leaves 115 um from their registers); abort runs pending
     - pass in every mode
     - 0
     - +14.6 (FF, layout tool)
     - none
     - 0 router, DRC pass
     - 48,516 cells placed
   * - ``fast_grade`` T9
     - see the README
     - fast top, tree buffers join their loads' region
     - routed; the grade's layout
     - met (layout tool)
     - 0
     - +13.2 (FF, layout tool)
     - none
     - 0 router
     - clean rebuild of ``b21ecca``: PASS at four levels, OPEN here; flat hold missed by 6.0 ps in scan modes
   * - ``fast_grade`` T10
     - ``7929d80``
     - fast top, fabric clock balanced after its leaves moved
     - sign-off OPEN (abort runs pending), recorded
     - pass in every mode
     - 0
     - +12.3 (FF)
     - none
     - 0 router, DRC pass
     - flat 8 of 8 sessions pass; replaced by T11
   * - ``fast_grade`` views on T10
     - ``5fb0a9d``
     - fast top T10, partition views rewritten from sign-off's extraction
     - ``signoff run --only slack`` without the views' margin; views against flat by one timer
     - pass
     - 0
     - +13.5 (FF, no margin)
     - none
     - not run
     - views read hold at most +2.5 ps (FF) and +2.8 ps (SS) better than flat, against +5.9 and +13.8 ps before; margin cut to 0.92 and 3 ps
   * - ``fast_grade`` T11
     - ``5fb0a9d``
     - fast top, partition views from sign-off's extraction
     - sign-off OPEN (abort runs pending), recorded from a clean rebuild
     - pass in every mode
     - 0
     - +14.9 (FF)
     - none
     - 0 router, DRC pass
     - the grade's layout; clean rebuilds of ``5fb0a9d`` and ``aff9fb2``: PASS at the other four levels, every own check passes, flat hold +14.9 ps in every mode
   * - ``abort_phase``
     - ``6cca990``
     - testbench of releases 1.1 and 1.2
     - abort cycles from the simulated clocks; clean rebuild, sign-off PASS at all five levels, recorded
     - pass in every mode
     - 0
     - +14.9 (FF, grade); +7.0 (FF, release 1.1)
     - none
     - 0 router, DRC pass
     - the same DEFs as T11 and E24; grade bench 17 of 17 and gate level 24 of 24 at 0.8333 ns
   * - ``spare_base`` S1
     - see the record
     - spare partition and top, spine 6 x 4
     - layout
     - partition met
     - 0
     - n/a
     - none
     - partition 3 router markers at a macro pin
     - top stopped in placement (scan output net lost on the second stitch); markers cleared by routing the pins' neighbours again
   * - ``spare_base`` S2
     - see the record
     - both levels, first stitch correction
     - partition sign-off
     - pass
     - 0
     - +13.6 (FF)
     - none
     - 0 router
     - partition fails ``structure``, ``equiv``, ``rtl``, ``gatesim``: tie buffers left on nets named as scan outputs
   * - ``spare_base`` S3
     - see the record
     - both levels, second stitch correction
     - partition sign-off, placed-design check
     - pass
     - 0
     - +13.6 (FF)
     - none
     - 0 router
     - top reach 20.0 um in the spine's gap: fails ``spares``
   * - ``spare_base`` S4
     - ``06e87d3``
     - both levels, spine 6 x 5 over its full width
     - sign-off of all checks but the record; own checks
     - pass in every mode
     - 0
     - +3.8 (FF, shift)
     - 17 edges (top)
     - 0 router, DRC pass
     - release 1.3's base layers; reach 18.5 um, drift 0.65 um, chains 2,092 to 2,097
   * - ``metal_fix`` M1
     - see the record
     - metal stage on S2's top, high ties on B2
     - ``signoff run --only frozen,goals,equiv,structure``
     - not timed
     - not timed
     - not timed
     - none
     - 0 router
     - ``goals``: 2 cells added (the open high ties)
   * - ``metal_fix`` M3
     - see the record
     - metal stage on S4's top, separate blockage rectangles
     - layout
     - n/a
     - n/a
     - n/a
     - none
     - 2 router markers at ``_66938_``'s pin
     - bit 5 taken as AOI21 and inverter (the next AO22 35 um away)
   * - ``metal_fix`` M4
     - ``06e87d3``
     - metal stage on S4's top, merged blockages
     - sign-off of all checks but the record; own checks
     - pass in every mode
     - 0
     - +3.9 (FF, shift)
     - none
     - 0 router, DRC pass
     - release 1.3; 16 nets rerouted, 0 cells changed, M7 to M9 and V6 to V9 held; the crossing into ``ahb_hrdata[4]`` +80.0 ps
   * - ``spare_base``, ``metal_fix``: clean rebuild
     - ``61c54b3``
     - all eight levels from a clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at seven levels when these records were written; ``ecr_top_metal`` and the own checks still running
     - pass at the seven levels
     - 0
     - +3.8 (FF, spare top)
     - as S4
     - 0 router, DRC pass
     - every DEF identical to S4's, M4's and the released layouts; a first run with five tops at once ran out of memory
   * - ``release_copy``, R1
     - ``69e7ee3``
     - top, release 1.0 laid out again with the stale-beat change
     - sign-off with ``--record``; own checks
     - +4.3 (flat, ``egr_tready``); sign-off 0 with borrowing
     - 0
     - +9.2 (FF, sign-off); flat -2.4 (FF, shift and capture, ``scan_out``)
     - none
     - 0 router, DRC pass
     - 7,917.5 um2 at the top; SIGNOFF PASS (29 checks); flat check misses hold by 2.4 ps, pending
   * - ``abort_eco``, E25
     - ``69e7ee3``
     - ECO level on R1
     - sign-off with ``--record``; own checks
     - +20.6 (flat, top registers); sign-off 0 with borrowing
     - 0
     - +7.9 (FF, sign-off); flat -1.8 (FF, shift and capture, ``scan_out[2]``)
     - none
     - 0 router, DRC pass
     - 8,136.6 um2 at the top; SIGNOFF PASS (30 checks); 3,685 cells added, 2,215 removed, 34,485 nets rerouted; flat check misses hold by 1.8 ps, pending
   * - ``release_copy``, grade and release 1.3 with the corrected margin file
     - ``69e7ee3``
     - ``ecr_top_fast``, ``ecr_top_metal`` (layouts T11 and M4, rebuilt from the same inputs)
     - sign-off with ``--record``, not complete: ``ecr_top_fast`` stopped at the two-hour time-out (21 checks passed), ``ecr_top_metal`` still running at landing (24 passed)
     - slack 84 of 84 items at both; flat +14.9 hold at FF (grade)
     - 0
     - +14.9 (FF, grade flat)
     - none
     - DRC pass (``ecr_top_metal``)
     - no check failed; ``ecr_top_spare`` not run again; three runs with three tops at once ran out of memory
   * - ``scan_out_hold``, R2
     - ``b1b295d``
     - top, release 1.0 laid out again with the scan outputs in the scan-mode hold repair
     - sign-off with ``--record``; own checks
     - +7.4 (flat, ``egr_tready``); sign-off 0 with borrowing
     - 0
     - +10.8 (FF, sign-off); flat +10.6 (FF, every mode)
     - none
     - 0 router, DRC pass
     - 7,911.3 um2 at the top; SIGNOFF PASS (29 checks); flat check 8 of 8
   * - ``scan_out_hold``, E26
     - ``c0ca3f3``
     - ECO level on R2
     - sign-off with ``--record``; own checks
     - +21.8 (flat, top registers); sign-off 0 with borrowing
     - 0
     - +7.3 (FF, sign-off); flat +7.7 (FF, every mode)
     - none
     - 0 router, DRC pass
     - 8,149.5 um2 at the top; SIGNOFF PASS (30 checks); 3,801 cells added, 2,061 removed, 34,072 nets rerouted
   * - ``scan_out_hold``, T12
     - ``b1b295d``
     - grade's top laid out again with the scan outputs in the repair
     - sign-off with ``--record``; own checks
     - +35.9 (flat, ingress in); sign-off 0 with borrowing
     - 0
     - +14.4 (FF, sign-off); flat +14.3 (FF, every mode)
     - none
     - 0 router, DRC pass
     - 9,046.4 um2 at the top; SIGNOFF PASS (29 checks) with the corrected margin file
   * - ``scan_out_hold``, S5 before the opening mend
     - ``c0ca3f3``
     - spare-cell top laid out again with the scan outputs in the repair
     - sign-off with ``--record``, stopped after ``lvs`` failed
     - not reached
     - not reached
     - not reached
     - none
     - 0 router; ``lvs`` short ``net14064`` to ``net1497`` in ``u_part5``'s pin opening
     - the same short in M5, built on it; both runs stopped
   * - ``scan_out_hold``, S5
     - ``1d6a490``
     - S5 with the final stage routing top nets out of the partitions' pin openings
     - sign-off with ``--record``; own checks
     - +19.2 (flat, egress in); sign-off 0 with borrowing
     - 0
     - +8.0 (FF, sign-off); flat +7.9 (FF, shift and capture)
     - none
     - 0 router, DRC and LVS pass
     - 9,257.5 um2 at the top; SIGNOFF PASS (29 checks); one net rerouted by the new step
   * - ``scan_out_hold``, M5
     - ``1d6a490``
     - metal stage on S5
     - sign-off with ``--record``; own checks
     - +19.2 (flat, egress in); sign-off 0 with borrowing
     - 0
     - +8.0 (FF, sign-off); flat +7.9 (FF, shift and capture)
     - none
     - 0 router, DRC and LVS pass
     - release 1.3; SIGNOFF PASS (30 checks); 0 cells changed, 16 nets rerouted, V6 to V9 and M7 to M9 held
   * - ``view_margin``, both values on the pins
     - see the record
     - ``ecr_top_fast``, synthesized netlist
     - early sign-off run
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - ``sdc`` 36 of 40: a pin's uncertainty held to every clock's limits (``fabric_clk`` and ``jtag_tck`` setup); not taken
   * - ``view_margin``, T12
     - ``662a488``
     - grade's top, the views' margin given by clock pair
     - sign-off with ``--record``; own checks
     - +35.9 (flat, ingress in); sign-off 0 with borrowing
     - 0
     - +11.8 (FF, sign-off); flat +14.3 (FF, every mode)
     - none
     - 0 router, DRC pass
     - 9,046.4 um2 at the top; SIGNOFF PASS (29 checks); early run ``sdc`` 40 of 40
   * - ``view_margin``, S5
     - ``662a488``
     - release 1.3's base, the views' margin given by clock pair
     - sign-off with ``--record``; own checks
     - +19.2 (flat, egress in); sign-off 0 with borrowing
     - 0
     - +5.0 (FF, sign-off, shift and capture); flat +7.9 (FF, shift and capture)
     - none
     - 0 router, DRC and LVS pass
     - 9,257.5 um2 at the top; SIGNOFF PASS (29 checks)
   * - ``view_margin``, M5
     - ``662a488``
     - release 1.3, the views' margin given by clock pair
     - sign-off with ``--record``; own checks
     - +19.2 (flat, egress in); sign-off 0 with borrowing
     - 0
     - +5.0 (FF, sign-off, shift and capture); flat +7.9 (FF, shift and capture)
     - none
     - 0 router, DRC and LVS pass
     - release 1.3; SIGNOFF PASS (30 checks); ``frozen``, ``goals`` and ``equiv`` pass
   * - ``spare_rehearsals``, tracker corner
     - see the record
     - spare top, two spare inverters on M2 to M4
     - metal route and splice; scratch, not shipped
     - not timed
     - not timed
     - not timed
     - none
     - 0 router over the full design and in the router's window (two nets)
     - no cell added or moved
   * - ``spare_rehearsals``, partition
     - see the record
     - spare partition, two spare inverters on M2 to M4
     - metal route and splice; scratch, not shipped
     - not timed
     - not timed
     - not timed
     - none
     - 0 router
     - no cell added or moved

Pictures are drawn by ``make picture-partition``, ``make picture-top`` (R2), for the ECO level ``make picture-abort`` (E26), for the 1.2 GHz grade ``make picture-partition-fast`` and ``make picture-top-fast`` (T12; the drop map of T11's clean-rebuild sign-off by ``make drop-map``), and for release 1.3's base ``make picture-partition-spare`` and ``make picture-top-spare`` (S5 after the pin-opening mend; M5 differs from it only in 16 nets of the east column), and reduced with ImageMagick to 32 colours and a width of 600 pixels (top) or 300 (partition) for this folder. The partitions' pictures are of their unchanged layouts.
