# SYNTHESIS
export VT_FLAVOURS := R L
export SYNTH_EFFORT := medium
export SYNTH_BLACKBOXES :=
export RTL_INCLUDE_DIRS := rtl
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export MACRO_LIBS_FAST := $(MACRO_LIBS)

# FLOORPLAN
export CORE_UTILIZATION := 53
export CORE_HEIGHT := 118
export CORE_MARGIN := 0
export MACRO_PLACEMENT_TCL := flow/scripts/partition_macros.tcl
export PIN_PLACEMENT_TCL := flow/scripts/partition_pins.tcl
export SRAM_MASTER := fakeregfile_128x64
export MACRO_CHANNEL := 10
export MACRO_CHANNEL_DENSITY := 40
export MACRO_ROW_HALO := 1
export PIN_EDGE_MARGIN := 1
export PIN_STEP_M4 := 3
export PIN_STEP_M6 := 3
export PIN_STEP_SOUTH := 40
export PIN_STRAP_CLEARANCE := 0.25
export TAP_DISTANCE := 25
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_HEIGHT CORE_MARGIN SRAM_MASTER MACRO_CHANNEL \
  MACRO_CHANNEL_DENSITY PIN_EDGE_MARGIN PIN_STEP_M4 PIN_STEP_M6 PIN_STEP_SOUTH PIN_STRAP_CLEARANCE \
  STRAP_PITCH STRAP_OFFSET

# ROUTING LAYERS
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export MIN_CLOCK_ROUTING_LAYER := M4

# REPAIR
# Crosstalk cures of the router's repairs (1 on, 0 off).
export CROSSTALK_REPAIR := 1

# SCAN
export SCAN_ENABLE_PORT := scan_en
export SCAN_CHAINS := 8
export SCAN_EXCLUDE :=
export SCAN_COLUMN := 3
export SCAN_STITCH_TCL := flow/scripts/partition_scan.tcl
export SCAN_LOCKUP_CELL := DLLx1_ASAP7_75t_R

# POWER GRID
# M3 and M6 straps of each net every STRAP_PITCH, the two nets half a pitch apart.
export PDN_TCL := flow/scripts/partition_pdn.tcl
export PDN_POST_TCL := flow/scripts/partition_macro_vias.tcl
export PDN_SOURCES_TCL :=
export STRAP_PITCH := 5.4
export STRAP_OFFSET := 1.35
export M3_STRAP_PITCH := 5.4
PDN_SETTINGS := STRAP_PITCH STRAP_OFFSET M3_STRAP_PITCH

# PLACEMENT
export UNCONSTRAINED_ENDPOINTS := error
export PLACE_DENSITY := 0.62
export SETUP_MARGIN := 0
export MAX_WIRE_LENGTH := 0
export TIE_GAP := 0.5
export FENCED_TIES_TCL :=
export PORT_BUFFER := BUFx3_ASAP7_75t_L

# CLOCK TREE
# Registers on port paths must lie within 30 ps of the mean arrival, so the
# tree's skew is bounded there.
export CLOCK_WIRE_LAYER := M5
# Tree buffers stop at BUFx8 and the register files' clock pins get a BUFx4
# each. Larger leaves, which the 90 ps clock-path limit drew in, raised the
# static drop around them to 0.64 to 0.79% against the partition's 0.6%.
export MACRO_CLOCK_PINS := rclk wclk
export MACRO_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
export MACRO_FEED_BUFFER := BUFx8_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW := 30
export CTS_MAX_SINK_SLEW := 50
export HOLD_MARGIN := 10
export CTS_POST_TCL :=
export SCAN_HOLD_SDC :=
export SCAN_HOLD_PORTS :=
export SCAN_HOLD_MARGIN :=

# ROUTING
export ROUTING_ADJUSTMENT := 0.25
# The partition's ties sit beside the macros' pins.
export TIE_NET_LAYERS :=
export FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ECO
export ECO_SDC :=
export ECO_HOLD_MARGIN := 0

# LAYOUT
# The kit ships no layout of the register file.
export GDS_ALLOW_EMPTY := fakeregfile.*
BLOCK_GDS :=

# VIEWS
# Room left open in the closed layers around each pin on the south edge.
export VIEW_PIN_OPENING := 0.25

# PICTURE
export PICTURE_WIDTH := 400

# CHECKS
export LEVEL := partition
export EQUIV_CLOCKS := core_clk
export EQUIV_CONSTANTS := scan_en: 0
export EQUIV_REMOVED_PORTS := scan_out
export EQUIV_BUDGET := 900
EARLY_INPUT = $(RESULTS_DIR)/5_place.def
CHECK_PARTITION_CHAIN :=
