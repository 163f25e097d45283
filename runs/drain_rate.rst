Sustained drain rate
====================

The throughput run of the top testbench covers about 60 stripes. Traces of it showed the drain taking about 52 cycles a stripe in the even-spread order, against one completion every 48 cycles, so a longer run was made to see whether drains keep up (review finding R2). The harness was a copy of the top testbench with a stripe count option and probes bound to the drain scheduler, run for 640 stripes with ``egr_tready`` high. It is not committed: the committed bench keeps its short throughput run.

Per stripe the drain spent 16 read cycles, 15 idle cycles forced by the rule of one read every second cycle, about 8.2 cycles on arrival-slot collisions, about 8.2 cycles with no free partition, and 2 cycles switching stripes. Most collisions came from the west and east drain buses sharing one write slot into the egress buffer.

Fixes (commit after ``8021bea``):

- The egress buffer has one write port for each drain bus, and the scheduler books arrival slots separately for each side, so only reads on one side can collide.
- A read can be issued in any cycle. The egress rate still holds, because reads go out only against free buffer entries, counting reads in flight, and the port sends one beat a cycle.
- The next COMPLETE stripe is taken from the tracker while the current one drains, so its first read can follow the previous stripe's last read in the next cycle.

A cheaper version that kept one shared write slot also kept up, but with 47.7 of 48 cycles busy, so it was not taken.

.. list-table::
   :header-rows: 1

   * - 640 stripes, even-spread
     - Before
     - After
   * - ingress over the last 300 stripes
     - 59.55 B/cycle
     - 64.000 B/cycle
   * - ingress per 100-stripe window
     - 64 until stripe 300, then 59.1
     - 64.000 in every window
   * - drain cycles a stripe
     - 52.4
     - 37.0 busy, 11.0 idle
   * - most lag from completion to release
     - 2,443 cycles and growing
     - 52 cycles, flat
   * - most stripes open at once
     - 48 (every ID)
     - 3
   * - port-cycles with no beat
     - 1,345
     - 0

The same change gives ``egr_tlast`` a synchronous reset, which the four-state reset check had found unknown after reset.

.. list-table::
   :header-rows: 1

   * - Spine synthesis at 1000 ps
     - Before
     - After
   * - slack, 30 ps uncertainty
     - +3 ps
     - +4 ps
   * - slack, 110 ps uncertainty
     - +1 ps
     - +1 ps
   * - cells
     - 29,155
     - 33,529
   * - area (um2)
     - 4,327
     - 4,685

The extra cells are the two-way write selects of the egress buffer's 16 x 256 bits. The top testbench passes all twelve runs on the new RTL (design 14 of 14, bench 17 of 17).

Not checked: the starvation guard fired 213 times in the 640-stripe run without costing a port cycle, and why it fires there was not traced. The spine's margin at synthesis stays thin.
