# FLAT TIMING
# Both levels' netlists and parasitics, timed as one design, one corner a session.
FLAT_TOOL ?= $(LAYOUT_TOOL)
FLAT_THREADS ?= 3
FLAT_BUILD ?= build/flat
FLAT_FLOW ?= $(or $(BUILD),build/flow)
FLAT_SIGNOFF ?= build/signoff
FLAT_STAGE ?= 8_final
FLAT_TOP ?= ecr_top
FLAT_BLOCK ?= ecr_partition
FLAT_INSTANCES ?= u_part0 u_part1 u_part2 u_part3 u_part4 u_part5
FLAT_MODES ?= func shift capture mbist
FLAT_CORNERS ?= SS FF

# Paths may name $(mode) and $(corner), which each session fills in.
FLAT_TOP_NETLIST ?= $(FLAT_FLOW)/$(FLAT_TOP)/$(FLAT_STAGE).v
FLAT_BLOCK_NETLIST ?= $(FLAT_FLOW)/$(FLAT_BLOCK)/$(FLAT_STAGE).v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/$(FLAT_TOP)/parasitics/$(corner).spef
FLAT_BLOCK_SPEF ?= $(FLAT_SIGNOFF)/$(FLAT_BLOCK)/parasitics/$(corner).spef
FLAT_SDC ?= flow/sdc/$(FLAT_TOP).$(mode).sdc

# Ideal wires (NO_SPEF=1) or ideal clocks (FLAT_CLOCK_TREE=0) are for placed netlists only.
NO_SPEF ?= 0
FLAT_CLOCK_TREE ?= 1
FLAT_UNANNOTATED ?= 10
FLAT_PHYSICAL_CELLS ?= TAPCELL_* FILLER* DECAP*

# SETUP GROUPS
# Each port interface is {name in|out ports ?modes?}, the modes being those in
# which it must hold a timed path (every mode when none are named).
FLAT_INTERFACES ?= \
  {{ingress in} in {ing?_tvalid ing?_tdata* ing?_tuser* ing?_tlast}} \
  {{ingress out} out {ing?_tready ing_release_*}} \
  {{egress in} in egr_tready} \
  {{egress out} out {egr_tvalid egr_tdata* egr_tkeep* egr_tuser* egr_tlast}} \
  {{AHB in} in {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}} \
  {{AHB out} out {ahb_hreadyout ahb_hrdata* ahb_hresp}} \
  {{JTAG in} in {jtag_tms jtag_tdi}} \
  {{JTAG out} out jtag_tdo} \
  {{scan in} in scan_in* {shift capture}} \
  {{scan out} out scan_out* {shift capture}} \
  {resets in {core_rst_n fabric_rst_n jtag_trst_n}}

# LIBRARIES
FLAT_LIB_DIR ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)/lib/NLDM
FLAT_VT_FLAVOURS ?= R L
flat_libs = $(foreach vt,$(FLAT_VT_FLAVOURS), \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# The register file has a typical view only, derated as in the block's constraints.
FLAT_MACRO_LIBS ?= $(FLAT_LIB_DIR)/fakeregfile_128x64.lib
FLAT_TYPICAL_CELLS ?= fakeregfile_128x64
FLAT_TYPICAL_DERATE ?= 0.90 1.10

# SESSION
# One mode at one corner; its log keeps all, and its anchors, setup groups and
# result line are printed.
define flat_session
log=$(FLAT_BUILD)/logs/$(1).$(2).log; \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(FLAT_TOP) FLAT_BLOCK=$(FLAT_BLOCK) FLAT_INSTANCES="$(FLAT_INSTANCES)" \
  FLAT_LIBS="$(strip $(call flat_libs,$(2)) $(FLAT_MACRO_LIBS))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) FLAT_SDC=$(FLAT_SDC) \
  NO_SPEF=$(NO_SPEF) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_UNANNOTATED=$(FLAT_UNANNOTATED) \
  FLAT_PHYSICAL_CELLS="$(FLAT_PHYSICAL_CELLS)" FLAT_TYPICAL_CELLS="$(FLAT_TYPICAL_CELLS)" \
  FLAT_TYPICAL_DERATE="$(FLAT_TYPICAL_DERATE)" FLAT_INTERFACES="$(FLAT_INTERFACES)" FLAT_REPORTS=$(FLAT_BUILD)/reports \
  timeout 1800 $(FLAT_TOOL) -exit -no_init -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$log 2>&1; \
status=$$?; runs=$$((runs + 1)); \
grep -E '^flat $(1) $(2)( (anchor|setup) [^:]+)?: ' $$log; \
grep -qE '^flat $(1) $(2): ' $$log || echo "flat $(1) $(2): FAIL no result, exit $$status (see $$log)"; \
if [ $$status -ne 0 ] || ! grep -qE '^flat $(1) $(2): .*: PASS$$' $$log; then failed=$$((failed + 1)); fi;
endef

.PHONY: flat-timing flat-cases

flat-timing:
	@rm -rf $(FLAT_BUILD)/logs $(FLAT_BUILD)/reports
	@mkdir -p $(FLAT_BUILD)/logs $(FLAT_BUILD)/reports
	@runs=0; failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(mode),$(corner)))) \
	note=$$([ "$(NO_SPEF)" = 1 ] || [ "$(FLAT_CLOCK_TREE)" = 0 ] && echo ", not signoff"); \
	if [ $$failed -eq 0 ]; then echo "flat timing: $$runs runs passed$$note: PASS"; \
	else echo "flat timing: $$failed of $$runs runs failed$$note: FAIL"; exit 1; fi

