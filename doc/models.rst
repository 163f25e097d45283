Protocol models
===============

The stripe lifecycle, the drop rules, release order and the partition's forwarding path are the block's ordering rules. We check them with three small Murphi models in ``models/``, written for the rumur checker (Debian package ``rumur``). ``stripe.m`` follows the messages of release 1.0 between the upstream, the ingress ports, the tracker, the drain scheduler and egress. ``abort.m`` follows the same messages with the stripe abort of release 1.1, and splits a beat's way through ingress into acceptance, judging and steering. ``rmw.m`` follows one partition's read-modify-write pipeline clock edge by clock edge. Every model is built at the smallest size at which requests collide. The stripe and RMW models pass on the rules of the interface note (``doc/interface.rst``). The abort model passes once two rules are added to it, and both are listed under Decisions.

Running
-------

``make -C models`` generates each verifier into ``build/models/``, compiles it with ``-O2 -mcx16``, runs it under a 300 s time-out and then runs the broken variants. A model passes only if the verifier exits 0 and reports no error. Invariants, assertions, deadlock (a state with no enabled rule), the liveness property and every ``cover`` property count as errors, so a cover that is never hit also fails the run. A time-out or a missing checker fails too. ``make -C models stripe``, ``abort`` or ``rmw`` runs one model, ``make -C models broken`` runs only the variants and ``make -C models clean`` removes the build folder. The make target installs ``rumur`` from Debian's packages if it is missing.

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

The model leaves out cycle timing. It has no skid buffers, lanes, arbitration, starvation guard or read spacing, and several opens in one cycle are interleaved rather than ordered by port. Writes take effect when their beat is judged. Lanes keep order, so this is sound for the partitions (``rmw.m`` covers their side), but it hides the cycles in which a beat waits in its skid buffer or a written beat waits for its partition. The abort model splits those steps, and it found one window in each that also exists in release 1.0 (see Decisions). It also leaves out ``TAG_MISMATCH`` (the upstream never changes its tag within a shard), the error flags and ``DROP_COUNT``, writes to ``CODE`` and ``COEF``, shards with missing offsets, the second egress beat of a line, resets and the MBIST result.

Abort model
-----------

Sizes are two ingress ports, two stripe IDs, k = 1 and shards of two beats, so a stripe has two parity lines. The egress buffer holds two beats and every line leaves as one beat. Ports and stripe IDs are symmetric (Murphi scalarsets). With k = 2 the model passed 11 million states without finishing in 5 minutes. One data shard is enough for the abort, because the abort acts on whole stripes and on port records: with k = 1 a stripe can still hold written lines, a shard in progress and a ``tlast`` beat waiting for its partition, and it can be OPEN or COMPLETE when the abort comes.

Each port has three places for a beat:

- a one-entry skid buffer for a first beat that is accepted but not yet judged,
- the port record, from the judging of a first beat to its ``tlast``,
- the judged slot, for a written beat that waits for its partition.

A first beat is accepted, then judged by the drop rules in their release 1.1 order, and a written one waits in the judged slot until it is steered. The steer stands for the write, since lanes keep order. The port can judge its next beat only once the slot is free, while a dropped beat never needs it. A last beat is judged as it is accepted and ends the port's record, and a written one also waits in the slot. Its shard is done when it is steered. The model takes the two rules proposed under Decisions: a ``tlast`` beat in the judged slot counts as carrying its shard, and a first beat that is still in the skid buffer when its stripe is released is dropped.

The upstream sends any shard of the current use of any ID on either port at any time, so a shard can be sent twice, concurrently or later, until the release. It does not know about aborts and may go on sending the aborted use until the release pulse, which it sees at once. It sends no beat of that use after the pulse and may then reuse the ID.

Software may abort either ID in any state. The abort is applied to an OPEN or COMPLETE stripe that is not already aborted, and any other abort changes nothing. An applied abort makes every port record that writes a shard of the stripe drop the rest of it, but leaves a beat in a judged slot to be written. The aborted stripe keeps its queue place. Its drain starts when it is the next to drain and no judged slot holds a beat of it, the reads clear its lines without a check, and its beats are discarded in their egress order without the host. It is released when its last read reaches the egress buffer, as a drained stripe is. MBIST is requested in any state. Its check waits until the buffers and slots are empty, and only a live OPEN stripe makes it refuse.

