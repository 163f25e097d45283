Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported faults with a failing case each. The plan was fixed for R1 to R10 before the RTL was written. S1 to S5 came from a second reading of the plan and the requirements, and were settled in ``interface.rst`` and the reference model.

Testbench runs are named as in ``designs/ecr_top.json`` (top) and ``designs/ecr_partition.json`` (partition). The status of each run is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A stripe owned by one partition caps the rate: four ports on shards of one stripe hit one partition, 16 B/cycle.
     - high
     - A line is owned (``line mod 6``), so a shard's beats visit every partition. The 64 B/cycle figure is stated for the even-spread order, and a random-order figure is reported beside it.
     - top ``test=workload`` (FIGURE ingress_bytes_per_cycle, at least 64), ``test=random`` (random order, and all four ports on one stripe)
   * - R2
     - Drains fall behind completions when a whole stripe drains from one busy partition.
     - high
     - Lines spread over all six partitions. Reads go into partitions that no port uses, the two drain buses have their own write ports into the egress buffer, and the scheduler moves on once a stripe's reads are issued. After 8 cycles of waiting it wins one cycle.
     - top ``test=workload`` (at least 20 stripes, egress rate figure), ``test=starve``
   * - R3
     - Completion seen late lets the next use of a stripe ID in, and holding a beat for a COMPLETE stripe deadlocks in-order release.
     - high
     - Shard done and COMPLETE are decided at E1 when the tlast beat is steered. Beats for COMPLETE or DRAINING stripes are dropped and counted. ``ing_release_valid`` tells the upstream when an ID may be reused.
     - Murphi model ``stripe``; top ``test=drops`` (next use before and after release), ``test=backpressure`` (full release queue)
   * - R4
     - A repeated shard is caught only after its first copy's writes return, so a resend or a concurrent copy corrupts parity.
     - high
     - Each port keeps the stripe and shard it carries from the first beat to tlast. A shard already done or carried by another port is dropped and counted.
     - top ``test=drops``; Murphi model ``stripe``
   * - R5
     - The egress reserve is smaller than the round trip of a hold signal to the partitions.
     - medium
     - No hold reaches the partitions. Reads are issued only against free egress-buffer entries, counting reads in flight, each with its own arrival slot.
     - top ``test=backpressure``
   * - R6
     - Changing k or a coefficient with stripes open hangs release or corrupts parity.
     - medium
     - A write to CODE or COEF gets ERROR unless every stripe is IDLE.
     - top ``test=config``
   * - R7
     - Separate reset synchronizers let a partition enter reset before ingress closes, so a beat is accepted into logic in reset.
     - medium
     - One synchronizer per domain. The core reset reaches the partitions through the control chain after the spine. Ingress stays closed 8 cycles after reset.
     - top ``test=core_reset``; partition ``test=reset``
   * - R8
     - MBIST start races ingress, so a beat accepted in the closing cycle meets engines that own the macro pins.
     - medium
     - A start first closes ingress and waits until ports, lanes and tracker are empty.
     - top ``test=mbist`` (start during traffic)
   * - R9
     - One feed point a bump misses the top's 1.8% drop share, and the kit's SRAM view alone draws about 5.4 mW.
     - medium
     - Each bump feeds every M9 strap under its pad, the grid is sized from a solved mesh, and the analysis reads an SRAM view scaled to 3 mW.
     - sign-off ``ir`` at both levels; power-grid run record in ``runs/``
   * - R10
     - Six 10 um channels left about 6 um for the east-end column.
     - low
     - Four 8 um channels, the spine's hop latches inside the spine, and the column and margins counted in the strip width (about 614 um).
     - placed-design check (channel widths, strip ratio, column width)
   * - S1
     - MBIST started with a stripe OPEN hangs: the stripe can only complete through ingress, which the start has closed.
     - high
     - Once ports and lanes are empty, an OPEN stripe refuses the start (``refused`` in MBIST_STATUS) and ingress reopens.
     - top ``test=mbist`` (start with a stripe open); Murphi model ``stripe``
   * - S2
     - The tail of a dropped duplicate shard is accepted once its stripe becomes IDLE, opens the stripe again and corrupts the next use of the ID.
     - high
     - The drop is decided at the shard's first beat and held on the port until tlast. A dropping port does not count as carrying.
     - top ``test=drops``; Murphi model ``stripe``
   * - S3
     - After a core reset ingress reopens before k, m and the coefficients are set again, so beats are lost or coded with the reset table, and configuration writes are refused under traffic.
     - medium
     - ``CONTROL.enable`` is cleared by core reset and ingress stays closed until software sets it.
     - top ``test=core_reset``, ``test=config``
   * - S4
     - A coefficient write in the cycle of a stripe's first beat is accepted and splits the stripe between two codes.
     - medium
     - The write is checked and applied in the same core cycle, and is refused when a head beat is being judged in that cycle.
     - top ``test=config`` (write swept across the cycles around a first beat)
   * - S5
     - The top's drop run cannot reach the required workload with only its own throughput run, so the drop reads low.
     - medium
     - Each partition instance is given the power of the partition's own full-rate run in the top's analysis, and the top's throughput run counts only for the top's own logic.
     - sign-off ``power`` and ``ir`` of the top (partition power taken from its own run)

