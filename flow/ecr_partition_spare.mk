# The 1.2 GHz grade's partition, laid out again with spare cells: the grade's
# sources, constraints, floorplan, grid, clock and chains, with the clusters
# of flow/scripts/spare_scan.tcl placed after global placement.
include flow/ecr_partition_fast.mk

# SPARE CELLS
# One cluster: inverters and a buffer, two- and three-input NAND and NOR, AOI
# and OAI, an AO22 with an inverter as the mux, an XOR, both ties and one scan
# flop, all RVT. The low tie holds every other input. Derived in doc/plan.rst.
export SCAN_STITCH_TCL := flow/scripts/spare_scan.tcl
export SPARE_STITCH_TCL := flow/scripts/partition_scan.tcl
export SPARE_MIX := INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  NAND3x1_ASAP7_75t_R NOR3x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
  XOR2x1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE := TIELOx1_ASAP7_75t_R
export SPARE_ROW_WIDTH := 4
# Logic areas, in um: name x0 y0 x1 y1 columns rows. The middle band lies
# between the macro rows' halos (y 34.672 to 83.048). The inner strips lie
# between the inner edge and the inner macros' halos (x 0 to 12.770), below
# and above the band. The pin channels between macro pairs hold none.
export SPARE_AREAS := band 0 34.672 67.122 83.048 4 3 \
  inner_south 0 0 12.770 34.672 1 1 inner_north 0 83.048 12.770 117.720 1 1
export SPARE_CLOCKS := band core_clk inner_south core_clk inner_north core_clk
# The placed-design check: every logic cell outside the pin channels within
# this many um of a cluster, and no cluster further than SPARE_DRIFT um from
# its planned site.
export SPARE_REACH := 20
export SPARE_DRIFT := 3
SPARE_SETTINGS := SPARE_STITCH_TCL SPARE_MIX SPARE_TIE SPARE_ROW_WIDTH SPARE_AREAS SPARE_CLOCKS
