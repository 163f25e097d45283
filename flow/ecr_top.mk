PARTITION_VIEWS ?= $(BUILD)/ecr_partition

# SYNTHESIS
export VT_FLAVOURS := R L
export SYNTH_EFFORT := medium
export SYNTH_BLACKBOXES := ecr_partition
export RTL_INCLUDE_DIRS := rtl
export MACRO_LEFS := $(PARTITION_VIEWS)/views/ecr_partition.lef
# The routed partition whose wires in its pin openings top wires must keep
# clear of (flow/scripts/final.tcl).
export OPENING_BLOCK := ecr_partition
export OPENING_BLOCK_DEF := $(PARTITION_VIEWS)/8_final.def
export OPENING_BLOCK_LEF := $(PARTITION_VIEWS)/views/ecr_partition.lef
export MACRO_LIBS := $(PARTITION_VIEWS)/views/ecr_partition_SS.lib
export MACRO_LIBS_FAST := $(PARTITION_VIEWS)/views/ecr_partition_FF.lib
# The top's own views take the partition's view of the same corner.
MACRO_LIBS_SS := $(PARTITION_VIEWS)/views/ecr_partition_SS.lib
MACRO_LIBS_TT := $(PARTITION_VIEWS)/views/ecr_partition_TT.lib
MACRO_LIBS_FF := $(PARTITION_VIEWS)/views/ecr_partition_FF.lib

# FLOORPLAN
# The strip's size is fixed. The spine takes what the partitions, channels and
# the east column leave.
export DIE_WIDTH := 614
export DIE_HEIGHT := 128
export CORE_MARGIN := 0
export MACRO_PLACEMENT_TCL := flow/scripts/top_macros.tcl
export PIN_PLACEMENT_TCL := flow/scripts/top_pins.tcl
export PARTITION_MASTER := ecr_partition
# The west margin holds the ties of the west partition's outer inputs, one
# beside each pin.
export WEST_MARGIN := 5
export PARTITION_CHANNEL := 8
export SPINE_GAP := 2
export EAST_COLUMN := 20
# Fabric-clock registers of the AHB-Lite slave, and the TAP, by instance name.
export EAST_COLUMN_CELLS := u_ahb_bridge.phase_* u_ahb_bridge.bus_state* u_ahb_bridge.ahb_* \
  u_ahb_bridge.request\$$* u_ahb_bridge.held_write* u_ahb_bridge.held_addr* u_ahb_bridge.held_wdata* \
  u_ahb_bridge.u_acknowledge_sync.* u_ahb_bridge.u_core_ready_sync.* u_fabric_reset_sync.* u_test_access.u_tap.*
# The partitions stand flush with the north edge: a strip above them would be
# too thin to route along, and the placer fills it with cells whose wires then
# overflow it. The corridor takes what is left of the height.
export SOUTH_CORRIDOR := 10.1
export PIN_STRAP_CLEARANCE := 0.25
export M7_PIN_STRAP_CLEARANCE := 0.4
export MACRO_ROW_HALO := 1
export TAP_DISTANCE := 25
FLOORPLAN_SETTINGS := DIE_WIDTH DIE_HEIGHT CORE_MARGIN PARTITION_MASTER WEST_MARGIN \
  PARTITION_CHANNEL SPINE_GAP EAST_COLUMN EAST_COLUMN_CELLS SPINE_BRIDGE_CELLS SPINE_BRIDGE_BOX SOUTH_CORRIDOR PIN_STRAP_CLEARANCE M7_PIN_STRAP_CLEARANCE \
  STRAP_PITCH STRAP_OFFSET M7_STRAP_PITCH M7_STRAP_OFFSET

# ROUTING LAYERS
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_ROUTING_LAYER := M4

# REPAIR
# Crosstalk cures of the router's repairs (1 on, 0 off).
export CROSSTALK_REPAIR := 0

# SCAN
# The TAP's flops are the only ones off scan.
export SCAN_ENABLE_PORT := scan_en
export SCAN_CHAINS := 12
export SCAN_EXCLUDE := u_test_access.u_tap.*
export SCAN_COLUMN := 3
export SCAN_STITCH_TCL := flow/scripts/top_scan.tcl
export SCAN_THROUGH_CHAINS := 8
export SCAN_MAIN_CLOCK := core_clk
export SCAN_LOCKUP_CELL := DLLx1_ASAP7_75t_R
export SCAN_SELECT_CELL := AO22x1_ASAP7_75t_R
export SCAN_SELECT_INVERTER := INVx1_ASAP7_75t_R
# The last chain ends on the held AHB write data, in the east column.
export SCAN_CHAIN_END := u_ahb_bridge.held_wdata*
export SCAN_PARTITION_REPORT := $(PARTITION_VIEWS)/reports/scan_chains.rpt
SCAN_STITCH_SETTINGS := SCAN_THROUGH_CHAINS SCAN_MAIN_CLOCK SCAN_SELECT_CELL SCAN_SELECT_INVERTER SCAN_CHAIN_END

