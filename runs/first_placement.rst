First placement
===============

Both levels were placed on the designed floorplan (commit ``ad660e9``), with scan flops swapped in and chains stitched by location. Slack is at SS with ideal clocks.

.. image:: ecr_partition_place.png

.. list-table::
   :header-rows: 1

   * - 
     - Partition
     - Top
   * - outline
     - 67.1 x 117.7 um, 53.0% at start
     - 614.0 x 128.0 um
   * - placed cells
     - 15,543 (2,211 um2), 57.2% utilization
     - 46,269 (7,129 um2)
   * - setup WNS / TNS
     - +154 ps / 0
     - -50 ps / -170 ps
   * - SLVT
     - 0%
     - 0%
   * - scan
     - 8 chains of 285 flops, longest hop 33.6 um
     - 12 chains of 1,939 to 1,942 flops
   * - placed-design check
     - 7 of 7 rules pass
     - 7 of 7 rules pass

The partition's worst path is in the GF array, from a lane data register through two XOR levels and two full adders used as XOR3 into a product register, with 154 ps to spare.

The top's four failing paths are all drain hops between partitions, for example:

::

    u_part5/drain_out_data[95]   737.9 ps after the partition's clock pin
    u_part4/drain_in_data[95]    library setup 144.5 ps
    slack                        -49.7 ps

The partition's timing view was written from the placed partition, before its clock tree, so its clock-to-output arcs run through unbuffered gated clock nets (380 to 850 ps). The drain register is behind a clock gate. We expect the views written after the partition's clock tree to remove this, and the top is not judged further until then.

The strip length is fixed, so the spine takes the width that the smaller partitions leave (153 um instead of 50). The top picture shows the partitions only, since the viewer does not draw the standard cells at this width.

.. image:: ecr_top_place.png

Not run: clock tree, routing, hold and the drop analysis at either level.