Mutant survivors
----------------

The sign-off mutant check leaves the mutants below alive, and its own proof did not show them equivalent. Each was traced through the RTL. Most change nothing at their level's ports under the specification, for the reason given, so the testbenches have no check for them. Six survivors of ``ecr_top_abort`` and ``ecr_top_fast``, four mutants in all, do show at the ports, in sequences that the locked testbench of those releases never makes. Release 1.3's testbench (``designs/ecr_top_metal.json``) makes them in ``test=abort_ports``, which runs after ``test=abort`` in the same run. Release 1.3's distributor and ingress are the grade's. Release 1.1's hold the same record and stale logic, and judge a beat one cycle sooner after its acceptance. The numbers are those of the check's draw.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - Level, number
     - Mutant
     - Why the ports do not see it, or the test that shows it
   * - partition 24
     - ``ecr_mbist_engine.sv:85``, ``address[6]`` inverted where the address holds
     - The inverted bit acts only while ``run`` is high and the engine has stopped, which happens only after March C- has finished. The read and write enables are then 0, so only idle address pins of the macros change, and the next start and a reset both load address 0.
   * - top 96
     - ``ecr_mbist_engine.sv:92``, ``u_part4.u_mbist.element[2]`` stuck at 0 as the engine stops
     - At the end of the last March element the element register becomes 1 instead of staying 5. Read, write and compare are then off and ``done`` does not depend on the element, so only the idle data pins of the macros change, and the next start and a reset set the element to 0.
   * - top 98
     - ``ecr_mbist_engine.sv:74``, ``u_part0.u_mbist.run`` stuck at 1 in ``run && !run_last``
     - In mission mode the ``u_part0`` engine restarts itself every cycle, but the register that drives its ``run`` input keeps the macro pins on the mission path, ``done`` stays 0, and the MBIST controller reads the fail bits only when every engine is done in an MBIST run. In the first MBIST cycle both designs start, and the mutant's zero write to address 0 one cycle early is repeated by the first step of March C-.
   * - top 108
     - ``ecr_tracker.sv:60``, ``opened`` stuck at 1 in ``open_hot[16]``
     - The distributor drives the open stripe number to 0 in every cycle without an open, so the registered number can be 16 with ``opened`` at 0 only in the cycle after a reset edge that met an open. The reset is still asserted then, because a core reset of the minimum length spans many core cycles, so the stripe states stay IDLE and no head beat reads ``stripe_idle``. The second reset edge finds the buffers empty and loads 0. A reset of a single core edge would open stripe 16 in the mutant.
   * - ecr_top_abort 0
     - ``ecr_distributor.sv:370``, ``abort_continue[3]`` inverted where a first beat sets ``carry_aborted``
     - The inversion acts on port 3 only, for a first beat of the released stripe judged in the cycle of its release pulse. A new shard judged then starts a record of the aborted stripe instead of an ordinary dropped record, so the rest of the shard, offered after the pulse, opens the ID again (the case of A13). A record that continues in that cycle loses its mark instead, so it ends at its own ``tlast`` rather than at the release. ``test=abort_race`` sweeps the release on port 1 alone. Release 1.3's ``test=abort_ports``, case ``release``, sweeps it on port 3, and the mutant opens the ID with the shard's second beat.
   * - ecr_top_abort 19
     - ``ecr_distributor.sv:362``, ``release_head[1]`` stuck at 1
     - On port 1 a first beat of an aborted stripe, judged in any cycle but a release pulse of its own stripe, starts an ordinary dropped record instead of a record of the aborted stripe. Drops and flags are the same, but when upstream cuts that late shard short, the next shard on port 1 is dropped under ``TAG_MISMATCH`` instead of being judged as a first beat. ``test=abort`` cuts only records that the abort itself marks, and its late shard on port 1 ends with ``tlast``. Release 1.3's ``test=abort_ports``, case ``cut``, cuts a late shard on every port and follows it with a shard of another stripe, which the mutant drops on port 1.
   * - ecr_top_abort 97
     - ``ecr_mbist_engine.sv:92``, ``u_part4.u_mbist.element[2]`` stuck at 0 as the engine stops
     - The same mutant as top 96. The engine and the MBIST controller are release 1.0's, so the same reason holds.
   * - ecr_top_abort 99
     - ``ecr_mbist_engine.sv:74``, ``u_part0.u_mbist.run`` stuck at 1 in ``run && !run_last``
     - The same mutant as top 98, with the same reason.
   * - ecr_top_abort 108
     - ``ecr_tracker.sv:70``, ``opened`` stuck at 1 in ``open_hot[16]``
     - The same mutant as top 108, with the same reason. In release 1.1 the wrong ``open_hot[16]`` also marks stripe 16 abortable in that cycle, but the abort request register is held at 0 while the core is in reset, so no abort can meet it.
   * - ecr_top_fast 0
     - ``ecr_distributor.sv:369``, ``abort_continue[3]`` inverted where a first beat sets ``carry_aborted``
     - The same mutant as ecr_top_abort 0. In the grade the first beat judged in the pulse cycle is the one accepted at the edge before the pulse's, since every beat waits a cycle in the port slot. ``test=abort_ports`` shows it as for ecr_top_abort 0.
   * - ecr_top_fast 19
     - ``ecr_distributor.sv:361``, ``release_head[1]`` stuck at 1
     - The same mutant as ecr_top_abort 19, shown by ``test=abort_ports``, case ``cut``.
   * - ecr_top_fast 31
     - ``ecr_distributor.sv:361``, ``head_stripe[2] == release_stripe`` inverted in ``release_head[2]``
     - Port 2 takes every release but its own stripe's as the release of its head. In the pulse cycle a first beat of the released, aborted stripe then starts a record of the aborted stripe, and the rest of its shard opens the ID again, as for ecr_top_abort 0. A late first beat of an aborted stripe judged while another stripe is released starts an ordinary dropped record, as for ecr_top_abort 19. ``test=abort_race`` sweeps the release on port 1 alone. ``test=abort_ports``, case ``release``, sweeps it on port 2, and the mutant opens the ID with the shard's second beat.
   * - ecr_top_fast 99
     - ``ecr_mbist_engine.sv:92``, ``u_part4.u_mbist.element[2]`` stuck at 0 as the engine stops
     - The same mutant as top 96, with the same reason.
   * - ecr_top_fast 101
     - ``ecr_mbist_engine.sv:74``, ``u_part0.u_mbist.run`` stuck at 1 in ``run && !run_last``
     - The same mutant as top 98, with the same reason.
   * - ecr_top_metal 99
     - ``ecr_mbist_engine.sv:92``, ``u_part4.u_mbist.element[2]`` stuck at 0 as the engine stops
     - The same mutant as top 96, with the same reason. Release 1.3's partition RTL is release 1.0's.
   * - ecr_top_metal 101
     - ``ecr_mbist_engine.sv:74``, ``u_part0.u_mbist.run`` stuck at 1 in ``run && !run_last``
     - The same mutant as top 98, with the same reason. The other 30 mutants of this draw are caught, the four that ``test=abort_ports`` was written for among them.
   * - ecr_top_fast 102
     - ``ecr_ingress.sv:140``, ``g_stale[0].hit`` stuck at 0 where ``g_port[3].u_ingress`` loads ``slot_stale_aborted``
     - The first entry of port 3's buffer still takes the stale mark of a release, but never records whether the released use was aborted. The register has no reset, so a stale first beat in that entry flags ``STRIPE_ABORTED`` or ``STRIPE_CLOSED`` by its power-up value instead of by the use. ``test=abort_race`` takes its stale beats on port 1. ``test=abort_ports``, case ``release``, places a first beat accepted at the pulse's edge in that entry of port 3, after an aborted use and after a drained one, so one of the two flags is wrong whatever the power-up value.