The model checks:

- Ownership. At most one written copy of a shard exists, counting port records that write it and ``tlast`` beats waiting in a judged slot, and such a shard is never done. After an abort no port record writes a shard of the stripe.
- Data. Every drain read of a live stripe finds each shard exactly once. Reads of an aborted stripe clear its lines, so a beat that reached a line after the discard would show up in the next use of the ID.
- Order. A stripe is released only from the head of the queue. Egress carries whole stripes in the order they were opened, and a beat reaches the host only if its stripe was not aborted, while every beat of an aborted stripe is discarded.
- Messages. A written beat finds its stripe OPEN and in the use it was sent for, never IDLE, COMPLETE, DRAINING or released.
- Progress. No state is stuck, and from every state the unit can reach a state with every stripe IDLE and none aborted, every port empty, egress empty and MBIST off.

The cover properties confirm an abort that meets a written beat in a judged slot, a discard that waits for such a beat, an abort of a COMPLETE stripe, an abort refused because the drain has started, an MBIST start that meets an aborted stripe, an aborted stripe queued ahead of a live one, and MBIST running. Two covers show the reuse of an ID while its aborted use is still being discarded at egress and while a port still drops a shard of the previous use. Two more reach the windows listed under Decisions: a copy of a shard judged while the shard's ``tlast`` beat waits, and a first beat judged after the release of the use it was accepted for.

The model leaves out the core reset. A reset puts every part of the unit in its start state, and the upstream has to restart as well, since no release pulse comes for the stripes that were in use, so the reset adds no state to check. As a rule enabled in every state it would also let every state reach the quiet state through it, and the progress check would then prove nothing. The second skid buffer entry, arbitration, the drain's starvation guard and read spacing are left out, as are IDs 48 to 63, shards at or above k, ``TAG_MISMATCH``, the error flags, ``DROP_COUNT``, ``ABORT_COUNT``, writes to ``CODE`` and ``COEF`` and the MBIST result. The stripe model covers the drop rules for those beats, and the abort changes only which flag they raise.

RMW model
---------

The model has one partition with two line addresses and 2-bit values that stand for GF products. Each rule is one edge of ``core_clk`` and takes a new lane word (nothing, a write with any product, or a drain read) while the older words move on, so lane words can arrive back to back in any mix. A word is taken into the lane register at Eh. At Eh+1 the macro samples its read address and also takes the write of the word ahead, and it returns the old data when both hit one address. In the write cycle the stored line is taken from the previous write if that write hit the same address, and from the macro otherwise. It is then replaced by zero if the line-valid bit is clear, the product is XORed in, and the result is written at Eh+2. A drain read takes the same path, returns the stored line and clears the valid bit at Eh+2. Macro contents after power-up are arbitrary. No stall is modelled, and the only bypass is the one from the previous cycle's write.

The checker keeps, for each address, the XOR of every write taken since the last drain read of that address. Every drain read must return exactly that value. Cover properties confirm a drain read in the cycle after the last write to its line, a write forwarded from the write ahead of it, a write in the cycle after a drain read of its line, and a first write to a line whose macro word is not zero.

The model leaves out the lane slots that pass through, the GF array, the drain beats on ``drain_out``, MBIST muxes and reset. It also lets drain reads arrive every cycle, which is more often than the scheduler sends them.

Results
-------

Every model passes. Run times are with two threads.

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
   * - ``abort``
     - 821,179
     - 4,960,204
     - 46 s
     - 57 MB
   * - ``rmw``
     - 26,048
     - 286,528
     - 0.3 s
     - 3 MB

Decisions
---------

Writing the models forced these choices. The last two are rules that the abort model found, since it splits a beat's way through ingress, and both hold for release 1.0 as well.

