Spare-cell base of release 1.3
==============================

Release 1.3's base layers are the 1.2 GHz grade laid out again with spare cells: ``ecr_partition_spare`` (``make gds-partition-spare``) and ``ecr_top_spare`` (``make gds-top-spare``), from release 1.2's sources, constraints, floorplan, grid, clock and chain scripts. The clusters and their grid are derived in ``doc/plan.rst`` (section *Spare cells and metal fixes (release 1.3)*), and ``flow/scripts/spare_scan.tcl`` places them where the other levels stitch their chains, once after global placement and once after legalization. Every run below is at 8 threads, and slack is the layout tool's reading at SS unless a sign-off run is named.

.. image:: ecr_top_spare_route.png
   :alt: Routed spare-cell top, six partitions around the spine

The routed base top, run S4, drawn from its final DEF. At this scale the clusters (1.65 um2 each) do not show.

.. image:: ecr_partition_spare_route.png
   :alt: Routed spare-cell partition

The routed spare-cell partition, run S4.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Run
     - Change
     - Result
   * - S1
     - first layouts: 14 clusters in the partition, 45 at the top (a spine of 6 x 4 between its gaps)
     - Partition routed with 3 router markers on M4 at ``u_bank1``'s read data pin ``rdata_out[26]`` (net ``_02371_``), which the final stage's second route of the marked net did not clear: the router came down on M5 over the macro's edge because the channel's M4 tracks beside the pin were taken. The final stage now routes a marked net again together with the nets of every pin within 2 um of the marker (52 nets there), which left none. The top stopped in placement: stitching the chains again after legalization connected a scan input to a null net. The first stitch had left the chain's scan output on its last flop's output net; when that flop moved inside another chain, the old code destroyed its net with the port.
   * - S2
     - a first correction of the stitch: the old tail's net was kept unless a tie drove it
     - Both levels routed (partition 0 markers, top 0). Sign-off of the partition failed ``structure`` (8 scan outputs with drivers that fight), ``equiv``, ``rtl`` and ``gatesim`` (8 registers next to the chains' ends differ). Synthesis drives each scan output from the low tie through a buffer; keeping that buffer's net left a net named as the scan output beside the port's own, and the netlist that sign-off writes from the DEF joins the two. The stitch was corrected again: the old tail's net goes as in every release, and a flop whose output net went with it gets a new one when its turn in a chain comes. The released levels never reach that case, so their layouts do not change.
   * - S3
     - S2's corrections
     - Both levels routed with 0 markers, the partition's sign-off passes every check but the record. The placed-design check failed ``spares`` at the top: ``rebuffer12003`` in the spine's 2 um gap beside ``u_part3`` stood 20.0 um from its nearest cluster, and 497 cells lay beyond 18 um. Four rows over the spine without its gaps leave 19.3 um to a grid cell's corner.
   * - S4
     - the spine's grid over its full width with the gaps (x 222.408 to 376.608 um), 6 x 5 clusters (17.4 um to a corner)
     - 51 clusters at the top, worst reach 18.5 um, worst drift 0.65 um. Routed with 0 markers, setup -0.0 ps, hold +11.7 ps at FF. Kept.

Sign-off of S4 (this build, the layouts that the clean rebuild below reproduces): ``ecr_partition_spare`` passes its 28 checks and ``ecr_top_spare`` its 29, the record aside, which only a ``--record`` run can write (``make signoff`` runs with it). Every own check passes on both levels (``make spare-checks``): scan shift on 8 and 12 chains, MBIST at 1.2 GHz clean, with one defect, a pair and all 48, four-state reset, latency, flat timing in all 8 sessions, clock-pin slew in all 8, the drop sum and the placed-design check.

Against the grade
-----------------

T11 is release 1.2's layout (``runs/fast_grade.rst``), from the sign-off of its clean rebuild. S4 is from this build's sign-off and own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - T11
     - S4
   * - flat setup at SS (func), top registers / partition
     - +27.6 / +38.3 ps
     - +24.3 / +24.2 ps
   * - top to partition / partition to top / partition to partition
     - +164.6 / +88.3 / +178.1 ps
     - +150.5 / +139.0 / +260.5 ps
   * - ingress in / ingress out / egress in / egress out
     - +52.8 / +134.5 / +11.3 / +50.1 ps
     - +36.6 / +139.2 / +22.3 / +65.0 ps
   * - hold at FF, sign-off (func / shift and capture)
     - +14.9 / +14.9 ps
     - +8.1 / +3.8 ps
   * - hold at FF, flat (func / shift and capture)
     - +14.9 ps
     - +8.8 / +4.5 ps
   * - partition setup and hold, sign-off
     - +38.6 ps, +14.4 ps
     - +24.5 ps, +13.6 ps
   * - drop at the workload, VDD / VSS: partition; top
     - 0.351% / 0.252%; 1.335% / 1.834%
     - 0.375% / 0.347%; 1.330% / 1.829%
   * - drop at 1.25 times, VDD / VSS (limit 3%)
     - 2.108% / 2.607%
     - 2.131% / 2.720%
   * - power at TT, top; partition (estimates)
     - 304.3 mW; 46.6 mW
     - 303.9 mW; 46.4 mW
   * - cells placed, top; partition (sign-off's count, spares included)
     - 60,453; 20,394
     - 62,121 (714 spares); 20,182 (196 spares)
   * - logic cells, top; partition
     - 38,864; 14,147
     - 39,035; 14,147
   * - chains, top; partition
     - 2,080 to 2,082; 285
     - 2,092 to 2,097; 286 to 287
   * - global-route overflow, top; partition (edges)
     - 5; 7
     - 17; 4
   * - clock-pin slew at TT, top; partition
     - 29.1 ps; 27.7 ps
     - 30.0 ps; 28.6 ps

The flat groups moved by up to 14 ps either way with the spares in the placement; every one still has margin, and the judge (top registers) lost 3.3 ps. Hold at FF lost most: the worst scan-mode hold is now from ``scan_in[8]`` into the first flop of chain 8 (``u_test_access.u_mbist_ctrl.status_view[37]``, 3.8 ps), and in the mission modes from ``egr_tready`` into ``u_spine.u_egress.slice_count[0]`` (8.1 ps). In T11 the worst was a register-to-register scan path in the spine at 14.9 ps. The spare flops lengthen the chains, so chain 8 now starts on another flop with another route from its port, and the hold repair, which works on the layout tool's own reading, left 3.8 ps in sign-off's. The egress path's hold buffers were placed anew. Both pass, and the flat check reads 4.5 and 8.8 ps. The top's VSS drop keeps 0.051% of its 1.88% share.
