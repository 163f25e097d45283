# SIMULATOR
# Four states from X, with the cells' timing off.
SIM_TOOL ?= poppy
SIM_THREADS ?= 3
simulate = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --top $(1) $(2)

# NETLIST CHECK INPUTS
# Netlists and reports are variables, so the checks run on any stage.
SIM_BUILD ?= build/simchk
SIM_FLOW ?= $(or $(BUILD),build/flow)
SIM_STAGE ?= 5_place
SIM_PARTITION_NETLIST ?= $(SIM_FLOW)/ecr_partition/$(SIM_STAGE).v
SIM_TOP_NETLIST ?= $(SIM_FLOW)/ecr_top/$(SIM_STAGE).v
SIM_PARTITION_SCAN_REPORT ?= $(SIM_FLOW)/ecr_partition/reports/scan_chains_stitched.rpt
SIM_TOP_SCAN_REPORT ?= $(SIM_FLOW)/ecr_top/reports/scan_chains_stitched.rpt
SIM_KIT_MODELS ?= $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)/verilog/stdcell
SIM_CELLS ?= $(SIM_BUILD)/cells
SIM_SRAM_MODEL ?= tb/model/fakeregfile_128x64.sv
SIM_MBIST_BENCH ?= tb/mbist_netlist_tb.sv
SIM_MBIST_PERIOD ?= 1.0
SIM_CLEAN_ARGS ?=
SIM_DEFECT ?= 29
SIM_DEFECT_EXPECT ?= $(SIM_DEFECT)
SIM_DEFECT_PAIR ?= 12,41
SIM_DEFECT_PAIR_EXPECT ?= $(SIM_DEFECT_PAIR)
SIM_MACROS := $(shell seq -s, 0 47)
SIM_DEFECT_EVERY ?= $(SIM_MACROS)
SIM_DEFECT_EVERY_EXPECT ?= $(SIM_MACROS)
SIM_RESET_PARTITION_FILES ?= $(shell scripts/design_files designs/ecr_partition.json)
SIM_RESET_TOP_FILES ?= $(shell scripts/design_files designs/ecr_top.json)
SIM_LATENCY_FILES ?= $(shell scripts/design_files designs/ecr_top_fast.json)
SIM_LATENCY_PERIOD ?= 0.8333
SIM_LATENCY_MOST ?= 8

.PHONY: sim-checks sim-netlist sim-scan-partition sim-scan-top sim-reset sim-reset-partition sim-reset-top \
  sim-mbist-top sim-latency-top sim-cases

sim-checks: sim-netlist sim-reset
sim-netlist: sim-scan-partition sim-scan-top sim-mbist-top

$(SIM_CELLS)/done: scripts/sim_cells.sh
	scripts/sim_cells.sh $(SIM_KIT_MODELS) $(SIM_CELLS)
	@touch $@

# SCAN SHIFT
# Chains are traced in the netlist and held to the flow's report, then shifted.
define scan_shift
	@rm -rf $(SIM_BUILD)/scan_$(1)
	scripts/sim_scan.py --top $(1) --netlist $(2) --report $(3) $(4) --cells $(SIM_CELLS) \
	  --model $(SIM_SRAM_MODEL) --bench tb/scan_shift_netlist_tb.sv --out $(SIM_BUILD)/scan_$(1)
	status=0; $(call simulate,scan_shift_netlist_tb,-f $(SIM_BUILD)/scan_$(1)/files.f) \
	  > $(SIM_BUILD)/scan_$(1)/sim.log 2>&1 || status=$$?; \
	  scripts/sim_result.py "scan shift" $$status $(SIM_BUILD)/scan_$(1)/sim.log \
	  --count $$(grep -c '"chain"' $(SIM_BUILD)/scan_$(1)/chains.json)
endef

sim-scan-partition: $(SIM_CELLS)/done
	$(call scan_shift,ecr_partition,$(SIM_PARTITION_NETLIST),$(SIM_PARTITION_SCAN_REPORT))

sim-scan-top: $(SIM_CELLS)/done
	$(call scan_shift,ecr_top,$(SIM_TOP_NETLIST),$(SIM_TOP_SCAN_REPORT),\
	  --partition-netlist $(SIM_PARTITION_NETLIST) --partition-report $(SIM_PARTITION_SCAN_REPORT))

# FOUR-STATE RESET
# The RTL from X, each reset at its minimum length.
define reset_check
	@mkdir -p $(SIM_BUILD)/reset
	status=0; $(call simulate,reset_$(1)_tb,$(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_SRAM_MODEL) \
	  $(2) tests/sim/reset_$(1)_tb.sv) > $(SIM_BUILD)/reset/$(1).log 2>&1 || status=$$?; \
	  scripts/sim_result.py reset $$status $(SIM_BUILD)/reset/$(1).log
endef

sim-reset: sim-reset-partition sim-reset-top

sim-reset-partition: $(SIM_CELLS)/done
	$(call reset_check,partition,$(SIM_RESET_PARTITION_FILES))

sim-reset-top: $(SIM_CELLS)/done
	$(call reset_check,top,$(SIM_RESET_TOP_FILES))

# INGRESS TO SRAM LATENCY
# One single-beat shard per port and partition on an idle unit, timed in core
# cycles from its acceptance to the macro write of its line.
sim-latency-top: $(SIM_CELLS)/done
	@mkdir -p $(SIM_BUILD)/latency
	status=0; $(call simulate,latency_top_tb,$(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_SRAM_MODEL) \
	  $(SIM_LATENCY_FILES) tests/sim/latency_top_tb.sv +period_ns=$(SIM_LATENCY_PERIOD) \
	  +latency_most=$(SIM_LATENCY_MOST)) > $(SIM_BUILD)/latency/top.log 2>&1 || status=$$?; \
	  scripts/sim_result.py latency $$status $(SIM_BUILD)/latency/top.log --count 24

# MBIST THROUGH THE TAP
# Clean; one defective macro, read back by number; two in different partitions; every
# macro defective, so that each one is seen to be tested. Every run is judged, and any
# miss fails the target.
define mbist_run
status=0; $(call simulate,mbist_netlist_tb,-f $(SIM_BUILD)/mbist/files.f +period_ns=$(SIM_MBIST_PERIOD) $(2)) \
	  > $(SIM_BUILD)/mbist/$(1).log 2>&1 || status=$$?; \
	  scripts/sim_result.py mbist $$status $(SIM_BUILD)/mbist/$(1).log || missed=1;
endef

sim-mbist-top: $(SIM_CELLS)/done
	@rm -rf $(SIM_BUILD)/mbist
	scripts/sim_mbist.py --netlist $(SIM_TOP_NETLIST) --partition-netlist $(SIM_PARTITION_NETLIST) \
	  --cells $(SIM_CELLS) --model $(SIM_SRAM_MODEL) --bench $(SIM_MBIST_BENCH) --out $(SIM_BUILD)/mbist
	missed=0; \
	  $(call mbist_run,clean,$(SIM_CLEAN_ARGS)) \
	  $(call mbist_run,defect,+sram_defect=$(SIM_DEFECT) +expect_fail=$(SIM_DEFECT_EXPECT)) \
	  $(call mbist_run,pair,+sram_defect=$(SIM_DEFECT_PAIR) +expect_fail=$(SIM_DEFECT_PAIR_EXPECT)) \
	  $(call mbist_run,every,+sram_defect=$(SIM_DEFECT_EVERY) +expect_fail=$(SIM_DEFECT_EVERY_EXPECT)) \
	  [ $$missed -eq 0 ]

# BAD INPUTS
sim-cases:
	tests/cases/sim/run.sh
