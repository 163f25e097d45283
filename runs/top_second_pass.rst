Second pass on the top level
============================

A second pass on the top (layout T8, RTL of ``009cbf0``) fed the drop analysis at the bumps, placed the ties of the outer partitions' unused lane slots beside their pins in the channels, and added a hold repair session under the capture constraints for the reset ports. The full sign-off run on that layout ended ``SIGNOFF FAIL``:

::

    PASS  lock, size, structure, design, crossings, bench, placement, coverage, lvs, gatesim,
          grid, macros, power, parasitics, corners, routing, constrained, exceptions, sdc, electrical
    OPEN  slack   setup func SS -500 ps, ahb_hwdata[5] to held_wdata (24 endpoints)
                  output setup -485 ps, ahb_hreadyout (27 endpoints)
                  hold shift/capture SS -54 ps, held_addr[7] to reg_req_addr[7] (44 endpoints)
    OPEN  ir      1.806% VDD, 1.904% VSS (at most 1.8), fed at 60 bump points a rail
    OPEN  clocks  lockup latch clock-pin slew 170 ps (at most 60), 8 pins
    OPEN  drc     M4.W.3 x 1436
    OPEN  equiv, rtl   the 8 latches after the spine segments

.. list-table::
   :header-rows: 1

   * - Item
     - First run (T6)
     - Second pass (T8)
   * - static drop
     - 17.98% (fed at M8 pins)
     - 1.81% VDD, 1.90% VSS
   * - slew on tied partition inputs
     - 279 pins, worst 0.694 ns
     - pass
   * - reset-port hold in scan modes
     - -42.8 ps
     - +40.4 ps SS, +7.0 ps FF
   * - AHB setup, routed
     - -43.5 ps
     - -500 ps

The AHB paths swing from run to run (+32, -139 and -528 ps in the flow's own reports): the bridge sits in the spine at about x = 370 um and its pins at the east end, so its nets run 220 um over P3 to P5, where M7 runs north-south only and no row can take a repeater. The fix is to put the bridge's port registers in the east column, which a region for the whole bridge had not allowed (it pulled spine logic into the corridor).

The tie placement changed the placement script that the partition shares. Rebuilt from a clean checkout with it, the partition routed with 3 router violations and a short that stopped its extraction, so these scripts were not committed. Only the bump feed points, which the committed power grid places the same way, went into the configuration. The committed flow therefore still rebuilds the top with the ties in the corridor (layout T7).