# BAD INPUTS
flat-cases:
	FLAT_TOOL="$(FLAT_TOOL)" FLAT_THREADS=$(FLAT_THREADS) FLAT_LIB_DIR=$(FLAT_LIB_DIR) tests/cases/flat/run.sh

# CLOCK-PIN SLEW
# Every pin of both levels' clock trees, one mode at one corner a session, against
# the clock-path limits that each level's constraints set.
SLEW_BUILD ?= build/clock_slew
SLEW_MODES ?= $(FLAT_MODES)
SLEW_CORNERS ?= $(FLAT_CORNERS)
SLEW_BLOCK_SDC ?= flow/sdc/$(FLAT_BLOCK).$(mode).sdc

define slew_session
log=$(SLEW_BUILD)/logs/$(1).$(2).log; \
SLEW_MODE=$(1) SLEW_CORNER=$(2) SLEW_TOP=$(FLAT_TOP) SLEW_BLOCK=$(FLAT_BLOCK) SLEW_INSTANCES="$(FLAT_INSTANCES)" \
  SLEW_LIBS="$(strip $(call flat_libs,$(2)) $(FLAT_MACRO_LIBS))" \
  SLEW_TOP_NETLIST=$(FLAT_TOP_NETLIST) SLEW_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
  SLEW_TOP_SPEF=$(FLAT_TOP_SPEF) SLEW_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) SLEW_SDC=$(FLAT_SDC) SLEW_BLOCK_SDC=$(SLEW_BLOCK_SDC) \
  SLEW_PHYSICAL_CELLS="$(FLAT_PHYSICAL_CELLS)" SLEW_REPORTS=$(SLEW_BUILD)/reports \
  timeout 1800 $(FLAT_TOOL) -exit -no_init -no_splash -threads $(FLAT_THREADS) scripts/clock_slew.tcl > $$log 2>&1; \
status=$$?; runs=$$((runs + 1)); \
grep -E '^clock slew $(1) $(2): ' $$log || echo "clock slew $(1) $(2): FAIL no result, exit $$status (see $$log)"; \
if [ $$status -ne 0 ] || ! grep -qE '^clock slew $(1) $(2): .*: PASS$$' $$log; then failed=$$((failed + 1)); fi;
endef

.PHONY: clock-slew clock-slew-cases

clock-slew:
	@rm -rf $(SLEW_BUILD)/logs $(SLEW_BUILD)/reports
	@mkdir -p $(SLEW_BUILD)/logs $(SLEW_BUILD)/reports
	@runs=0; failed=0; \
	$(foreach corner,$(SLEW_CORNERS),$(foreach mode,$(SLEW_MODES),$(call slew_session,$(mode),$(corner)))) \
	if [ $$failed -eq 0 ]; then echo "clock slew: $$runs runs passed: PASS"; \
	else echo "clock slew: $$failed of $$runs runs failed: FAIL"; exit 1; fi

clock-slew-cases:
	FLAT_TOOL="$(FLAT_TOOL)" FLAT_THREADS=$(FLAT_THREADS) FLAT_LIB_DIR=$(FLAT_LIB_DIR) tests/cases/clock/run.sh