# POWER GRID
export PDN_TCL := flow/scripts/top_pdn.tcl
export PDN_POST_TCL :=
export PDN_SOURCES_TCL := flow/scripts/top_bumps.tcl
# M3 and M6 straps repeat the partition's, M7 straps join the partitions'
# M6 pins to M8.
# The offset puts the channels' M6 straps on the partitions' own, whose pins
# keep clear of them (partition row at 10.176 um).
export STRAP_PITCH := 5.4
export STRAP_OFFSET := 0.726
export M7_STRAP_PITCH := 5.4
export M7_STRAP_OFFSET := 2.7
export BUMP_PITCH := 50
export BUMP_PAD := 16
export BUMP_LAYER := M9
PDN_SETTINGS := BUMP_PITCH BUMP_PAD BUMP_LAYER STRAP_PITCH STRAP_OFFSET M7_STRAP_PITCH M7_STRAP_OFFSET

# PLACEMENT
# The scan inputs reach the partitions' scan pins only through the mission
# modes' false paths, which sign-off counts as excepted endpoints.
export UNCONSTRAINED_ENDPOINTS := report
export PLACE_DENSITY := 0.55
export SETUP_MARGIN := 0
export MAX_WIRE_LENGTH := 80
export TIE_GAP := 0.5
export FENCED_TIES_TCL := flow/scripts/top_channel_ties.tcl
export PORT_BUFFER := BUFx3_ASAP7_75t_L

# CLOCK TREE
# Registers on port paths must lie within 30 ps of the mean arrival, so the
# tree's skew is bounded there.
export CLOCK_WIRE_LAYER := M5
export MACRO_CLOCK_PINS := 
export MACRO_CLOCK_BUFFER :=
export MACRO_FEED_BUFFER :=
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW := 30
export CTS_MAX_SINK_SLEW := 50
export HOLD_MARGIN := 10
export CTS_POST_TCL := flow/scripts/top_clock.tcl
export CHANNEL_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
export CLOCK_BALANCED := fabric_clk
export CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_R
export CLOCK_DELAY_DRIVER := BUFx8_ASAP7_75t_R
export CLOCK_BALANCE_TOLERANCE := 20
CTS_POST_SETTINGS := CHANNEL_CLOCK_BUFFER CLOCK_BALANCED CLOCK_DELAY_CELL CLOCK_DELAY_DRIVER CLOCK_BALANCE_TOLERANCE
# Hold in scan modes, for the reset ports, the scan inputs and the crossings
# that the tester runs in phase.
export SCAN_HOLD_SDC := flow/sdc/ecr_top.capture.sdc
export SCAN_HOLD_PORTS := core_rst_n fabric_rst_n
export SCAN_HOLD_MARGIN := 30

# ROUTING
export ROUTING_ADJUSTMENT := 0.25
export TIE_NET_LAYERS := M5-M7
export FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ECO
# Scan-mode hold on the routed wires, under the capture constraints.
export ECO_SDC := flow/sdc/ecr_top.capture.sdc
export ECO_HOLD_MARGIN := 10

# FUNCTIONAL ECO
# Flops that a functional change adds join the ends of the spine's own
# core-clock chains. Chain 11 ends on fabric-clock flops.
export ECO_SCAN_CHAINS := 8 9 10
# New cells are spread at this density, a little above the spine's own
# target, among the released cells.
export ECO_PLACE_DENSITY := 0.6
# New registers get leaf buffers of their own, copies of the nearest leaf of
# the core clock's tree, each for up to this many (the tree's leaves drive up
# to 38).
export ECO_CLOCK_LEAVES := clknet_leaf_*_core_clk
export ECO_CLOCK_GROUP := 20
# The change's repairs aim 20 ps past the clock, since the judge's paths that
# it lengthens read up to 9 ps late after the routed repair without a margin.
export ECO_SETUP_MARGIN := 20
# The repairs give up to 10 % of area for 1 % of the period. The change adds
# about 3,500 cells to the top's 63,000, and its late paths are few: a draw of
# synthesis left the drain start's broadcast (the tracker's stripe states)
# 97 ps late under the default price (1.2 % far from the clock).
export ECO_AREA_PER_PERIOD := 10
# The change's last routed repair holds every pin to 288 ps of slew, 90 % of
# the slow corner's 320 ps: sign-off read 333 to 339 ps at the inputs of large
# repeaters at the far ends of long routes, where the layout tool read 312 ps.
export ECO_MAX_SLEW := 288

# LAYOUT
# The partition's layout holds the register files, which the kit ships without one.
export GDS_ALLOW_EMPTY := fakeregfile.*
BLOCK_GDS := $(PARTITION_VIEWS)/8_final.gds

# VIEWS
# Room left open in the closed layers around each pin.
export VIEW_PIN_OPENING := 0.25

# PICTURE
export PICTURE_WIDTH := 1000

# CHECKS
export LEVEL := top
export EQUIV_CLOCKS := core_clk fabric_clk jtag_tck
export EQUIV_CONSTANTS := scan_en: 0
export EQUIV_REMOVED_PORTS := scan_out
export EQUIV_BUDGET := 900
EARLY_INPUT = $(RESULTS_DIR)/1_synth.v
CHECK_PARTITION_CHAIN = $(shell sed -n 's/^chain [0-9]*: \([0-9]*\) flops.*/\1/p' $(SCAN_PARTITION_REPORT) | sort -n | tail -1)
