Metal-fix rehearsals on the spare-cell layouts
==============================================

Release 1.3's own metal fix lies in the east column on slow clocks. Its touched nets ran on M1 to M6 in the base, so it changes M1 to M6 and V1 to V5 and holds V6 to V9 and M7 to M9. We rehearsed the same stage in two places that this fix leaves unproved: the tracker's corner of the spine in ``ecr_top_spare`` and the GF array in the middle band of ``ecr_partition_spare``. Each rehearsal puts two spare inverters in series in front of one load of an existing net, routed on M2 to M4 with pins on M1.

These are scratch runs, and they ship nothing. The cone lists, the spliced DEFs and the logs stay outside the repository. The bases are the final ``ecr_top_spare`` and ``ecr_partition_spare`` layouts built from this commit, which were not built again for the rehearsals. No layout, sign-off configuration or flow script was changed, and no ``make`` stage was run. Earlier runs of the same rehearsals on an older build of the spare layouts are superseded.

Method
------

Each run repeats the metal stage's steps by hand on the base's ``8_final.def``, with the stage's scripts as they stand:

- ``scripts/metal_eco.py patch`` with the scratch cone list and ``--route-layers M1,V1,M2,V2,M3,V3,M4``
- the router on ``flow/scripts/metal_route.tcl`` with ``METAL_BOTTOM_LAYER=M2``, ``METAL_TOP_LAYER=M4`` and 4 threads
- ``scripts/metal_eco.py splice``
- the full-design marker count of ``flow/scripts/metal_final.tcl``, without its timing part, on the spliced DEF and on the base

Before each route we listed the layers of the touched nets' base wiring, since those nets are routed again in full. After the splice, a script compared the NETS entry of every other net with the base, and every line outside NETS. The cone list for the first tracker run was:

::

    base c3230478c90acc98ca0b8bf130ee7729b1aa045c4e0d5d96ddc554380fa8a1a4
    gate a INVx1_ASAP7_75t_R u_spine.u_tracker.shard_done[273]$_DFFE_PP_ A=u_spine.u_tracker.shard_done[273]$_DFFE_PP_/D
    gate b INVx1_ASAP7_75t_R u_spine.u_tracker.shard_done[273]$_DFFE_PP_ A=a
    drive u_spine.u_tracker.shard_done[273]$_DFFE_PP_/D b

The other lists differ only in the load and, for the partition, in the base's SHA-256. No run needed a wider choice of layers than the first.

Nets chosen
-----------

The tracker's 1,100 registers lie between x = 302 and 374 um and y = 24 and 105 um. Its crowded corner is now at x = 320 to 340 um and y = 30 to 50 um, with 207 tracker registers and 56 to 60% of the area in cells. The corner sits between four clusters of the spine's grid (``spare_spine03``, ``04``, ``09`` and ``10``), and 23 of the 30 tracker registers farthest from a spare lie in it. We took two nets there:

- ``_40823_``, from ``_68659_`` (AO21x1) at (325.7, 32.0) um to the D pin of ``shard_done[273]`` at (326.1, 32.5) um. This is a register's next state in the middle of the corner, and it is the register of the earlier tracker rehearsal.
- ``_41317_``, from ``_69153_`` (AO21x1) to the D pin of ``shard_done[382]`` at (323.3, 34.2) um. No tracker register lies farther from a spare inverter (16.9 um), so this is the longest reach.

