# SYNTHESIS
export VT_FLAVOURS := R L
export SYNTH_EFFORT := medium
export SYNTH_BLACKBOXES :=
export RTL_INCLUDE_DIRS := rtl
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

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
export TAP_DISTANCE := 25
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_HEIGHT CORE_MARGIN SRAM_MASTER MACRO_CHANNEL \
  MACRO_CHANNEL_DENSITY PIN_EDGE_MARGIN PIN_STEP_M4 PIN_STEP_M6 PIN_STEP_SOUTH

# ROUTING LAYERS
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export MIN_CLOCK_ROUTING_LAYER := M4

# SCAN
export SCAN_ENABLE_PORT := scan_en
export SCAN_CHAINS := 8
export SCAN_EXCLUDE :=
export SCAN_COLUMN := 3
export SCAN_STITCH_TCL := flow/scripts/partition_scan.tcl
export SCAN_LOCKUP_CELL := DLLx1_ASAP7_75t_R

# POWER GRID
export PDN_TCL := flow/scripts/partition_pdn.tcl
export PDN_SOURCES_TCL :=

# PLACEMENT
export UNCONSTRAINED_ENDPOINTS := error
export PLACE_DENSITY := 0.62
export SETUP_MARGIN := 0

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