- A port keeps the drop decision of a shard's first beat until ``tlast``. A resend judged while its stripe is COMPLETE or DRAINING must be dropped whole even when its later beats arrive after the release.
- Each drain read takes the next arrival slot at egress. The scheduler moves to the next stripe once every read is issued, not once every read has arrived, so without the slots a read of the next stripe can overtake the last read of the previous one.
- An MBIST request that finds a stripe OPEN is refused. Waiting for that stripe to drain cannot end, because ingress is closed and the stripe cannot complete.
- Forwarding applies only when the previous lane word wrote the same address. After a drain read of a line its valid bit is clear, so a write in the next cycle starts from zero. The interface note says "when the previous lane word hit the same address", which should be read as "wrote".
- The line-valid vector is read in the write cycle, so it already holds the update of the word ahead. If it were sampled with the read address at Eh+1, it would need its own forwarding.
- A ``tlast`` beat that was judged and written before an abort is still written, and the discard waits for it, but its shard is not marked done.
- The MBIST check counts only live OPEN stripes. An abort applied in the cycle of the check can be seen or not, and both orders pass.
- After a core reset the upstream must treat every ID as released, because no release pulse comes for the stripes that were in use.
- A shard's port record ends when its ``tlast`` beat is judged, but the shard is done only when that beat is steered. A copy of the shard judged in between meets neither rule 5 (``SHARD_DONE``) nor rule 6 (``SHARD_BUSY``) as written (rules 4 and 5 of release 1.0), so it is written a second time. A ``tlast`` beat that waits for its partition must count as carrying its shard. A copy on the same port is then dropped under rule 5 and a copy on another port under rule 6.
- A first beat that is accepted before the release pulse of its stripe and judged after it would find the stripe IDLE and open it again with data of the released use. Every beat that a skid buffer holds for the stripe when the pulse is sampled, including one accepted at that edge, is therefore judged as the stripe stood before the release. A first beat of the aborted use is then dropped under rule 2 and one of a drained use under rule 3. Holding the pulse until the buffers hold no beat of the stripe is not enough, because the upstream can present a beat in the pulse cycle before it has seen the pulse.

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
   * - ``abort_last_uncarried``
     - a waiting ``tlast`` beat does not count as carrying its shard
     - Port 1 writes the first beat of shard 0 of stripe 1, and its ``tlast`` beat is judged and waits for its partition. A copy of shard 0 on port 0 is then judged and written, so two written copies exist (6 steps).
     - top ``test=abort_race``, case ``copy``
   * - ``abort_stale_first_beat``
     - a first beat accepted before the release is judged as the stripe stands
     - Port 1 writes the first beat of shard 0 of stripe 1, and a first beat of the same use waits in the skid buffer of port 0. The stripe is aborted, discarded and released. The waiting beat is then judged, reopens the stripe and writes data of the released use (11 steps).
     - top ``test=abort_race``, cases ``stale`` and ``release``
   * - ``abort_discard_early``
     - the discard does not wait for judged beats
     - Port 1 writes the first beat of shard 0 of stripe 1, which waits for its partition. The stripe is aborted and its first discard read is issued, and the beat then reaches a stripe that is DRAINING (5 steps).
     - top ``test=abort_race``, case ``arbitration``; the fault itself cannot be seen at the ports, since no discard read overtakes a waiting beat
   * - ``abort_keeps_shard``
     - an abort leaves port records writing
     - Port 1 writes the first beat of shard 0 of stripe 1 and the stripe is aborted. The port still writes the shard (3 steps).
     - top ``test=abort_race``, cases ``first_beat`` and ``shard_beats``
   * - ``rmw_no_forward``
     - no forwarding
     - A write to line 0 is followed in the next cycle by a drain read of it. The macro returns the old data and the read returns zero instead of the write (4 edges).
     - partition bench ``test=forward``
   * - ``rmw_late_valid``
     - valid bit sampled with the read address
     - A first write to line 0 is followed in the next cycle by a drain read. The read sees the bit as clear and returns zero (4 edges).
     - partition bench ``test=drain``
