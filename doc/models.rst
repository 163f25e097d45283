Protocol models
===============

The stripe lifecycle, the drop rules, release order and the partition's forwarding path are the block's ordering rules. We check them with two small Murphi models in ``models/``, written for the rumur checker (Debian package ``rumur``). ``stripe.m`` follows the messages between the upstream, the ingress ports, the tracker, the drain scheduler and egress. ``rmw.m`` follows one partition's read-modify-write pipeline clock edge by clock edge. Both models are built at the smallest size at which requests collide, and both pass on the rules of ``doc/interface.rst``.

Running
-------

``make -C models`` generates each verifier into ``build/models/``, compiles it with ``-O2 -mcx16``, runs it under a 300 s time-out and then runs the broken variants. A model passes only if the verifier exits 0 and reports no error. Invariants, assertions, deadlock (a state with no enabled rule), the liveness property and every ``cover`` property count as errors, so a cover that is never hit also fails the run. A time-out or a missing checker fails too. ``make -C models stripe`` or ``rmw`` runs one model, ``make -C models broken`` runs only the variants and ``make -C models clean`` removes the build folder. The make target installs ``rumur`` from Debian's packages if it is missing.

Stripe model
------------

Sizes are two ingress ports, two stripe IDs, k = 2 and shards of two beats, so a stripe has two parity lines. One more stripe value stands for IDs 48 to 63 and one more shard value for a shard at or above k. The egress buffer holds two beats and every line leaves as one beat.

The upstream is part of the model. It sends every shard 0 to k-1 of a stripe once, on either port, and it reuses an ID only after the release pulse for it. It can also at any time send a beat for an ID of 48 to 63, a shard at or above k of a stripe in use, or a resend of a shard of the current use on either port, either concurrently with the first copy or later. Resends are allowed until the release, so a resend can start while its stripe is COMPLETE or DRAINING and end after the stripe is IDLE again. Each beat carries the use of its ID, so data left over from an earlier use can be told apart.

Each rule is one message. A port's first beat is judged by the five drop rules in their order, and the port keeps the decision until ``tlast``. A written first beat opens an IDLE stripe and appends it to the release queue, and a written ``tlast`` beat marks the shard done. The scheduler issues the reads of the first queued stripe with reads left, in any line order, and only while the reads in flight and the beats in the egress buffer leave a free entry. Reads reach egress in issue order. The stripe is released when its last read reaches the egress buffer, and the upstream sees the release at once. MBIST can be requested in any state. It closes ingress, is refused if a stripe is OPEN, and otherwise waits until every stripe is IDLE, runs and reopens ingress.

A parity line is held as a count of contributions per shard and a flag for any contribution from a shard at or above k or from another use of the ID. The model checks:

- Ownership. At most one port carries a written copy of a shard, and a carried shard is never done.
- Data. Every drain read finds each shard 0 to k-1 exactly once and nothing else, and every line is unwritten when MBIST runs.
- Order. A stripe is released only from the head of the queue, and egress carries whole stripes in the order they were opened.
- Messages. A written beat always finds its stripe OPEN, and the release queue and egress buffer never overflow.
- Progress. No state is stuck, and from every state the unit can reach a state with every stripe IDLE, both ports idle, egress empty and MBIST off.

The cover properties confirm that a resend is carried across the release of its stripe, that MBIST is requested with a stripe OPEN, that MBIST runs, and that both stripes are queued at once.