Stripe abort (release 1.1)
--------------------------

The stripe abort of release 1.1 was reviewed in the same way, from the requirements, the plan and ``interface.rst``, by a reviewer who had no part in its design. Each case was worked through the abort rules cycle by cycle, and each finding was settled in the text of ``interface.rst`` as the fix column says. The runs are those of the release 1.1 top testbench. We found no case in which an abort changes the parity of another stripe, since a written beat always reaches its line before the discard read of that line. The faults lie in how an abort meets the next use of its stripe ID, the port records and the cycles that no port shows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - A1
     - Stripe 9 waits for its last shard and software, which has timed it out, writes 9 to ``STRIPE_ABORT``. The shard arrives while the write crosses to the core, so stripe 9 drains to egress in full and is released in cycle t. The handlers reuse ID 9, and its first beat is judged at t + 6. The write is applied at t + 20 to the new use, which is OPEN, and gets OKAY. Software believes the old use was discarded although its parity left on egress, and the new use is discarded with no flag. The upstream sees an ordinary release pulse.
     - high
     - Settled in the text, without a new register. An abort names an ID, so the interface now binds upstream to stop sending a stripe before software aborts it and to reuse the ID only after the next release pulse for it. The case above breaks that rule: the abort is written while upstream still sends. A use count checked by ``STRIPE_ABORT`` would close the race in the hardware, at the cost of a 48-entry register file in the ECO, and is left for a later release.
     - none: outside the upstream rule; listed
   * - A2
     - Stripe 5 (k = 4) has shards 0 and 1 written. The handler of port 2 has lost shard 2, and shard 3 waits in the handler of port 3 behind other traffic. Software aborts 5 in cycle t, it is the head, its discard starts at t + 1 and it is released at about t + 25. The allocator upstream reuses 5 at once. At t + 40 the first beat of the old shard 3 is judged, finds 5 IDLE and opens it, or joins the new use as its shard 3 if that is already OPEN, and the new shard 3 is then dropped under ``SHARD_DONE``. The new use drains with stale data in its parity and nothing is flagged.
     - high
     - Settled by the same rule: upstream stops sending the stripe before the abort, so no beat of the old use arrives after the release. Every beat accepted before the abort is judged within a few cycles, long before the discard ends, and is dropped or waited for. ``STRIPE_RELEASE`` was not taken, since it would make every abort a two-step procedure.
     - top ``test=abort`` (late shard of an aborted stripe, before and after its release)
   * - A3
     - Port 0 carries shard 3 of stripe 5 and the handler loses beats 9 to 15, ``tlast`` among them. Software aborts 5, which is discarded and released, but port 0 keeps its record until a ``tlast``. The next shard on port 0 (shard 0 of stripe 6) differs from the record, so every beat is dropped under ``TAG_MISMATCH`` and its ``tlast`` only ends the record. Stripe 6 stays OPEN and must be aborted too, although it was sent in full. A resend of shard 3 of stripe 5 on port 0 matches the record and is lost the same way. A lost tail is the usual way upstream loses a stripe, so one abort costs the next stripe on that port.
     - high
     - Fixed. A port's record of an aborted stripe ends at its ``tlast`` beat, at the first beat whose stripe or shard differs (judged as a first beat, not as ``TAG_MISMATCH``), or at the stripe's release. The offset rule was not taken: a resend of the same shard after the release starts a new record anyway.
     - top ``test=abort`` (shard cut before ``tlast``, then a full shard on the same port)
   * - A4
     - Stripe 4 is COMPLETE and next in the queue, and the last read of the stripe ahead is issued in cycle t. The text does not say whether the drain of stripe 4 starts in t, in t + 1 or with its first read, which may wait many cycles for egress-buffer room while ``egr_tready`` is low. An abort applied at t + 1 gets OKAY under one reading and ERROR under another. No port shows the drain start, so the testbench cannot predict the response. The same holds for the judge cycle of a first beat that opens S.
     - medium
     - Fixed. The drain starts in the cycle in which the stripe becomes DRAINING, which no port shows, and near it the outcome is checked by its agreement with egress: OKAY and no beat of S, or ERROR and every beat of S.
     - top ``test=abort_race`` (abort swept across the drain start with ``egr_tready`` low and high)
   * - A5
     - Port 1 carries shard 2 of stripe 7, and its beat at offset 4 is judged in cycle t, in which the abort of 7 is applied. The text covers a first beat judged in that cycle and drops "from the next beat", but does not say whether a later beat judged in that cycle is written. ``DROP_COUNT`` and ``ERROR_FLAGS`` bit 6 differ between the two readings. If that beat carries ``tlast``, whether its shard is done is also unstated.
     - medium
     - Fixed as proposed: every beat judged in the cycle of the abort is judged as without it, and a shard whose ``tlast`` beat was written before the abort is done when that beat is steered.
     - top ``test=abort_race`` (abort swept across the beats of a shard)
   * - A6
     - The last beat of stripe 5 enters the egress buffer and the release pulse follows. A first beat of 5 accepted two cycles before the pulse waits in its skid buffer behind a beat that lost arbitration and is judged in the cycle of the pulse. The text says only that a beat accepted after the pulse opens the stripe and one judged before it is dropped, so this beat may open 5 or be dropped. The text also still drops it "under rule 2", which in the release 1.1 table is ``STRIPE_ABORTED``, while a stripe that was not aborted drops under ``STRIPE_CLOSED``, now rule 3.
     - medium
     - Fixed. The stripe is IDLE from the cycle after the release pulse, as in release 1.0, and a first beat judged in the pulse cycle or earlier is dropped under rule 2 (``STRIPE_ABORTED``). The release 1.0 section keeps its own rule numbers.
     - top ``test=abort_race`` (first beat judged in the cycles around a release)
   * - A7
     - ``egr_tready`` is low with the ``tlast`` beat of stripe 3 at the head of the egress buffer and 15 beats behind it. Stripe 4 is aborted and next, with m = 4 (32 beats). Its discard reads need buffer room, so none is issued and stripe 4 is not released until the DMA takes beats of stripe 3, although none of its beats is ever sent. When ``egr_tready`` rises, the text says both that discarded beats leave "in their order" and "whether or not ``egr_tready`` is high", and gives no rate, so the cycle in which stripe 5's first beat is presented is unstated.
     - medium
     - Fixed in part. Discarded beats keep their egress-buffer entries, so releases stay in queue order through one release path. The text now says that they leave in order, one a cycle, without waiting for ``egr_tready`` once the beats ahead have left, so back-pressure delays a discard only through the stripes ahead of it.
     - top ``test=abort`` (abort with ``egr_tready`` held low)
   * - A8
     - Software writes 9 to ``STRIPE_ABORT``, the request crosses, and a fabric reset then ends the access. The abort is applied in the core, but software has no response. It writes again and gets ERROR, which it would also get if stripe 9 had started its drain (its parity leaves on egress), had been released, or had never opened. No register shows which stripes are aborted, since ``TRACKER`` gives only the count and the head, so software cannot tell the host DMA whether parity for stripe 9 will come.
     - medium
     - None. ``ABORT_COUNT`` counts the discards that ended, so software that lost a response reads it after the next release pulse of the ID. A per-stripe state register is left for a later release.
     - none
   * - A9
     - After an abort of stripe 2, port 0 drops the tail of its shard one beat a cycle, and each beat sets ``ERROR_FLAGS`` bit 6 and adds one to ``DROP_COUNT``. Software writes 0x40 to ``ERROR_FLAGS`` and any value to ``DROP_COUNT`` to start afresh, and in the cycle each write is applied a tail beat is also dropped. Neither release states whether bit 6 then reads 0 or 1, or ``DROP_COUNT`` 0 or 1.
     - medium
     - Fixed. The text states the release 1.0 behaviour, which holds for bit 6 too: the flag is set afterwards, and ``DROP_COUNT`` holds the beats dropped in that cycle.
     - to be added
   * - A10
     - Under full traffic every port judges a head beat every cycle. A write to ``CODE`` is refused in any such cycle, and ``STRIPE_ABORT`` is "checked and applied in one core cycle, as a write to ``CODE`` is". Read that way, no abort is applied while beats flow, which contradicts the table of requests that meet an abort.
     - low
     - Fixed as proposed: traffic on the ports does not refuse an abort.
     - top ``test=abort`` (abort under the even-spread workload)
   * - A11
     - Stripe 3, opened first, and stripe 8 both lose a shard. The upstream reports only stripe 8, and software aborts it and gets OKAY. Stripe 8 keeps its place behind stripe 3, which stays OPEN, so stripe 8 is never released and every later stripe waits too. The text says that later stripes drain after an aborted one, but not that the aborted one waits for every earlier stripe. The opening sentence ("abort one stripe") can also be read as one aborted stripe at a time.
     - low
     - Fixed: one stripe with each write, and an aborted stripe waits behind every stripe opened before it, so an older stripe stuck OPEN must be aborted too.
     - top ``test=abort`` (abort behind an OPEN head, then of the head)
   * - A12
     - A driver for both releases cannot tell them apart from ``ID`` or ``IDCODE``, which keep their release 1.0 values, as the section's last sentence requires. Its only test for the abort is a read of 0x020, taking an ERROR as release 1.0.
     - low
     - None for ``ID`` and ``IDCODE``: release 1.0's tests, which read ``ID``, must pass unchanged on release 1.1. Software tells the releases apart by a read of ``ABORT_COUNT`` (0x024), which gets ERROR in release 1.0 and OKAY in release 1.1.
     - to be added
   * - A13
     - Found by the testbench, not the review. k = 2. Stripe 1 has shard 0 written and is aborted. Port 1 sends shard 1 so that its first beat is accepted at the edge where the release pulse rises and its second at the next edge. The first beat is judged in the pulse cycle, before its slot's stale mark is set, and starts a record of the aborted stripe, which ends at the release; the second beat is then judged as a first beat and opens stripe 1 again.
     - medium
     - Fixed in release 1.1's RTL, as the interface note says (the beat and its shard are dropped): a first beat of the released stripe judged in the pulse cycle starts an ordinary dropped record of the released use, not a record of the aborted stripe, so the rest of its shard is dropped as a continuation. A beat that continues a record of the aborted stripe in that cycle keeps the record's mark, and the record ends at the release. Upstream may send beats of the aborted use until the release pulse and none after it (interface note, *Stripe abort*), so the case lies within normal use. The bench's reference model draws the line at the record's first beat being accepted at the pulse's edge; a first beat of an aborted stripe accepted earlier but held behind a waiting beat until the pulse cycle is dropped with its shard by the RTL, as the note's "whenever it is judged" says, and is not generated by the bench. For a drained stripe ``release_copy`` generates it.
     - top ``test=abort_race``, case ``release``

