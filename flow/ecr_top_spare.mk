# The 1.2 GHz grade's top, laid out again with spare cells on the grade's
# partition with spare cells: the base layers of release 1.3.
PARTITION_VIEWS := $(BUILD)/ecr_partition_spare
include flow/ecr_top_fast.mk

# SPARE CELLS
# The partition's cluster mix (flow/ecr_partition_spare.mk), derived in doc/plan.rst.
export SCAN_STITCH_TCL := flow/scripts/spare_scan.tcl
export SPARE_STITCH_TCL := flow/scripts/top_scan.tcl
export SPARE_MIX := INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  NAND3x1_ASAP7_75t_R NOR3x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
  XOR2x1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE := TIELOx1_ASAP7_75t_R
export SPARE_ROW_WIDTH := 4
# Logic areas, in um: name x0 y0 x1 y1 columns rows. The spine lies between
# the inner partitions (x 222.408 to 376.608) above the corridor, its 2 um
# gaps beside them included; the corridor runs under the partitions from the
# west edge to the east column (y 0 to 10.1); the east column lies east of
# u_part5's gap (x 595.970). The channels between partitions and the west
# margin, which hold only the lockup latches, their clock leaves and the ties
# beside partition pins, hold none. Four rows in the spine left cells in its
# gaps 20.0 um from a cluster, so it takes five.
export SPARE_AREAS := spine 222.408 10.176 376.608 128 6 5 \
  corridor 0 0 595.970 10.1 17 1 column 595.970 0 613.980 128 1 4
# The east column's registers are on the fabric clock.
export SPARE_CLOCKS := spine core_clk corridor core_clk column fabric_clk
export SPARE_REACH := 20
export SPARE_DRIFT := 3
SPARE_SETTINGS := SPARE_STITCH_TCL SPARE_MIX SPARE_TIE SPARE_ROW_WIDTH SPARE_AREAS SPARE_CLOCKS