The model leaves out cycle timing. It has no skid buffers, lanes, arbitration, starvation guard or read spacing, and several opens in one cycle are interleaved rather than ordered by port. Writes take effect when their beat is judged, which is sound because lanes keep order (``rmw.m`` covers the partition's side of that). It also leaves out ``TAG_MISMATCH`` (the upstream never changes its tag within a shard), the error flags and ``DROP_COUNT``, writes to ``CODE`` and ``COEF``, shards with missing offsets, the second egress beat of a line, resets and the MBIST result.

RMW model
---------

The model has one partition with two line addresses and 2-bit values that stand for GF products. Each rule is one edge of ``core_clk`` and takes a new lane word (nothing, a write with any product, or a drain read) while the older words move on, so lane words can arrive back to back in any mix. A word is taken into the lane register at Eh. At Eh+1 the macro samples its read address and also takes the write of the word ahead, and it returns the old data when both hit one address. In the write cycle the stored line is taken from the previous write if that write hit the same address, and from the macro otherwise. It is then replaced by zero if the line-valid bit is clear, the product is XORed in, and the result is written at Eh+2. A drain read takes the same path, returns the stored line and clears the valid bit at Eh+2. Macro contents after power-up are arbitrary. No stall is modelled, and the only bypass is the one from the previous cycle's write.

The checker keeps, for each address, the XOR of every write taken since the last drain read of that address. Every drain read must return exactly that value. Cover properties confirm a drain read in the cycle after the last write to its line, a write forwarded from the write ahead of it, a write in the cycle after a drain read of its line, and a first write to a line whose macro word is not zero.

The model leaves out the lane slots that pass through, the GF array, the drain beats on ``drain_out``, MBIST muxes and reset. It also lets drain reads arrive every cycle, which is more often than the scheduler sends them.

Results
-------

Both models pass. Run times are with two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Memory
   * - ``stripe``
     - 795,168
     - 2,813,184
     - 18 s
     - 51 MB
   * - ``rmw``
     - 26,048
     - 286,528
     - 0.3 s
     - 3 MB

Decisions
---------

Writing the models forced these choices. They agree with the specification, and the last two add detail to it.

- A port keeps the drop decision of a shard's first beat until ``tlast``. A resend judged while its stripe is COMPLETE or DRAINING must be dropped whole even when its later beats arrive after the release.
- Each drain read takes the next arrival slot at egress. The scheduler moves to the next stripe once every read is issued, not once every read has arrived, so without the slots a read of the next stripe can overtake the last read of the previous one.
- An MBIST request that finds a stripe OPEN is refused. Waiting for that stripe to drain cannot end, because ingress is closed and the stripe cannot complete.
- Forwarding applies only when the previous lane word wrote the same address. After a drain read of a line its valid bit is clear, so a write in the next cycle starts from zero. The interface note says "when the previous lane word hit the same address", which should be read as "wrote".
- The line-valid vector is read in the write cycle, so it already holds the update of the word ahead. If it were sampled with the read address at Eh+1, it would need its own forwarding.

Broken variants
---------------

Each variant changes one constant of a model, and ``make -C models broken`` passes only if each fails with its expected violation. Each counterexample becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Violation and trace
     - Test
   * - ``stripe_drop_per_beat``
     - every beat is judged on its own
     - A copy of shard 0 on port 1 and a resend of shard 1 on port 0 are dropped at their first beats. The stripe drains and is released, and their last beats reopen it and mark both shards done with old data. The next drain finds line 0 without shard 0 (14 steps).
     - top bench ``test=drops``
   * - ``stripe_any_order``
     - reads reach egress in any order
     - Stripe 1 opens before stripe 0 and drains first. Once both of its reads are issued, a read of stripe 0 reaches egress ahead of the second read of stripe 1 (15 steps).
     - top bench ``test=backpressure``
   * - ``stripe_mbist_waits``
     - MBIST waits for an OPEN stripe
     - A first beat opens stripe 0 and MBIST is requested. Ingress is closed and the stripe never completes, so no rule is enabled (3 steps).
     - top bench ``test=mbist``
   * - ``rmw_no_forward``
     - no forwarding
     - A write to line 0 is followed in the next cycle by a drain read of it. The macro returns the old data and the read returns zero instead of the write (4 edges).
     - partition bench ``test=forward``
   * - ``rmw_late_valid``
     - valid bit sampled with the read address
     - A first write to line 0 is followed in the next cycle by a drain read. The read sees the bit as clear and returns zero (4 edges).
     - partition bench ``test=drain``