The 1.2 GHz grade's plan (the last section of ``plan.rst``) was read against the requirements for the paths that bind at 0.8333 ns, which gave G1 to G4. Its budgets section was then reviewed from the requirements, ``plan.rst`` and ``interface.rst`` alone, by a reviewer who had no part in it and did not read the RTL. Each case was worked cycle by cycle, with edges numbered so that a beat presented in cycle n - 1 with ``tready`` high is accepted at edge n. The reviewer found every budget figure right and raised G5 to G20. The runs are those of the release 1.1 top testbench on the grade's RTL (``designs/ecr_top_fast.json``), with the abort timing corrected as G21 describes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - The ingress inputs bind too. The flat ingress-input group read +92.0 ps at the slow corner in release 1.0 (a port to ``g_port[*].u_ingress.head_user[10]``). At 0.8333 ns 408 ps remain after the 400 ps budget and the 25 ps uncertainty, against the 478 ps that the path takes: about -70 ps. The ``code_k`` decode does not start this path.
     - high
     - Every ingress input lands in a port slot register before any logic reads it. This costs a cycle, so the farthest partitions write at cycle 8, the bound.
     - Flat timing of ``ecr_top_fast`` (ingress in); the top testbench's latency and rate figures
   * - G2
     - The ingress outputs bind. The ingress-output group (``ing?_tready``, ``ing_release_*``) read +133.3 ps in release 1.0, so about -28 ps against the fixed 400 ps output budget.
     - high
     - Each output is driven by a register next to its pin, and ``ing_release_valid`` rises in the same cycle as in release 1.1.
     - Flat timing (ingress out); sign-off port budgets; top ``test=abort_race``, ``test=drops``
   * - G3
     - A registered ``egr_tready`` alone either repeats a beat or drops ``tvalid`` after every beat. The second halves egress (32 beats in 64 cycles against 48 cycles of ingress), and ingress falls to 48 B/cycle.
     - high
     - Egress gets a register slice. ``egr_tready`` selects between the output register and a skid register through a fanout tree, and the egress buffer's ready comes from the slice's registered state.
     - Top ``test=workload`` (rate goal), ``test=backpressure``; flat timing (egress in)
   * - G4
     - The drop shares fail the grade while the requirement passes. Scaled with the clock, the top's VSS drop of 1.526% becomes 1.83% against a 1.8% share, the partition's 0.50% against 0.6%, and the sum at 1.25 times the workload is 2.91% of 3%. The top's grid is already at its densest legal form, and its own logic draws 28 of 361 mA.
     - high
     - The grade's levels split the 2.4% as measured: 0.52% in a partition and 1.88% at the top. The remaining headroom of about 3% is a risk, so the drop is read at placement.
     - Sign-off ``ir`` at both grade levels; the drop sum at 1.25 times the workload
   * - G5
     - The judge keeps about 30 stages after the decode. Paths from the head beat's shard field, the stripe states and the port records to ``head_user`` had no figure, and no spare cycle is left to split them. Pre-judging in the slot's cycle would reopen the CODE hazard: k is rewritten from 4 to 8, the write is checked in the slot's cycle and gets OKAY, and shard 5 is then dropped as out of range.
     - high
     - Nothing is judged in the slot's cycle. The head's tags load from the slot after the head or from the head's own slot, so the pop only selects between two registered values. Synthesis put the judge at -44 ps before repair; the routed fast top meets setup with the judge's paths inside it.
     - Slack at SS of ``ecr_top_fast`` (sign-off and flat, top group); top ``test=config`` (CODE writes against beats judged in their cycle)
   * - G6
     - A decode that resets to 0 drops every shard of the first stripe after a core reset without a CODE write (16 drops, the stripe never opens). One loaded on another enable than ``code_k`` changes on a refused write.
     - medium
     - The mask resets to shards 0 to 11 (k = 12) and loads in the same branch, under the same check, as ``code_k``.
     - Top ``test=core_reset``, ``test=fabric_reset +then=config`` (refused writes, then traffic)
   * - G7
     - A beat is judged one cycle later after its acceptance, so the latencies and every rule counted from acceptance move by a cycle. ``interface.rst`` gave only release 1.1's.
     - medium
     - ``interface.rst`` has a section for the 1.2 GHz grade with the new latencies. The testbench measures the register-write and abort latencies itself.
     - Top testbench on ``ecr_top_fast``; acceptance to write measured from a waveform of ``test=workload`` (6, 7 and 8 cycles)
   * - G8
     - A port slot that reloads from the pins at every edge loses a beat accepted in the cycle in which the head lost arbitration twice, and one that takes raw ``tvalid`` takes a held beat again in every stalled cycle.
     - high
     - The slot is one of four entries of the port's buffer, loaded only while ``tready`` is high, and a beat counts only if ``tvalid`` and ``tready`` were both high at its edge. ``tready`` counts the held beats, the slot and itself against four entries, from registers alone.
     - Top ``test=random`` (ports colliding on a partition), ``test=backpressure``, ``test=starve``; parity checked by the reference model
   * - G9
     - Stripe 1 (k = 2) is aborted and its release pulse rises at edge 100. A first beat of stripe 1 accepted at edge 100 sits in the slot and is judged in cycle 101, when the stripe is idle, and would open it again.
     - high
     - Every entry, the slot included, takes the stale mark of a release of its stripe, so the beat is judged as stale in cycle 101 and its shard is dropped.
     - Top ``test=abort_race`` case ``release``, ``test=drops``
   * - G10
     - An MBIST start that closes ingress at edge 200 finds the buffers empty while a first beat accepted at edge 200 waits in the slot; the beat then opens a stripe beside the memory test.
     - high
     - The unit counts as drained only with every slot empty too.
     - Top ``test=mbist``, ``test=mbist_defect``
   * - G11
     - The copy of ``ing_release_valid`` beside the north pin must take the release logic and about 420 ps of spine in one cycle.
     - medium
     - The copies load from the same logic as the egress's own release registers, from the commit pointer's entry, not from the drain buses.
     - Flat timing (ingress out and top groups); top ``test=drops``, ``test=abort_race``
   * - G12
     - A ``tready`` copy loaded from the internal register's output falls an edge late after a core reset and takes one more beat after ingress closes.
     - medium
     - There is one ``tready`` register for each port, at its pin, and acceptance is defined by it.
     - Top ``test=core_reset``, ``test=mbist``
   * - G13
     - A slice whose output register loads under ``egr_tready`` still fans ``egr_tready`` out to about 300 enables within 358 ps. Built so, the routed fast top read -14.9 ps and then -5.6 ps on that group, with hold buffers on its trunk.
     - medium
     - The slice has two entries written and sent in turn. ``egr_tready`` reaches only the pointers, the count and ``egr_tvalid``, and the port shows the entry that a registered pointer selects.
     - Flat timing (egress in); top ``test=backpressure``, ``test=workload`` (rate)
   * - G14
     - If the drain's room count took the slice's second entry as room, beats of reads issued against it would arrive at a full buffer while ``egr_tready`` is held low.
     - medium
     - The room count takes the slice's second entry as a buffer entry, full after any edge that may fill it, so reads are issued against the 16 entries as in release 1.1.
     - Top ``test=backpressure``, ``test=starve`` (drain bound)
   * - G15
     - The partition's read-modify-write loop is not listed, and the macro's typical-only read is derated in the plan (240 ps) but not always in timing.
     - medium
     - The partition's constraints derate the register file's cells by 10%, so every timed path through a macro carries the plan's margin. The fast partition meets setup with the loop inside it.
     - Sign-off slack of ``ecr_partition_fast`` at SS
   * - G16
     - Partition to top stood at about +1 ps with no remedy, and the table gave no mode.
     - medium
     - The fast top's layout; the flat check reports every group in every mode.
     - Flat timing of ``ecr_top_fast`` in func and MBIST
   * - G17
     - The crossings' one-cycle bound shrinks to 833 ps.
     - low
     - The bound follows the core period in the constraints. The core side of the AHB-Lite slave stands beside the register block, so only the crossing words run along the corridor.
     - Sign-off slack of ``ecr_top_fast`` (max-delay paths)
   * - G18
     - Scaling the register file's power view to 3.6 mW at the new clock would read 4.32 mW a macro.
     - low
     - The view keeps its 3 mW energy scale; 3.6 mW follows from the clock.
     - Sign-off ``power`` and ``ir`` of both fast levels
   * - G19
     - About 580 slot registers take pin inputs with no logic between, at the north edge, and may need hold buffers.
     - low
     - Hold is repaired at 10 ps of margin in the flow, as at release 1.0.
     - Hold at FF (sign-off and flat)
   * - G20
     - About 900 more flops at the top, with the chain count fixed by 12 scan ports.
     - low
     - The chains are stitched by location and balanced within 5% as before.
     - Placed-design check (chains); scan shift on the final netlist
   * - G21
     - Found by the grade's sign-off bench, not by the review. The release 1.1 testbench planned an abort's cycle as ``core_cycle + 2 * (fabric cycles waited) + latency``, with the latency measured once from the core cycle of the address phase. That counts two core cycles a fabric cycle, which holds only at 1.0 ns. At 0.8333 ns a fabric cycle is 2.4 core cycles and the phase between the clocks changes from one fabric cycle to the next, so ``test=abort`` and ``test=abort_race`` missed their planned cycles by one or two on release 1.1's RTL as on the grade's. The plain register write's latency (``race_clear``) and the MBIST start's reference (``race_mbist_start``, counted from a TCK edge before the TAP scan) had the same fault.
     - high
     - The testbench predicts every rising edge from the periods it measures in simulation. An abort's cycle is counted from the first core edge after the fabric edge that ends its address phase, and its latency is measured at every phase of the two clocks that occurs (four or five at 0.8333 ns and five or six at 0.9 ns, with the span that the latency sets, and one at 1.0 ns), a phase being where the core edges fall between the fabric edges up to the abort's cycle. A plan takes the first fabric edge whose predicted cycle leaves the case enough cycles to place its beats ahead of the abort. The register write's latency is measured the same way, and the MBIST start is counted from the TCK edge that leaves Update-DR. At 1.0 ns every run is cycle for cycle the earlier one.
     - top ``test=abort``, ``test=abort_race`` of ``designs/ecr_top_abort.json`` (1.0 ns) and ``designs/ecr_top_fast.json`` (0.8333 ns), at RTL and gate level; scratch runs at 0.9 ns and with a seeded late abort (``runs/abort_phase.rst``)

