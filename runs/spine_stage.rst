Spine judging stage
===================

Judging a port's head beat (drop rules, stripe open, shard done) and arbitrating the six lanes in the same cycle chains a 48-way stripe lookup, the drop rules and a round-robin over five requesters. The spine was therefore written with the judged beat in a register of its own per port, ahead of arbitration. A single-cycle version was not written or synthesized, so this rests on that reading of the logic depth, not on a run. This uses one of the two spare cycles of the plan: acceptance to SRAM write is 5, 6 and 7 cycles for partitions 1, 2 and 3 hops out, within the 8 allowed.

With that stage in, the spine still missed by 121 ps in synthesis (34,427 cells). The worst path ran from a port's judged valid through the drain scheduler's pick, the port grant and the stripe open into the stripe state:

::

    judged_valid -> drain pick (waits for port use) -> port grant -> stripe open -> stripe_state

Fixes, all without a further cycle:

- The drain computes a copy of its pick from registers alone, used only while its starvation guard is active, so port grants no longer wait for the pick. (Since ``drain_guard``, that forced pick is chosen a cycle ahead and held in a register.)
- The egress room is kept as a counter with registered flags.
- The stripe open is applied in the tracker one cycle later, and every reader of the tracker's state adds the pending open back, so nothing outside sees the delay.
- The tracker holds the stripe at the drain pointer in registers, which removes two chained 48-to-1 lookups.
- Egress entries, ingress slots and the judged registers are clock-gated, so their flops need no hold mux.

.. list-table::
   :header-rows: 1

   * - Spine synthesis, 30 ps uncertainty
     - Before (``d897649``)
     - After (``348aad5``)
   * - worst slack
     - -121 ps
     - +2 ps
   * - worst slack, 110 ps uncertainty
     - -169 ps
     - +6 ps
   * - cells
     - 34,427
     - 28,898
   * - egress / distributor / tracker / ports
     - 12,562 / 11,417 / 6,496 / 3,851
     - 8,458 / 10,488 / 6,372 / 2,034

Synthesis trades spare slack for area, so its slack reads near zero in both runs. The run with 110 ps of uncertainty shows that the new RTL has at least 80 ps of margin. A lockstep simulation of the old and new spine on the same inputs, with the starvation guard forced about 830 times a run, showed no difference at the spine's ports.
