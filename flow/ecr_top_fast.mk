PARTITION_VIEWS := $(BUILD)/ecr_partition_fast
include flow/ecr_top.mk

# CLOCK TREE
export SCAN_HOLD_SDC := flow/sdc/ecr_top_fast.capture.sdc

# ECO
export ECO_SDC := flow/sdc/ecr_top_fast.capture.sdc