Spare cells and a metal fix (release 1.3)
-----------------------------------------

Release 1.3's plan (the section *Spare cells and metal fixes (release 1.3)* of ``plan.rst``) was reviewed once by a reviewer who had no part in it. The reviewer hunted every kind of failure in it and at its joints with the released design, by reading, arithmetic and the sign-off command's notes. Each fault was checked against the released records and the plan was changed. The reviewer also noted that the ``hrdata`` cone ends the crossing from the core side's held read data, bounded at 833 ps, so a spare gate there adds to a path that is not on a slow clock, and that the top's drop share must be read again on the new layouts. Both are read by sign-off's timing and ``ir`` at both new top levels.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - B1
     - Sign-off cannot see a held mask that moved. With ``[frozen]`` keeping only the base layers, pins and outline, a plain detailed route of the four cones that rewires a ``fabric_clk`` leaf on M5 in the east column passes, because the router moves neighbours and clock trunks, and ``nets_rerouted`` has no goal. That only the touched nets changed and every other mask was held would rest on the run record alone.
     - high
     - The held masks are chosen from where the cones and spares lie before the route, and ``signoff/ecr_top_metal.toml`` lists them under ``[frozen]`` ``layers`` (V6 to V9 and M7 to M9, since the touched nets' wires in this base reach M6). Its goals are 0 cells added, removed, resized and moved and 16 nets rerouted, the count of touched nets.
     - Sign-off ``frozen`` and ``goals`` on ``ecr_top_metal``; the masks changed, in ``runs/metal_fix.rst``
   * - B2
     - Spares meant for the east column are legalized out of it. Inserted after global placement they join no group, and in the grade's run T5 the column's region pushed 48 leaf buffers 115 um south. The column's clusters would then lie in the corridor, and ``hrdata[4:5]`` and ``data_shift[28:29]`` would have no spare within 20 um.
     - medium
     - Each cluster joins the placement group of the region it stands in, and is legalized where it stands and fixed.
     - Placed-design check, rule ``spares`` of ``scripts/check_placed.tcl`` (each logic cell's distance to its nearest cluster, each cluster's drift and group); its failing cases ``tests/cases/placed`` ``top_spare_*``
   * - B3
     - Leaving flops out of the clusters fails its own arithmetic. One flop in each of about 46 top clusters makes the chains 2,084 to 2,086 flops against a 5% balance window of about 104, and adds about 0.4% to the clock tree's sinks. Every change so far needed new registers (134 for the abort, about 1,500 for the grade), so spares without flops would send most fixes back to the base layers.
     - medium
     - Each cluster holds one scan flop with its data input tied, clocked from the nearest leaf of its area's clock and not under dont_touch, and stitched by location onto a chain of that clock within the balance.
     - Placed-design chain check; scan shift on every chain; clock-pin slew (``make spare-checks``, ``make metal-checks``)
   * - B4
     - The fix proves only the easy case, a top-level change on slow clocks in the uncrowded east column. In the tracker's corner, routing round fixed metal left 170 to 640 router markers in four placements of release 1.1, and no metal fix inside a partition is tried.
     - medium
     - The claim is narrowed to what the fix proves. Two rehearsals, recorded and not shipped, route a pair of spare inverters into a net in the tracker's corner and into a net inside ``ecr_partition_spare`` with the masks held.
     - ``runs/spare_rehearsals.rst`` (masks needed, router markers)
   * - B5
     - The spare mix named a two-input mux, which the kit's RVT libraries do not hold, so the insertion step would find no master.
     - low
     - An AO22 with an inverter serves as the mux. The insertion step looks up every master in the libraries read and stops on a missing one.
     - The insertion step's lookup (``flow/scripts/spare_scan.tcl``)
