Drain guard in the even-spread order
====================================

The top testbench's throughput run measured 63.668 B/cycle against the required 64 (commit ``c912db6``):

::

    BENCH FAIL: ... core cycle 3129: ingress rate 63.668 bytes per cycle is below 64

Sixty port-cycles took no beat, in pairs at scattered cycles. The even-spread order never puts two ports on one partition, so the stall came from the drain scheduler's starvation guard winning over a port.

Two causes were found in a trace of the scheduler around cycle 383:

- The guard also counted cycles in which the waiting line was blocked by its drain-bus arrival slot while its partition was free. The specification counts only cycles in which a read was waiting and found no free partition. Fixing that alone took the loss from 60 to 52 port-cycles (63.712 B/cycle).
- With lowest-offset-first picking, a stripe's last lines sat in partitions 1 and 3. Around a shard boundary the even-spread order holds partitions 0 to 3 for five cycles in a row, so the guard fired as specified. The line order of a drain is free, so lines now drain from the outermost partitions inward, highest offset first in each group. Of the orders tried against the real port-use trace, this was the fastest that never needed the guard.

The guard's forced pick is now chosen a cycle ahead and held in a register, which keeps the port arbitration path as short as before.

The same change fixed the open priority. The lowest-numbered port with an opening beat always led, so a port opening a stripe every cycle held the others off for about 1,900 cycles (``test=opens``, ``test=mbist``). The lead now rotates.

.. list-table::
   :header-rows: 1

   * - Top bench figure
     - Before (``c912db6``)
     - After (``7bb7e91``)
   * - ingress, even-spread (B/cycle)
     - 63.668
     - 64.000
   * - egress (B/cycle)
     - 19.787
     - 18.430
   * - random order (B/cycle)
     - 61.835
     - 61.744
   * - starvation case, drain cycles (bound 184)
     - 139
     - 153
   * - runs passing
     - 6 of 12
     - 12 of 12

Spine synthesis at 1000 ps with 30 ps uncertainty gave +3 and +2 ps on two seeds (29,155 and 29,028 cells), against +5 and +1 before.

Still open: from the same traces the drain takes about 52 cycles a stripe in the even-spread order (about 50 before this change), against one completion every 48 cycles. The 60-stripe throughput run is too short to show it. By arithmetic, not by a run, the 48 stripe IDs would run out after some hundreds of stripes and ingress would then fall below 64 B/cycle. This is the case of review finding R2 and is being measured in a longer run.
