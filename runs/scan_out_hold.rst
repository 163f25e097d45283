Hold on the scan outputs, and every top laid out again
=======================================================

Release 1.0's new top (R1, ``runs/release_copy.rst``) passed sign-off with +9.2 ps of hold at FF, and the project's flat timing missed hold at FF in shift and capture by 2.4 ps on ``scan_out[2]`` and ``scan_out[4]``; release 1.1's ECO on it (E25) missed by 1.8 ps on ``scan_out[2]``.

Cause
-----

Neither scan-mode repair session repaired hold on any output. The session after the clock tree (``flow/scripts/scan_hold.tcl``) and the routed stage (``flow/scripts/eco.tcl``) both set ``set_false_path -hold -to [all_outputs]``, on the ground that the outputs had been repaired under the mission constraints. The scan outputs are false paths in the mission modes, so no stage repaired them. In R1 two chains end on ``u_part5``'s flops, whose leaves the new tree brings about 79 ps ahead of the egress register that the port budget counts from, and leave through ``scan_out[2]`` and ``scan_out[4]`` with two buffers.

Why sign-off read +26.5 ps on the same path
--------------------------------------------

``release_copy.rst`` put the gap down to release 1.0's views. That was not measured, and it is not so. An OpenROAD session on sign-off's database, FF parasitics and shift constraints of R1 reports the path as sign-off does (slack +26.53 ps, sign-off's ``sta.tsv`` row ``output hold ... 0.026533 scan_out[2]``). The launch path reaches the port at 281.8 ps through the view (139.4 ps from ``u_part5/core_clk`` to ``u_part5/scan_out[2]``) and at 280.5 ps through the flat netlists, so the view is not the cause.

The difference is the capture side:

.. list-table::
   :header-rows: 1

   * - 
     - sign-off (and the OpenROAD session)
     - flat timing
   * - port budget's register
     - ``u_spine.u_egress.data[714]``
     - ``u_spine.u_egress.data[977]``
   * - its clock arrival on the capture path
     - 247.25 ps
     - 283.39 ps
   * - clock buffer ``clkbuf_2_2_0_core_clk``, launch and capture
     - 35.04 and 35.04 ps
     - 35.06 and 39.50 ps
   * - reconvergence pessimism
     - 0.00 ps
     - -8.53 ps
   * - slack
     - +26.53 ps
     - -2.36 ps

Both pick the register nearest the mean clock arrival of the top's own registers (265.6 ps in both). Sign-off's table gives 265.6 ps as its register's arrival and its path 247.25 ps on the capture side; that difference was not traced. The flat timing applies the constraints' 5% derates as on-chip variation, early on the launch path and late on the capture path, with the common part's pessimism given back. Sign-off's path takes the same delay for the common buffers on both sides and no pessimism. In the same session, the result did not change with the analysis set to on-chip variation and the parasitics read again, and with derates of 0.5 and 1.5 both clock paths took 0.5. Sign-off's hold timing therefore does not apply the derates as on-chip variation between branches of the tree. That stands in ``signoff/pending`` as ``timing_ocv`` (a ``tool:`` row), and the project's flat timing, which does apply them, stands in for it. Setup paths were not examined.

Mend
----

``b1b295d``: both sessions now leave out of their hold repair only the outputs other than ``scan_out*``, as they already kept ``scan_in*`` in. The layout tool's own timing of the routed top, which applies the derates as the flat timing does, read ``scan_out[2]`` at +67.0 ps at the fast corner after the routed stage, behind five hold buffers, two from the session after the tree and three from the routed stage. A second pass with a wider margin for the scan outputs alone was tried and dropped before that commit: it found no scan output below 35 ps on ``ecr_top`` after the first pass.

Every top level has the two sessions, so every top was laid out again (``make gds-top``, ``gds-abort``, ``gds-top-fast``, ``gds-top-spare``, ``gds-top-metal``, 2 to 5 minutes each on 8 threads). The partitions' routed stage has no scan constraints, and their layouts hash as before.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers kept after the tree (before, now)
     - Cells added by the routed stage (before, now)
     - Name
   * - ``ecr_top`` (release 1.0)
     - 18, 28
     - 208, 239
     - R2
   * - ``ecr_top_abort`` (release 1.1)
     - release 1.0's
     - 3, 8
     - E26
   * - ``ecr_top_fast`` (release 1.2)
     - 31, 35
     - 127, 113
     - T12
   * - ``ecr_top_spare`` (release 1.3's base)
     - 42, 50
     - 0, 0
     - S5
   * - ``ecr_top_metal`` (release 1.3)
     - the base's
     - the base's
     - M5

Release 1.1's ECO reran on R2 (3,798 cells added, 2,066 removed, 4,089 resized and 2,427 moved in its own count) and its frozen exceptions were generated again (``make frozen-exceptions``). Release 1.3's cone list names the spare base's DEF by its SHA-256, and the stage stopped on S5 as it should. The cone list's cells and the pins it names are placed and connected in S5 as in S4 (the nets of the two other inputs of ``_51225_`` differ by a renamed buffer and a swapped pin), so only its ``base`` line was changed, and sign-off's ``equiv`` proves the result against the patched RTL. The metal stage then rewired 6 spares, touched 16 nets and left 0 router markers.

A flat run on R2 with the parasitics of a sign-off ``--only timing`` run, in shift, capture and func at FF, passed with hold +10.6 ps in all three.

A short in a partition's pin opening (S5 and M5)
------------------------------------------------

Sign-off's ``lvs`` of S5 and of M5 failed on one short, ``net14064`` to ``net1497`` (6 of its 7 items passed), and both runs were stopped. ``net1497`` drives ``u_part5``'s ``test_mode``. The router had taken ``net14064``, a repair net of the corridor under the partitions, up through the M5 and M6 opening that the partition's view leaves around the south-edge pin at 31.644 um (``flow/scripts/open_pins.tcl``, 0.25 um each side), with an M6 jog at 0.08 um from the partition's edge. Inside the partition, ``test_mode`` runs on M6 at that height from 23.196 to 35.484 um, through the openings of two other pins. The view shows no wire in an opening, so the router saw no fault; S4 had routed that corner otherwise.

``scripts/opening_intruders.py`` reads the partition's routed DEF and view and the top's DEF. It lists the partition's wires of other nets inside each opening, on M5 and M6 (6 a copy on the grade's partitions, 4 on release 1.0's), and every top net whose wire on the same layer touches one of them or comes nearer than the layer's spacing. The final stage (``flow/scripts/final.tcl``) now routes those nets again with the partition's wires as obstructions, takes the obstructions out, and fails if the check still finds one; the metal stage fails on any such wire. On M5's DEF before the mend the check found ``net14064`` and exited 1. On S5 the final stage routed ``net14064`` again alone, with 0 router violations, and the check then found none. R2, E26 and T12 have no such wire, and their final stages gave the same DEFs as before. The cone list was pointed at S5's new DEF again, and the metal stage rewired 6 spares, touched 16 nets and left 0 router markers.

Sign-off and checks
-------------------

Each level was signed off with ``--record``, two tops at a time. The partitions' layouts hash as in the build of ``69e7ee3``; signed off again at ``86c1640``, each gave ``SIGNOFF PASS`` (28 checks, the record check not applicable under ``--record``) with the figures recorded before.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Hold at FF, sign-off (ps)
     - Flat timing, hold at FF (ps)
     - Cells placed at the top
     - Wire (um)
   * - ``ecr_top`` (R2)
     - PASS, 29 checks
     - +10.8 (R1 +9.2)
     - +10.6 in every mode (R1 -2.4 in shift and capture)
     - 54,229
     - 553,978
   * - ``ecr_top_abort`` (E26)
     - PASS, 30 checks; 3,801 added, 2,061 removed, 4,094 resized, 2,432 moved, 34,072 nets rerouted
     - +7.3 (E25 +7.9)
     - +7.7 in every mode (E25 -1.8 in shift and capture)
     - 55,969
     - 570,102
   * - ``ecr_top_fast`` (T12)
     - PASS, 29 checks, corrected margin file
     - +14.4
     - +14.3 in every mode (T11 +14.9)
     - 60,414
     - 595,996
   * - ``ecr_top_spare`` (S5)
     - PASS, 29 checks, corrected margin file, after the opening mend (the run before it failed ``lvs`` on the short)
     - +8.0
     - +7.9 in shift and capture, +11.0 in func and MBIST (S4 +4.5 and +8.8)
     - 62,381
     - 605,237
   * - ``ecr_top_metal`` (M5)
     - PASS, 30 checks, corrected margin file; no cell changed, 16 nets rerouted, V6 to V9 and M7 to M9 unchanged
     - +8.0 (M4 +3.9)
     - as S5
     - 62,381
     - 605,510

``ecr_top`` (R2), lines of its report:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  bench        17 of 17 items passed
   SIGNOFF PASS ecr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on R2:

.. code-block:: text

   flat shift FF: setup WNS 800.0 ps, TNS 0.0 ps, hold WNS 10.6 ps, TNS 0.0 ps: PASS
   flat capture FF: setup WNS -0.0 ps, TNS 0.0 ps, hold WNS 10.6 ps, TNS 0.0 ps: PASS
   flat timing: 8 runs passed: PASS

``ecr_top_spare`` (S5) before the opening mend, and after it:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 555 s
           fail shorts: 1 shorts: net14064 to net1497
   SIGNOFF PASS ecr_top_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks pass on all five tops: scan shift, MBIST (at 1.2 GHz on the grade's levels, reading IDCODE 0x2EC7_0001 on M5), four-state reset, latency, flat timing in every mode at SS and FF, clock-pin slew (87.1 ps or less at SS), the drop sum, the view uncertainty on the three levels that read the margin file, and the placed-design check with the spare checks on S5 and M5. The latency check passes on the RTL of every release (24 checks each). The chain map (``make chain-map``) is unchanged.

No ``make signoff`` ran from a clean checkout of this change.
