Abort timing from the simulated clocks
======================================

The release 1.1 top testbench (``tb/ecr_top_tb.sv`` with ``eco/tb.patch``) failed ``test=abort`` and ``test=abort_race`` with ``core_clk`` at 0.8333 ns, on release 1.1's RTL as on the grade's. The fault was in the testbench, and it is corrected at its cause in ``eco/tb.patch``. This record gives the cause, the correction hunk by hunk, and the runs that show it. It is row G21 of ``doc/design_review.rst``.

Cause
-----

Every abort case planned the cycle in which its abort is applied as ``core_cycle + 2 * abort_wait + abort_latency``. ``abort_wait`` is the number of fabric cycles waited before the address phase, and ``abort_latency`` was measured once, from the core cycle counted at the falling fabric edge that drives the address phase. Two core cycles a fabric cycle holds only at 1.0 ns. At 0.8333 ns a fabric cycle is 2.4 core cycles, and the phase of the core clock against the fabric clock moves from one fabric cycle to the next, so the latency counted from the address phase is not one number either. The old testbench at 0.8333 ns, scratch runs on release 1.1's RTL:

.. code-block:: text

   ERROR 6237.350 ns, core cycle 7478: bench: the abort of stripe 16 met cycle 7470, planned 7468
   ERROR 1305.350 ns, core cycle 1565: register 01c reads 00000039, expected 0000003a under mask 0000ffff
   ERROR 5445.350 ns, core cycle 6529: abort with beat 1 of a shard in its cycle: 13 beats dropped, expected 14

``test=abort`` ended with 6 errors and ``test=abort_race`` stopped at 20, on both RTLs (the grade's from the clean rebuild of ``aff9fb2``, release 1.1's from the scratch run). Once the abort plan was corrected, two more places of ``test=abort_race`` showed the same fault:

- ``measure_write_latency`` finds the cycle in which a plain register write is applied by sweeping a lone beat across a CODE write, counted from the same core cycle as the abort. At 0.8333 ns no CODE write was refused in any of the 11 trials, because the phase changed from trial to trial.
- ``race_mbist_start`` counted the MBIST start's closure of ingress from the core cycle at a falling TCK edge before the TAP scan. The scan takes a fixed number of TCK cycles, but 20 ns is 23.98 core cycles, so the closure moved against that reference (``bench: ingress closed in another cycle than measured``, grade's RTL only in that run).

Correction
----------

The testbench measures the period of each clock from its rising edges as simulated and predicts the edges to come from them. A core edge at the same time as a fabric or TCK edge is taken as sampling what came before, as the RTL's flops do.

- An abort's cycle is counted from the first core edge after the rising fabric edge that ends its address phase, plus a latency measured from that same reference.
- The latency depends on the phase between the clocks, so it is measured at every phase that occurs, and each abort takes the latency of its own phase. We did not place every abort at one measured phase, because ``race_mbist_start`` sweeps its abort in steps of one fabric cycle against the MBIST start, and random traffic sends aborts at any fabric edge.
- A phase is the number of core edges between the reference edge and each of the next N rising fabric edges, where N fabric cycles reach one core cycle past the first measured latency. Address phases of one phase see every edge of both clocks in the same order up to the abort's cycle. The phases are listed from the next 4,096 fabric edges, and the measurement of ``measure_abort_latency`` runs once for each. The testbench then checks that every measured latency lies inside the span that the phase compares, and fails an abort whose phase was not measured.
- A plan takes the first fabric edge whose predicted cycle leaves the case enough cycles to place its beats ahead of the abort, as the old plan did at 1.0 ns.
- A plain register write's latency is measured the same way, at each phase, for ``race_clear``.
- The MBIST start is counted from the first core edge after the TCK edge that leaves Update-DR, where ``doc/test_access.rst`` places the request. The first trial finds that edge's distance from the reference TCK edge, and later trials check that it is the same.

The latencies measured, in core cycles after the reference edge (``test=abort_race``; ``test=abort`` gives the same):

.. list-table::
   :header-rows: 1

   * - RTL, core period
     - Span (fabric cycles)
     - Phases
     - Abort latency by phase
     - Register write latency by phase
   * - release 1.1, 1.0 ns
     - 4
     - 1 (2 4 6 8)
     - 6
     - 5
   * - release 1.1, 0.8333 ns
     - 4
     - 5
     - 6 at (2 4 7 9), 7 at the other four
     - 5 at (2 4 7 9), 6 at the other four
   * - grade, 0.8333 ns
     - 3
     - 4
     - 5 at (2 4 7), 6 at the other three
     - 4 at (2 4 7), 5 at the other three
   * - release 1.1, 0.9 ns
     - 5
     - 6
     - 6 where four core edges fall before the second fabric edge, 7 where five do
     - 5 and 6 alike
   * - grade, 0.9 ns
     - 4
     - 5
     - 5 where four core edges fall before the second fabric edge, 6 where five do
     - 4 and 5 alike

In every case the latency is one cycle longer where five core edges, not four, fall between the reference and the second fabric edge. That agrees with the AHB-Lite slave, which raises its request into the core domain two fabric cycles after the address phase. At 0.9 ns rising core and fabric edges coincide every nine fabric cycles, and both RTLs pass there too.

Changes to ``eco/tb.patch``
---------------------------

