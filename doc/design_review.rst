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

The sign-off mutant check leaves the mutants below alive, and its own proof did not show them equivalent. Each was traced through the RTL and changes nothing at its level's ports under the specification, for the reason given, so the testbenches have no check for them. The numbers are those of the check's draw.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - Level, number
     - Mutant
     - Why the ports do not see it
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