In the partition the net names did not change, so we took ``_07840_`` in the GF array again. It is driven by ``_20900_`` (XOR2x2) at (48.0, 53.9) um, the XOR of ``slot0_data[93]`` with the XNOR of ``slot0_data[94]`` and ``[88]``, and it has five loads. The pair goes in front of ``_20901_/A`` (OR2x2) at (49.2, 54.7) um. The nearest cluster is ``spare_band07``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 26 12 12

   * - Rehearsal
     - Spares (distance to the load)
     - Touched nets
     - Layers of the touched nets, base and spliced
     - Router markers in the window
     - Markers, full design (base / spliced)
   * - tracker corner, ``shard_done[273]``
     - ``spare_spine04_invx1_0``, ``_1`` (14.6, 14.7 um)
     - ``_40823_``, ``metal_a``, ``metal_b``, ``spare_spine04_tie``
     - base M2, M3, V1, V2. Spliced M2 to M4, V1 to V3 (``_40823_`` 0.5 um, now 20.2 um)
     - 0
     - 0 / 0
   * - tracker corner, ``shard_done[382]``
     - ``spare_spine09_invx1_1``, ``_0`` (16.9, 17.1 um)
     - ``_41317_``, ``metal_a``, ``metal_b``, ``spare_spine09_tie``
     - base M2, M3, V1, V2 (``_41317_`` on M2 and V1 only). Spliced M2 to M4, V1 to V3 (``_41317_`` 0.7 um, now 23.2 um)
     - 0
     - 0 / 0
   * - partition GF array, ``_20901_/A``
     - ``spare_band07_invx1_0``, ``_1`` (8.9, 9.0 um)
     - ``_07840_``, ``metal_a``, ``metal_b``, ``spare_band07_tie``
     - base M2, M3, V1, V2. Spliced M2 to M4, V1 to V3 (``_07840_`` 3.1 um, now 14.5 um)
     - 0
     - 0 / 0

Every touched net also has M1 landing pads under its V1 vias, though no route drew an M1 wire. Each rehearsal therefore changes M1, V1, M2, V2, M3, V3 and M4, and holds V4 and up and M5 and up. None of the touched nets had base wiring above M3. M4 and V3 change only because the new wires climb to M4 to reach spares 9 to 17 um away. In every spliced DEF the other nets' entries match the base exactly (66,063 nets at the top and 22,812 in the partition), and so does every line outside NETS (821,849 lines at the top and 133,004 in the partition).

The router's windows were 54.0 by 50.5 um with 223,009 merged blockages (``shard_done[273]``), 52.7 by 51.6 um with 239,750 (``shard_done[382]``) and 39.1 by 45.7 um with 133,433 (partition). Each route was clean after its first iteration and took under two seconds. The record of the first tracker run and its route read:

::

    gate a INVx1_ASAP7_75t_R spare spare_spine04_invx1_0 14.6 um from u_spine.u_tracker.shard_done[273]$_DFFE_PP_
    gate b INVx1_ASAP7_75t_R spare spare_spine04_invx1_1 14.7 um from u_spine.u_tracker.shard_done[273]$_DFFE_PP_
    window 305.674 2.005 359.687 52.535 um, 223009 blockages
    [INFO DRT-0199]   Number of violations = 0.
    full design: 0 router markers in final.def

Note that the router also reported between 1,612 (partition) and 6,111 overlaps among cells, supply pads and blockages that it does not count in its window figure. We did not list them. They are most likely the other nets' wires, held as blockages in the window, meeting those nets' own pins. The full-design count, which reads those wires as wires, found none.

Spares already in use
---------------------

The stage now takes a spare only if its output is still open. We ran the pair in front of ``data_shift[29]`` again, on ``ecr_top_metal``'s DEF with that DEF's SHA-256 in the cone list. Release 1.3 uses ``spare_column00_invx1_0`` there to drive ``metal_code29_n``. The stage left it alone and took ``spare_column00_invx1_1`` (14.2 um) and ``spare_corridor16_invx1_1`` (24.3 um). The touched nets were ``metal_code29``, ``metal_a``, ``metal_b`` and the two clusters' tie nets. It routed on M2 to M4 with no marker in the window or over the full design (0 on the base as well), and no other net changed. The same cone list on ``ecr_top_spare``'s DEF stops at the base check, which names the hash that the list was drawn for and the hash of the DEF it was given.

On the older base the first tracker route left 2 false markers in the router's window, which merged blockages cured, and the reuse case took the spare that release 1.3 already drives. Both are mended in the stage.

What was not checked
--------------------

- Timing of the changed paths. The pair adds two gate delays and 24 to 47 um of wire to a tracker register's next state and to a GF product path of the 1.2 GHz grade. Neither was timed on extracted wires.
- Equivalence of the spliced netlist (the pair is an identity), DRC and LVS of a merged GDS, antennas, and any sign-off check.
- A change of many nets at once in the tracker's corner, such as release 1.1's abort. One pair at a time routes there, but how many nets the corner can take round fixed metal is not known.
- A fix inside the partition changes the one master of all six copies, and the partition's views would be written again for the top. Neither was done.
- Every spare taken pulls its cluster's tie net in, which is routed again in full (27 pins before, 25 after). A fix's count of rerouted nets must include one tie net for each cluster used.
