The views' margin given by clock pair
=====================================

The views' margin file of the 1.2 GHz grade (``flow/sdc/ecr_top_fast.views.sdc``), which sign-off reads after each mode's file of ``ecr_top_fast``, ``ecr_top_spare`` and ``ecr_top_metal``, gave the partitions' clock pins (``u_part*/core_clk``) a hold uncertainty alone, and the setup value from every clock to ``core_clk``. The timing was right, but each ``set_clock_uncertainty`` is to give its object both a setup and a hold value. Sign-off's constraint check does not judge that, and neither did ``make view-uncertainty``.

Tried
-----

- Both values on the pins (``-setup`` of the mode and ``-hold 11`` on ``u_part*/core_clk``), in the early sign-off run of ``ecr_top_fast`` on its synthesized netlist: ``sdc`` failed 4 of 40 items. It holds a pin's uncertainty to the limits of every clock of the mode, so it read ``fabric_clk`` setup 25 ps against its 60 ps and ``jtag_tck`` 25 ps (func, MBIST) or 300 ps (shift, capture) against its 600 ps, although only ``core_clk`` reaches those pins.
- Both values from every clock to ``core_clk`` (``-from [all_clocks] -to [get_clocks core_clk]``), none on a pin: the same early run passed ``sdc`` (40 of 40). This is the file now. The 3 ps of added hold uncertainty fall on every check that ``core_clk`` captures, the top's own among them, not only on those at the partitions' pins.

The check
---------

``make view-uncertainty`` now also notes each ``set_clock_uncertainty`` of a mode's files as the timer reads it, with its sides and the objects or the clock pair it names, and fails on any that gets only ``-setup`` or only ``-hold``. ``make view-cases`` runs it on three files: the grade's (passes), one with hold alone on the pins (fails setup, 0.00 ps, in both modes), and the earlier file (fails on ``u_part0/core_clk``, hold alone, and on the pair from ``core_clk`` to ``core_clk``, setup alone, in both modes, while its timing reads 25 and 300 ps of setup).

On the final netlists of the three levels the check reads, in every mode, 4 objects or clock pairs with both sides, setup 25.00 ps (func, MBIST) or 300.00 ps (shift, capture) and hold 11.00 ps into the partitions' pins: PASS.

Sign-off
--------

The layouts do not read the file; rebuilt on this machine they hash as before (``ecr_top_spare``'s DEF as named in ``eco/metal/cones.txt``). Signed off with ``--record`` at ``662a488`` (the file and check as committed there), the partitions first, the tops two at a time:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Hold at FF, before
     - Hold at FF, now
     - Worst hold path now
   * - ``ecr_partition_fast``, ``ecr_partition_spare``
     - SIGNOFF PASS, 28 checks each
     - unchanged
     - unchanged
     - (the file is not read)
   * - ``ecr_top_fast`` (T12)
     - SIGNOFF PASS, 29 checks
     - +14.4 ps
     - +11.8 ps (func, capture, MBIST)
     - ``judged_owner[12]`` to ``judged_owner[17]`` in the distributor, 11 ps of uncertainty
   * - ``ecr_top_spare`` (S5)
     - SIGNOFF PASS, 29 checks
     - +8.0 ps
     - +5.0 ps (shift, capture)
     - ``scan_in[8]`` to ``u_mbist_ctrl.status_view[37]``, 11 ps of uncertainty
   * - ``ecr_top_metal`` (M5)
     - SIGNOFF PASS, 30 checks (``frozen``, ``goals`` and ``equiv`` among them)
     - +8.0 ps
     - +5.0 ps (shift, capture)
     - the same as S5's

Hold fell by the added 3 ps, or less where the worst path had been another: the top's own checks that ``core_clk`` captures now carry 11 ps. The flat check does not read the file, and its figures stand (``ecr_top_fast``: 8 of 8, hold +14.3 ps at FF, rerun on this build).

The layouts are unchanged, so the pictures in this folder (T12, S5; M5 differs from S5 only in 16 nets) stand for them.
