First synthesis
===============

Both levels were synthesized at full size at 1.0 ns from the first run, with SS libraries, LVT and RVT cells, and registers kept by name (commit ``ad660e9``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Planned cells
   * - ``ecr_partition``
     - 14,165 (8 macros)
     - 2,280
     - 4,140 (macros 2,202)
     - 25,000
   * - ``ecr_top``
     - 31,546 (6 partition instances)
     - 9,715
     - 31,578 (partitions included)
     - 18,000 own

The partition comes out at 57% of its planned size. Its flops are the lane slots (507), the products (512), the held line for forwarding (512), the second drain pair (257), the drain register (274) and the 128 line-written bits, which is what the plan described. The GF array is smaller than estimated because the 16 columns share the powers of each data byte across the four coefficients.

The top comes out at about 1.7 times its planned own size. The 16-beat egress buffer and the four ports' drop bookkeeping are most of it (see ``spine_stage``). It stays under the specification's cell bar.

Decisions
---------

- ``COLUMNS`` stays at 16. The macros take one read-modify-write a cycle, so more columns add no rate, and fewer would need a byte packer and a line assembler.
- The planned sizes are corrected to about 15,500 placed cells a partition and about 46,000 placed cells at the top. The partition's width follows from its area at 53% starting utilization (67 um instead of 84), and the spine takes the rest of the fixed strip length (153 um instead of 50).

Not checked here: the estimated slack is by fan-out wires and ideal clocks, before any repair.
