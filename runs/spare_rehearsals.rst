Metal-fix rehearsals on the spare-cell layouts
==============================================

Release 1.3's own metal fix lies in the east column on slow clocks, where the touched nets run on M1 to M4, and V4 and up and M5 and up are held. We rehearsed the same stage in the two places that this fix leaves unproved: the tracker's corner of the spine in ``ecr_top_spare`` and the middle band of ``ecr_partition_spare``. Each rehearsal puts two spare inverters in series in front of one load of an existing net, and they are routed on the layers of the real fix (M2 to M4, pins on M1).

These are scratch runs, and they ship nothing. The cone lists, the spliced DEFs and the logs stay outside the repository. No layout, sign-off configuration or script of the flow was changed, and no ``make`` stage was run.

Method
------

Each run repeats the steps of the metal stage by hand on the base's ``8_final.def``:

- ``scripts/metal_eco.py patch`` with the scratch cone list and ``--route-layers M1,V1,M2,V2,M3,V3,M4``
- the router on ``flow/scripts/metal_route.tcl`` with ``METAL_BOTTOM_LAYER=M2``, ``METAL_TOP_LAYER=M4`` and 4 threads
- ``scripts/metal_eco.py splice``
- the full-design marker count of ``flow/scripts/metal_final.tcl``, without its timing part, on the spliced DEF and on the base

Before each route we listed the layers of the touched nets' base wiring, since those nets are routed again in full. After the splice, a script compared the NETS entry of every other net with the base, and every line outside NETS. The cone list for the tracker's corner was:

::

    gate a INVx1_ASAP7_75t_R u_spine.u_tracker.shard_done[273]$_DFFE_PP_ A=u_spine.u_tracker.shard_done[273]$_DFFE_PP_/D
    gate b INVx1_ASAP7_75t_R u_spine.u_tracker.shard_done[273]$_DFFE_PP_ A=a
    drive u_spine.u_tracker.shard_done[273]$_DFFE_PP_/D b

The other lists differ only in the load.

Nets chosen
-----------

The tracker's 1,100 registers lie between x = 300 and 371 um and y = 31 and 113 um. Its crowded corner is at x = 330 to 350 um and y = 50 to 85 um, the corner where the routing of release 1.1's change got stuck. Cluster ``spare_spine10`` sits at (336.7, 54.5) um, and 408 tracker registers lie within 20 um of it in x and in y. We took two nets there:

- ``_40822_``, from ``_68686_`` (AO32x1) to the D pin of ``shard_done[273]`` at about (334, 64) um. This is a register's next state in the middle of the corner, and its base wiring already reaches M4.
- ``_41677_``, from ``_69541_`` to the D pin of ``shard_done[460]`` at (344.9, 69.0) um. No tracker register in the corner lies farther from a cluster, so this is the longest reach.

In the partition we took ``_07840_`` in the GF array. It is driven by ``_20900_`` (XOR2x2) at (47.5, 53.7) um, the XOR of ``slot0_data[93]`` with the XNOR of ``slot0_data[94]`` and ``[88]``, and it has five loads. The pair goes in front of ``_20901_/A`` (OR2x2). The nearest cluster is ``spare_band07``.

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
   * - tracker corner, ``shard_done[273]``, M2 to M4
     - ``spare_spine10_invx1_0``, ``_1`` (9.2, 9.3 um)
     - ``_40822_``, ``metal_a``, ``metal_b``, ``spare_spine10_tie``
     - base M2 to M4, V1 to V3. Spliced M2 to M4, V1 to V3 (``_40822_`` 2.2 um, now 10.2 um)
     - 2
     - 0 / 0
   * - as above, M2 to M5
     - as above
     - as above
     - spliced also V4 and M5 (9.5 um on M5)
     - 2
     - 0 / 0
   * - as above, M2 to M4, blockages merged (modified step)
     - as above
     - as above
     - as in the first row
     - 0
     - 0 / 0
   * - tracker corner, ``shard_done[460]``, M2 to M4
     - ``spare_spine10_invx1_1``, ``_0`` (17.4, 17.5 um)
     - ``_41677_``, ``metal_a``, ``metal_b``, ``spare_spine10_tie``
     - base M2 to M4, V1 to V3. Spliced the same (``_41677_`` 1.0 um, now 23.3 um)
     - 0
     - 0 / 0
   * - partition GF array, ``_20901_/A``, M2 to M4
     - ``spare_band07_invx1_0``, ``_1`` (9.4, 9.6 um)
     - ``_07840_``, ``metal_a``, ``metal_b``, ``spare_band07_tie``
     - base M2, M3, V1, V2. Spliced M2 to M4, V1 to V3 (``_07840_`` 2.6 um, now 15.9 um)
     - 0
     - 0 / 0