Every hunk of the change is in ``tb/ecr_top_tb.sv`` as the patch leaves it, and each one serves the abort's timing or the two places above. No check, item, seed or run length was removed or loosened: every abort must still meet exactly its planned cycle. Line numbers are those of the patched file before the change.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Hunk
     - Change and reason
   * - 195
     - ``abort_latency`` now counts from the reference edge; the per-phase table, the span and a flag for a latency given by ``+abort_latency`` are declared.
   * - 254
     - New section ``CLOCK EDGES``: the last rising edge and the period of ``core_clk`` and ``fabric_clk``, the core cycle of the first core edge after a time, the next rising fabric edge, and the rising TCK edges with the edge that leaves the last Update-DR. ``$realtime`` is read into a real first, since the simulator truncated it to whole nanoseconds inside a cast.
   * - 858
     - ``abort_launch`` takes the abort's cycle from its address phase's reference edge and phase. New functions give an address phase's phase and its abort cycle.
   * - 1199
     - The TAP process records the rising TCK edge that leaves Update-DR.
   * - 2341
     - ``abort_plan`` steps over rising fabric edges, from the next one, until the predicted abort cycle leaves room for the beats that the case places ahead of it; ``abort_wait`` is the number of edges stepped over, as before.
   * - 2381, 2410, 2440
     - The latency measurement becomes ``measure_abort_at``, which can wait for a given phase. Its beats are placed from the same core cycle as before; the latency is counted from the reference edge.
   * - 2450
     - New ``measure_abort_latency``: measures at the first edge, sets the span, lists the phases and measures each one, checks the span, and prints every phase's latency.
   * - 2968, 2982, 2993
     - ``race_mbist_start``: the reference is the core edge after the TCK edge that leaves Update-DR, and the swept abort's cycle comes from its own phase.
   * - 3638, 3672, 3691
     - ``measure_write_latency`` measures at every phase, placing the lone beat from the reference edge; ``race_clear`` takes the write's cycle from its phase.
   * - 3790
     - ``restart`` clears the latency table, the span and the flag with the latency.

Runs
----

Scratch runs of the testbench in the simulator that sign-off uses, built as sign-off builds it, one run a test with seed 1.

.. list-table::
   :header-rows: 1

   * - Testbench
     - RTL
     - Core period
     - Result
   * - old
     - release 1.1
     - 1.0 ns
     - 12 of 12 runs pass
   * - corrected
     - release 1.1
     - 1.0 ns
     - 12 of 12 pass; every log equal to the old testbench's but for the two latency lines (same cycles, traces, figures and counts)
   * - old
     - release 1.1
     - 0.8333 ns
     - ``test=abort`` 6 errors, ``test=abort_race`` 20 errors (stopped)
   * - corrected
     - release 1.1
     - 0.8333 ns
     - 12 of 12 pass
   * - corrected
     - grade
     - 0.8333 ns
     - 12 of 12 pass
   * - corrected
     - release 1.1
     - 0.9 ns
     - 12 of 12 pass
   * - corrected
     - grade
     - 0.9 ns
     - 12 of 12 pass
   * - corrected
     - grade with a seeded fault: the ports apply an abort one core cycle late (``abort_valid`` and ``abort_stripe`` into ``u_distributor`` through a register)
     - 0.8333 ns
     - ``test=abort`` passes; ``test=abort_race`` fails with 20 errors (stopped), the first ``register 01c reads 0000011c, expected 0000011b`` and ``abort of stripe 28 applied at cycle 3915: ERROR response, expected OKAY``

The seeded fault was a scratch copy of ``ecr_spine.sv`` and is not committed. An abort that is late as a whole, with its check, its response and the ports' drops all one cycle later, is not a fault that the testbench can see, since ``interface.rst`` gives no latency for the write and the testbench measures it.

Sign-off
--------

With the corrected testbench and the grade's rows taken out of ``signoff/pending``, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``6cca990`` rebuilt all five levels (each DEF identical to the build folder's) and gave ``SIGNOFF PASS`` at every level, and every own check passed on all three releases. The figures recorded in ``runs/signoff.csv`` did not change.

.. code-block:: text

   SIGNOFF PASS ecr_partition: 28 passed
   SIGNOFF PASS ecr_partition_fast: 28 passed
   SIGNOFF PASS ecr_top: 29 passed
   SIGNOFF PASS ecr_top_fast: 29 passed
   SIGNOFF PASS ecr_top_abort: 30 passed
   make signoff exit 0 after 5997 s

   signoff run --release, on the same rebuild:
   SIGNOFF PASS ecr_partition_fast: 29 passed
   SIGNOFF PASS ecr_top_fast: 30 passed

The layout is T11's, unchanged by this run:

.. image:: ecr_top_fast_route.png
   :alt: Routed fast top T11, six partitions around the spine

.. list-table::
   :header-rows: 1

   * - Level, core period
     - Bench
     - Gate level
     - Lines, branches
     - Mutants, control
   * - ``ecr_top_abort`` (release 1.1), 1.0 ns
     - 17 of 17
     - 24 of 24
     - 98.8%, 95.2%
     - 93.3%, 85.0% (release 1.1: the same)
   * - ``ecr_top_fast`` (grade), 0.8333 ns
     - 17 of 17
     - 24 of 24
     - 98.8%, 95.2%
     - 90.0%, 85.0% (bars 85% and 70%)

Before that run, ``signoff run --only design,bench,coverage,mutants,gatesim`` on the build folder gave the same counts at both levels, the grade's with every pending row reported as no longer failing.

MBIST netlist bench
-------------------

``tb/mbist_netlist_tb.sv`` takes its core period from ``+period_ns`` (1.0 ns by default), and the grade's MBIST runs pass 0.8333. The copy that ``make`` wrote with ``sed`` for the grade is gone. The four runs on each release's final netlists (clean, macro 29, macros 12 and 41, all 48) gave logs equal to those of the copy at 0.8333 ns and of the bench at 1.0 ns.
