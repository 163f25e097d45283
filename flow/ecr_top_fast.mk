PARTITION_VIEWS ?= $(BUILD)/ecr_partition_fast
include flow/ecr_top.mk

# CLOCK TREE
export SCAN_HOLD_SDC := flow/sdc/ecr_top_fast.capture.sdc

# ECO
export ECO_SDC := flow/sdc/ecr_top_fast.capture.sdc

# FLOORPLAN
# At 0.8333 ns the placer left the held response words in the corridor under
# u_part4, 170 um from the register block, and the core-clock path into them
# read -58.5 ps after routing (-225 ps at global route). The core side of the
# AHB-Lite slave therefore stands in the spine, and only the crossing words
# run along the corridor.
export SPINE_BRIDGE_CELLS := u_ahb_bridge.held_rdata* u_ahb_bridge.held_error* u_ahb_bridge.reg_req_* \
  u_ahb_bridge.core_state* u_ahb_bridge.core_running* u_ahb_bridge.acknowledge\$$* u_ahb_bridge.withdrawn* \
  u_ahb_bridge.u_request_sync.*
# The box, in um, is the spine's north-east corner beside the register block
# (whose cells lie between x = 333 and 371 um, y = 82 and 116 um).
export SPINE_BRIDGE_BOX := 364.6 70 374.6 118

# REPAIR
# The repairs aim 15 ps past the clock. With no margin the routed top read
# -14.9 ps at SS (egr_tready into the egress output register, whose path also
# carries two hold buffers), -3.0 ps at global route.
export SETUP_MARGIN := 15

# CLOCK TREE
# With the spine's bridge box beside the east column, the fabric clock's
# leaves were legalized in the corridor below the column, 115 um from their
# registers, and sign-off read 82.5 ps of slew at TT on 48 of their pins.
# Tree buffers whose loads all lie in one region join it.
export CLOCK_REGION_BUFFERS := 1

# TIMING VIEWS
# As the grade's partition: written from sign-off's extraction.
export VIEW_EXTRACTOR := rules