Every touched net also has M1 landing pads under its V1 vias, though no route drew an M1 wire. Each rehearsal therefore changes M1, V1, M2, V2, M3, V3 and M4, the same seven masks as the real fix, and holds V4 and M5 and up. In the partition, M4 and V3 change although the old net had no wire on them, because the new wires climb to M4 to reach a spare 9 um away. In every spliced DEF the other nets' entries match the base exactly (65,962 nets at the top and 22,822 in the partition), and so does every line outside NETS (components, pins and special nets).

The router's windows were 44.5 by 49.5 um with 410,183 blockages (``shard_done[273]``), 49.7 by 54.6 um with 499,311 (``shard_done[460]``) and 39.3 by 45.7 um with 251,953 (partition). No route took more than about two seconds.

Window markers in the tracker's corner
--------------------------------------

The two markers of the first route are not a lack of tracks. The router's report reads:

::

    violation type: Corner Spacing
        srcs: net:_40822_ obstruction:
        bbox = (335.8400, 63.7740) - (335.8440, 63.7920) on Layer M2
    violation type: Lef58SpacingEndOfLine
        srcs: net:_40822_ obstruction:
        bbox = (335.8400, 63.7560) - (335.8440, 63.8100) on Layer M2

Both lie at the output pin of the driver ``_68686_``. The router kept the base's access to that pin: the M2 stub at y = 63.765 um, ending in the V1 via at x = 335.826 um. The obstruction is the M2 pad of a V2 via of ``_40773_`` at (335.853, 63.801) um, a net that feeds the same cell. The geometry is the base's, which has no marker, and the spliced design has none either. The stage writes each wire, via pad and patch of the other nets as a rectangle of its own. The router then checks corner and line-end spacing against edges that lie inside one merged shape of the real net.

A route with M5 allowed left the same two markers and added V4 and M5 to the changed masks. Wider layers do not cure this cause. We then merged each layer's blockage rectangles into polygons in the router's DEF, with a scratch script (KLayout's Python module), and routed again on M2 to M4. That route had no markers. Its splice also gave 0 markers over the full design, with no other net changed.

What was not checked
--------------------

- Timing of the changed paths. The pair adds two gate delays and 19 to 47 um of wire to a tracker register's next state and to a GF product path of the 1.2 GHz grade. Neither was timed on extracted wires.
- Equivalence of the spliced netlist (the pair is an identity), DRC and LVS of a merged GDS, antennas, and any sign-off check.
- A change of many nets at once in the tracker's corner, such as release 1.1's abort. One pair at a time routes there, but how many nets the corner can take round fixed metal is not known.
- A fix inside the partition changes the one master of all six copies, and the partition's views would be written again for the top. Neither was done.

Weaknesses found in the stage
-----------------------------

- The router's own count is not the fix's count. The fragmented blockages give false markers at pins, as shown above, and the router may detour round them or fail to reach a pin. ``metal_final.tcl`` counts the full design, so the stage's figure is still the right one. The change we propose is that ``metal_eco.py patch`` write each layer's blockages as merged polygons, the change tried above.
- Every spare taken pulls its cluster's tie net in. The low tie of a cluster (27 pins here) is routed again in full when one input leaves it. It is counted among the touched nets, so the ``nets_rerouted`` goal must count one tie net for each cluster used (three in release 1.3's fix).
- A spare already in use is taken again. ``patch`` calls any spare of the right master free unless the same cone list has used it. We ran the pair in front of ``data_shift[29]`` on ``ecr_top_metal``'s DEF. It took ``spare_column00_invx1_0``, which release 1.3 uses to drive ``metal_code29_n``, and left that net without a driver. Routing and the marker count would not see this. With a one-line change in a scratch copy, a spare whose output already drives a net is not free. The copy then took ``spare_column00_invx1_1`` (14.8 um) and ``spare_corridor16_invx1_1`` (24.4 um). A second metal fix on release 1.3 needs this change to ``scripts/metal_eco.py``.
