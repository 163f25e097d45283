# COMMON
export THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build/flow

include tools/flow.mk
include tools/sim.mk
include tools/flat.mk

.DELETE_ON_ERROR:
.PHONY: FORCE

# The power and drop analysis reads the register file at 3 mW.
SRAM_POWER_VIEW := build/views/fakeregfile_128x64_3mw.lib

ifeq ($(DESIGN),)

# LEVELS
STAGES := synth floorplan scan pdn place cts groute route gds abstract picture equiv check-placed early bench signoff clean

.PHONY: all ci ci-flow model versions signoff views handoff $(addsuffix -partition,$(STAGES)) $(addsuffix -top,$(STAGES))

all: abstract-partition picture-partition gds-top picture-top

ci-flow: place-partition

# CI holds every level to its bench and early check. The sources of the later
# releases are made first. Then three chains, one for each partition's
# layouts, run beside the benches, since two calls that build the same
# layout must not run at once. The tops are not placed in CI, so their early
# checks read their netlists. All of them start at once, two threads each,
# because run one after another the five benches alone took about 40 minutes.
# Each chain's steps run one make job at a time, since the abstract and the GDS
# of one partition would otherwise build its layout twice at once.
CI_JOBS ?= 10
ci:
	$(MAKE) eco-src fast-src metal-src $(SRAM_POWER_VIEW)
	$(MAKE) -j $(CI_JOBS) -k ci-release ci-fast ci-spare bench-top bench-abort bench-top-fast bench-top-metal \
	  bench-partition placed-cases view-cases opening-cases BENCH_JOBS=2

.PHONY: ci-release ci-fast ci-spare
ci-release:
	$(MAKE) -j 1 ci-flow
	$(MAKE) -j 1 equiv-partition
	$(MAKE) -j 1 check-placed-partition
	$(MAKE) -j 1 early-partition
	$(MAKE) -j 1 early-top
	$(MAKE) -j 1 early-abort

ci-fast:
	$(MAKE) -j 1 place-partition-fast
	$(MAKE) -j 1 early-partition-fast
	$(MAKE) -j 1 early-top-fast

ci-spare:
	$(MAKE) -j 1 place-partition-spare
	$(MAKE) -j 1 early-partition-spare
	$(MAKE) -j 1 early-top-spare
	$(MAKE) -j 1 early-top-metal

model:
	$(MAKE) -C models

versions:
	@$(tool_versions)

$(addsuffix -partition,$(STAGES)):
	$(MAKE) DESIGN=ecr_partition $(@:-partition=)

# The top places the routed partition by its views, and its layout takes in
# the partition's. Its benches need neither.
TOP_ALONE := bench clean
$(addsuffix -top,$(filter-out $(TOP_ALONE),$(STAGES))): abstract-partition gds-partition
	$(MAKE) DESIGN=ecr_top $(@:-top=)

$(addsuffix -top,$(filter-out clean,$(TOP_ALONE))):
	$(MAKE) DESIGN=ecr_top $(@:-top=)

# The hand-off set of each level: GDS, LEF, Liberty a corner, netlist, SPEF,
# constraints by mode, the pin order and the routed database, with the
# documents and a chain map of the same layouts.
HANDOFF := build/handoff
handoff: gds-partition abstract-partition gds-top abstract-top gds-abort abstract-abort \
  gds-partition-fast abstract-partition-fast gds-top-fast abstract-top-fast \
  gds-partition-spare abstract-partition-spare gds-top-metal abstract-top-metal $(SIM_CELLS)/done
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/doc
	@for release in ecr_partition:ecr_partition:ecr_partition ecr_top:ecr_top:ecr_top ecr_top_abort:ecr_top:ecr_top \
	  ecr_partition_fast:ecr_partition:ecr_partition_fast ecr_top_fast:ecr_top:ecr_top_fast \
	  ecr_partition_spare:ecr_partition:ecr_partition_fast ecr_top_metal:ecr_top:ecr_top_fast; do \
	  folder=$${release%%:*}; constraints=$${release##*:}; level=$${release#*:}; level=$${level%%:*}; \
	  from=$(BUILD)/$$folder; out=$(HANDOFF)/$$folder; mkdir -p $$out/sdc; \
	  cp $$from/8_final.gds $$out/$$level.gds && \
	  cp $$from/views/$$level.lef $$from/views/$${level}_SS.lib $$from/views/$${level}_TT.lib \
	    $$from/views/$${level}_FF.lib $$out/ && \
	  cp $$from/8_final.v $$out/$$level.v && \
	  spef=$$from/8_final.spef; if test -f $$from/views/$$level.spef; then spef=$$from/views/$$level.spef; fi && \
	  cp $$spef $$out/$$level.spef && \
	  cp flow/sdc/$$constraints.func.sdc flow/sdc/$$constraints.shift.sdc flow/sdc/$$constraints.capture.sdc \
	    flow/sdc/$$constraints.mbist.sdc flow/sdc/$$level.tcl $$out/sdc/ && \
	  if test -f flow/sdc/$$constraints.views.sdc; then cp flow/sdc/$$constraints.views.sdc $$out/sdc/; fi && \
	  cp $$from/8_final.odb $$from/8_final.def $$out/ && \
	  python3 scripts/pin_order.py $$from/8_final.def $$out/$$level.pins.csv && \
	  printf '%s\n' "$$folder hand-off" "" \
	    "Built by make handoff from the final database in $$from, at commit $$(git describe --always --dirty)." "" \
	    "$$level.gds                 layout with the cells' layouts merged" \
	    "$$level.lef                 abstract view" \
	    "$${level}_SS.lib, _TT.lib, _FF.lib  timing views, each written in a session with its corner alone" \
	    "$$level.v                   final netlist" \
	    "$$level.spef                parasitics of the routed layout, for every corner; where the views" \
	    "                            are written from sign-off's extraction (the 1.2 GHz grade), that one" \
	    "sdc/$$constraints.MODE.sdc  constraints for the modes func, shift, capture and mbist" \
	    "sdc/$$level.tcl             constraints that every mode's file sources" \
	    "sdc/*.views.sdc             where present, read after each mode's file when the partitions are timed by their views" \
	    "$$level.pins.csv            signal pins by edge and position" \
	    "8_final.odb, 8_final.def    routed database" "" \
	    "The ASAP7 platform has one set of extraction rules (rcx_patterns.rules, one process corner)." \
	    "The layout is therefore extracted once, and the same SPEF serves SS, TT and FF. Sign-off" \
	    "extracts again from the same rules and times every corner with that one extraction too." "" \
	    "The constraints source sdc.tcl of the sign-off installation (/opt/signoff), which gives the" \
	    "mean clock arrival at the port registers, so they can be read only where it is installed." \
	    > $$out/README || exit 1; \
	done
	scripts/chain_map.py $(CHAIN_MAP_INPUTS) --out $(HANDOFF)/doc/chain_map.rst
	scripts/chain_map.py $(CHAIN_MAP_ABORT_INPUTS) --out $(HANDOFF)/doc/chain_map_release_1_1.rst
	scripts/chain_map.py $(CHAIN_MAP_FAST_INPUTS) --out $(HANDOFF)/doc/chain_map_release_1_2.rst
	scripts/chain_map.py $(CHAIN_MAP_METAL_INPUTS) --out $(HANDOFF)/doc/chain_map_release_1_3.rst
	cp doc/interface.rst doc/integration.rst doc/test_access.rst $(HANDOFF)/doc/

# RELEASE 1.1 SOURCES
# Release 1.1 is release 1.0 with the patches in eco/ applied to a copy of the
# RTL and the testbench.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-src
eco-src: $(ECO_SRC)/done

$(ECO_SRC)/done: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/model/*.sv)
	rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  if test -s $$patch; then patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; fi; \
	done
	touch $@

# RELEASE 1.1 LAYOUT
# The stripe abort is an ECO on the released top's routed database, in a
# results folder of its own.
ABORT_LEVEL = DESIGN=ecr_top RESULTS_DIR=$(BUILD)/ecr_top_abort ECO_BASE=$(BUILD)/ecr_top \
  RTL_FILES="$(shell scripts/design_files designs/ecr_top_abort.json)" RTL_INCLUDE_DIRS=$(ECO_SRC)/rtl \
  SYNTH_LIKE=$(BUILD)/ecr_top/synth_choices.txt SIGNOFF_NAME=ecr_top_abort
ABORT_STAGES := synth eco gds abstract signoff check-placed

.PHONY: $(addsuffix -abort,$(ABORT_STAGES)) picture-abort bench-abort
bench-abort: eco-src
	$(MAKE) $(ABORT_LEVEL) bench

$(addsuffix -abort,$(ABORT_STAGES)): eco-src abstract-partition gds-partition gds-top
	$(MAKE) $(ABORT_LEVEL) $(@:-abort=)

# The frozen-layout exceptions of the change, from both routed layouts.
.PHONY: frozen-exceptions
frozen-exceptions: gds-abort
	python3 scripts/eco_exceptions.py --base $(BUILD)/ecr_top/8_final.def --change $(BUILD)/ecr_top_abort/8_final.def \
	  --out signoff/ecr_top_abort.frozen.toml

# The early check reads the netlist, so it needs release 1.0's synthesis alone.
.PHONY: early-abort
early-abort: eco-src synth-top
	$(MAKE) $(ABORT_LEVEL) early

picture-abort: gds-abort
	$(MAKE) $(ABORT_LEVEL) $(BUILD)/ecr_top_abort/8_final.png

# 1.2 GHZ GRADE SOURCES
# The grade's top is release 1.1 with the timing patch in eco/fast/ applied
# after release 1.1's own patches. Its partition is release 1.0's RTL.
FAST_SRC := build/fast/src
FAST_PATCHES := eco/rtl.patch eco/tb.patch eco/fast/rtl.patch

.PHONY: fast-src
fast-src: $(FAST_SRC)/done

$(FAST_SRC)/done: $(FAST_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/model/*.sv)
	rm -rf $(FAST_SRC); mkdir -p $(FAST_SRC)
	cp -r rtl tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do \
	  if test -s $$patch; then patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; fi; \
	done
	touch $@

# 1.2 GHZ GRADE LAYOUT
# Both levels are full implementations at 0.8333 ns, in results folders of
# their own, from the released floorplan, grid, clock and scan scripts.
# The partition is synthesized under release 1.0's constraints, which gives
# release 1.0's netlist: mapped for 0.8333 ns it came out 19 um2 larger, and
# the outline, sized from that area at 53% starting utilization, would have
# grown past the released one. The layout's repairs meet the faster clock.
FAST_PARTITION_LEVEL = DESIGN=ecr_partition FLOW_CONFIG=flow/ecr_partition_fast.mk RESULTS_DIR=$(BUILD)/ecr_partition_fast \
  SDC_FILE=flow/sdc/ecr_partition_fast.func.sdc SIGNOFF_NAME=ecr_partition_fast SYNTH_SDC=flow/sdc/ecr_partition.func.sdc
FAST_TOP_LEVEL = DESIGN=ecr_top FLOW_CONFIG=flow/ecr_top_fast.mk RESULTS_DIR=$(BUILD)/ecr_top_fast \
  RTL_FILES="$(shell scripts/design_files designs/ecr_top_fast.json)" RTL_INCLUDE_DIRS=$(FAST_SRC)/rtl \
  SDC_FILE=flow/sdc/ecr_top_fast.func.sdc SIGNOFF_NAME=ecr_top_fast
FAST_STAGES := synth floorplan scan pdn place cts groute route gds abstract picture equiv check-placed early signoff

.PHONY: $(addsuffix -partition-fast,$(FAST_STAGES)) $(addsuffix -top-fast,$(FAST_STAGES)) bench-partition-fast bench-top-fast
bench-partition-fast:
	$(MAKE) $(FAST_PARTITION_LEVEL) bench

$(addsuffix -partition-fast,$(FAST_STAGES)):
	$(MAKE) $(FAST_PARTITION_LEVEL) $(@:-partition-fast=)

bench-top-fast: fast-src
	$(MAKE) $(FAST_TOP_LEVEL) bench

$(addsuffix -top-fast,$(FAST_STAGES)): fast-src abstract-partition-fast gds-partition-fast
	$(MAKE) $(FAST_TOP_LEVEL) $(@:-top-fast=)

# RELEASE 1.3 BASE LAYERS
# The grade's partition and top laid out again with spare cells, from the
# grade's sources, constraints, floorplan, grid, clock and chains.
SPARE_PARTITION_LEVEL = DESIGN=ecr_partition FLOW_CONFIG=flow/ecr_partition_spare.mk RESULTS_DIR=$(BUILD)/ecr_partition_spare \
  SDC_FILE=flow/sdc/ecr_partition_fast.func.sdc SIGNOFF_NAME=ecr_partition_spare SYNTH_SDC=flow/sdc/ecr_partition.func.sdc \
  CHECK_SETTINGS="flow/ecr_partition.mk flow/ecr_partition_spare.mk"
SPARE_TOP_LEVEL = DESIGN=ecr_top FLOW_CONFIG=flow/ecr_top_spare.mk RESULTS_DIR=$(BUILD)/ecr_top_spare \
  RTL_FILES="$(shell scripts/design_files designs/ecr_top_spare.json)" RTL_INCLUDE_DIRS=$(FAST_SRC)/rtl \
  SDC_FILE=flow/sdc/ecr_top_fast.func.sdc SIGNOFF_NAME=ecr_top_spare \
  CHECK_SETTINGS="flow/ecr_top.mk flow/ecr_top_spare.mk"

.PHONY: $(addsuffix -partition-spare,$(FAST_STAGES)) $(addsuffix -top-spare,$(FAST_STAGES)) bench-partition-spare bench-top-spare
bench-partition-spare:
	$(MAKE) $(SPARE_PARTITION_LEVEL) bench

$(addsuffix -partition-spare,$(FAST_STAGES)):
	$(MAKE) $(SPARE_PARTITION_LEVEL) $(@:-partition-spare=)

bench-top-spare: fast-src
	$(MAKE) $(SPARE_TOP_LEVEL) bench

$(addsuffix -top-spare,$(FAST_STAGES)): fast-src abstract-partition-spare gds-partition-spare
	$(MAKE) $(SPARE_TOP_LEVEL) $(@:-top-spare=)

# RELEASE 1.3 SOURCES
# Release 1.3 is the grade with ID and IDCODE corrected: the grade's sources
# with the patches in eco/metal/ applied after the grade's own.
METAL_SRC := build/metal/src
METAL_PATCHES := $(FAST_PATCHES) eco/metal/rtl.patch eco/metal/tb.patch

.PHONY: metal-src
metal-src: $(METAL_SRC)/done

$(METAL_SRC)/done: $(METAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/model/*.sv)
	rm -rf $(METAL_SRC); mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  if test -s $$patch; then patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; fi; \
	done
	touch $@

# RELEASE 1.3 LAYOUT
# ID and IDCODE are corrected on the spare-cell base's routed database, from
# its spare cells and with its base layers and held masks unchanged.
METAL_LEVEL = DESIGN=ecr_top FLOW_CONFIG=flow/ecr_top_metal.mk RESULTS_DIR=$(BUILD)/ecr_top_metal METAL_BASE=$(BUILD)/ecr_top_spare \
  RTL_FILES="$(shell scripts/design_files designs/ecr_top_metal.json)" RTL_INCLUDE_DIRS=$(METAL_SRC)/rtl \
  SDC_FILE=flow/sdc/ecr_top_fast.func.sdc SIGNOFF_NAME=ecr_top_metal SYNTH_LIKE=$(BUILD)/ecr_top_spare/synth_choices.txt \
  CHECK_SETTINGS="flow/ecr_top.mk flow/ecr_top_spare.mk"
METAL_STAGES := synth metal gds abstract signoff check-placed

.PHONY: $(addsuffix -top-metal,$(METAL_STAGES)) bench-top-metal
bench-top-metal: metal-src
	$(MAKE) $(METAL_LEVEL) bench

$(addsuffix -top-metal,$(METAL_STAGES)): metal-src gds-top-spare
	$(MAKE) $(METAL_LEVEL) $(@:-top-metal=)

# The early check reads the netlist, so it needs the base's synthesis alone.
.PHONY: early-top-metal
early-top-metal: metal-src synth-top-spare
	$(MAKE) $(METAL_LEVEL) early

# CHAIN MAP
# The test access description's chain map, from the current layouts of both levels.
CHAIN_MAP_INPUTS = --partition-report $(BUILD)/ecr_partition/reports/scan_chains.rpt \
  --partition-netlist $(BUILD)/ecr_partition/8_final.v --partition-def $(BUILD)/ecr_partition/8_final.def \
  --top-report $(BUILD)/ecr_top/reports/scan_chains.rpt --top-netlist $(BUILD)/ecr_top/8_final.v \
  --top-def $(BUILD)/ecr_top/8_final.def --cells $(SIM_CELLS)

CHAIN_MAP_ABORT_INPUTS = --partition-report $(BUILD)/ecr_partition/reports/scan_chains.rpt \
  --partition-netlist $(BUILD)/ecr_partition/8_final.v --partition-def $(BUILD)/ecr_partition/8_final.def \
  --top-report $(BUILD)/ecr_top_abort/reports/scan_chains_stitched.rpt --top-netlist $(BUILD)/ecr_top_abort/8_final.v \
  --top-def $(BUILD)/ecr_top_abort/8_final.def --cells $(SIM_CELLS)

CHAIN_MAP_METAL_INPUTS = --partition-report $(BUILD)/ecr_partition_spare/reports/scan_chains.rpt \
  --partition-netlist $(BUILD)/ecr_partition_spare/8_final.v --partition-def $(BUILD)/ecr_partition_spare/8_final.def \
  --top-report $(BUILD)/ecr_top_spare/reports/scan_chains.rpt --top-netlist $(BUILD)/ecr_top_metal/8_final.v \
  --top-def $(BUILD)/ecr_top_metal/8_final.def --cells $(SIM_CELLS)

CHAIN_MAP_FAST_INPUTS = --partition-report $(BUILD)/ecr_partition_fast/reports/scan_chains.rpt \
  --partition-netlist $(BUILD)/ecr_partition_fast/8_final.v --partition-def $(BUILD)/ecr_partition_fast/8_final.def \
  --top-report $(BUILD)/ecr_top_fast/reports/scan_chains.rpt --top-netlist $(BUILD)/ecr_top_fast/8_final.v \
  --top-def $(BUILD)/ecr_top_fast/8_final.def --cells $(SIM_CELLS)

.PHONY: chain-map
chain-map: $(SIM_CELLS)/done
	scripts/chain_map.py $(CHAIN_MAP_INPUTS) --out doc/chain_map.rst

# Every level signed off, then the project's own checks on the final layouts of
# the four releases and of release 1.3's base layers. The chains run side by
# side, each in order. A failed check does not stop the others, so that one run
# lists every miss.
signoff: $(SRAM_POWER_VIEW) eco-src fast-src metal-src
	$(MAKE) -j 2 chain-abort chain-spare chain-metal
	$(MAKE) -k sim-checks sim-latency-top flat-timing clock-slew drop-sum check-placed-partition check-placed-top \
	  abort-checks fast-checks spare-checks metal-checks SIM_STAGE=8_final CHECK_STAGE=8_final \
	  SIM_LATENCY_FILES="$(shell scripts/design_files designs/ecr_top.json)" SIM_LATENCY_PERIOD=1.0

# Each top reads its partition's sign-off report, so each chain signs off its
# partition first. At most two chains run at a time, since a top's sign-off
# grows to about 12 GB and three at once ran out of memory: release 1.0's and
# then 1.1's, release 1.3's base layers, and the grade and then release 1.3's
# metal change.
# The metal change waits for its base to be built by the base's chain.
.PHONY: chain-partition chain-abort chain-fast chain-spare-partition chain-spare chain-metal
chain-partition:
	$(MAKE) -j 1 signoff-partition
	$(MAKE) -j 1 gds-top

chain-abort: chain-partition
	$(MAKE) -j 1 signoff-top
	$(MAKE) -j 1 signoff-abort

chain-fast:
	$(MAKE) -j 1 signoff-partition-fast
	$(MAKE) -j 1 signoff-top-fast

chain-spare-partition:
	$(MAKE) -j 1 signoff-partition-spare
	$(MAKE) -j 1 gds-top-metal

chain-spare: chain-spare-partition
	$(MAKE) -j 1 signoff-top-spare

chain-metal: chain-fast chain-spare-partition
	$(MAKE) -j 1 signoff-top-metal

# The same checks on release 1.1, whose partition is release 1.0's.
ABORT_CHECKS = SIM_BUILD=build/simchk_abort SIM_CELLS=build/simchk/cells \
  SIM_TOP_NETLIST=$(BUILD)/ecr_top_abort/8_final.v \
  SIM_TOP_SCAN_REPORT=$(BUILD)/ecr_top_abort/reports/scan_chains_stitched.rpt \
  SIM_RESET_TOP_FILES="$(shell scripts/design_files designs/ecr_top_abort.json)" \
  SIM_LATENCY_FILES="$(shell scripts/design_files designs/ecr_top_abort.json)" SIM_LATENCY_PERIOD=1.0 \
  FLAT_BUILD=build/flat_abort FLAT_TOP_NETLIST=$(BUILD)/ecr_top_abort/8_final.v \
  FLAT_TOP_SPEF='build/signoff/ecr_top_abort/parasitics/$$(corner).spef' \
  SLEW_BUILD=build/clock_slew_abort DROP_TOP=build/signoff/ecr_top_abort

.PHONY: abort-checks
abort-checks: eco-src
	$(MAKE) -k sim-scan-top sim-mbist-top sim-reset-top sim-latency-top flat-timing clock-slew drop-sum check-placed-abort \
	  $(ABORT_CHECKS) SIM_STAGE=8_final CHECK_STAGE=8_final

# The same checks on the 1.2 GHz grade, with the core clock at 1.2 GHz in the
# MBIST runs.
FAST_CHECKS = SIM_BUILD=build/simchk_fast SIM_CELLS=build/simchk/cells \
  SIM_PARTITION_NETLIST=$(BUILD)/ecr_partition_fast/8_final.v SIM_TOP_NETLIST=$(BUILD)/ecr_top_fast/8_final.v \
  SIM_PARTITION_SCAN_REPORT=$(BUILD)/ecr_partition_fast/reports/scan_chains_stitched.rpt \
  SIM_TOP_SCAN_REPORT=$(BUILD)/ecr_top_fast/reports/scan_chains_stitched.rpt \
  SIM_RESET_TOP_FILES="$(shell scripts/design_files designs/ecr_top_fast.json)" SIM_MBIST_PERIOD=0.8333 \
  SIM_LATENCY_FILES="$(shell scripts/design_files designs/ecr_top_fast.json)" SIM_LATENCY_PERIOD=0.8333 \
  FLAT_BUILD=build/flat_fast FLAT_TOP_NETLIST=$(BUILD)/ecr_top_fast/8_final.v FLAT_BLOCK_NETLIST=$(BUILD)/ecr_partition_fast/8_final.v \
  FLAT_TOP_SPEF='build/signoff/ecr_top_fast/parasitics/$$(corner).spef' \
  FLAT_BLOCK_SPEF='build/signoff/ecr_partition_fast/parasitics/$$(corner).spef' \
  FLAT_SDC='flow/sdc/ecr_top_fast.$$(mode).sdc' SLEW_BLOCK_SDC='flow/sdc/ecr_partition_fast.$$(mode).sdc' \
  SLEW_BUILD=build/clock_slew_fast DROP_PARTITION=build/signoff/ecr_partition_fast DROP_TOP=build/signoff/ecr_top_fast \
  VIEW_LEVEL=ecr_top_fast

.PHONY: fast-checks
fast-checks: fast-src
	$(MAKE) -k sim-scan-partition sim-scan-top sim-mbist-top sim-reset-top sim-latency-top flat-timing clock-slew drop-sum view-uncertainty \
	  check-placed-partition-fast check-placed-top-fast $(FAST_CHECKS) SIM_STAGE=8_final CHECK_STAGE=8_final

# The same checks on the base layers of release 1.3 and on release 1.3, with
# the core clock at 1.2 GHz in the MBIST runs. Release 1.3's MBIST bench reads
# the new IDCODE, and its placed-design check holds the spares of the base.
SPARE_CHECKS = SIM_BUILD=build/simchk_spare SIM_CELLS=build/simchk/cells \
  SIM_PARTITION_NETLIST=$(BUILD)/ecr_partition_spare/8_final.v SIM_TOP_NETLIST=$(BUILD)/ecr_top_spare/8_final.v \
  SIM_PARTITION_SCAN_REPORT=$(BUILD)/ecr_partition_spare/reports/scan_chains_stitched.rpt \
  SIM_TOP_SCAN_REPORT=$(BUILD)/ecr_top_spare/reports/scan_chains_stitched.rpt \
  SIM_RESET_TOP_FILES="$(shell scripts/design_files designs/ecr_top_spare.json)" SIM_MBIST_PERIOD=0.8333 \
  SIM_LATENCY_FILES="$(shell scripts/design_files designs/ecr_top_spare.json)" SIM_LATENCY_PERIOD=0.8333 \
  FLAT_BUILD=build/flat_spare FLAT_TOP_NETLIST=$(BUILD)/ecr_top_spare/8_final.v FLAT_BLOCK_NETLIST=$(BUILD)/ecr_partition_spare/8_final.v \
  FLAT_TOP_SPEF='build/signoff/ecr_top_spare/parasitics/$$(corner).spef' \
  FLAT_BLOCK_SPEF='build/signoff/ecr_partition_spare/parasitics/$$(corner).spef' \
  FLAT_SDC='flow/sdc/ecr_top_fast.$$(mode).sdc' SLEW_BLOCK_SDC='flow/sdc/ecr_partition_fast.$$(mode).sdc' \
  SLEW_BUILD=build/clock_slew_spare DROP_PARTITION=build/signoff/ecr_partition_spare DROP_TOP=build/signoff/ecr_top_spare \
  VIEW_LEVEL=ecr_top_spare

METAL_CHECKS = SIM_BUILD=build/simchk_metal SIM_CELLS=build/simchk/cells \
  SIM_PARTITION_NETLIST=$(BUILD)/ecr_partition_spare/8_final.v SIM_TOP_NETLIST=$(BUILD)/ecr_top_metal/8_final.v \
  SIM_PARTITION_SCAN_REPORT=$(BUILD)/ecr_partition_spare/reports/scan_chains_stitched.rpt \
  SIM_TOP_SCAN_REPORT=$(BUILD)/ecr_top_spare/reports/scan_chains_stitched.rpt \
  SIM_RESET_TOP_FILES="$(shell scripts/design_files designs/ecr_top_metal.json)" SIM_MBIST_PERIOD=0.8333 \
  SIM_MBIST_BENCH=$(METAL_SRC)/tb/mbist_netlist_tb.sv \
  SIM_LATENCY_FILES="$(shell scripts/design_files designs/ecr_top_metal.json)" SIM_LATENCY_PERIOD=0.8333 \
  FLAT_BUILD=build/flat_metal FLAT_TOP_NETLIST=$(BUILD)/ecr_top_metal/8_final.v FLAT_BLOCK_NETLIST=$(BUILD)/ecr_partition_spare/8_final.v \
  FLAT_TOP_SPEF='build/signoff/ecr_top_metal/parasitics/$$(corner).spef' \
  FLAT_BLOCK_SPEF='build/signoff/ecr_partition_spare/parasitics/$$(corner).spef' \
  FLAT_SDC='flow/sdc/ecr_top_fast.$$(mode).sdc' SLEW_BLOCK_SDC='flow/sdc/ecr_partition_fast.$$(mode).sdc' \
  SLEW_BUILD=build/clock_slew_metal DROP_PARTITION=build/signoff/ecr_partition_spare DROP_TOP=build/signoff/ecr_top_metal \
  VIEW_LEVEL=ecr_top_metal

.PHONY: spare-checks metal-checks
spare-checks: fast-src
	$(MAKE) -k sim-scan-partition sim-scan-top sim-mbist-top sim-reset-top sim-latency-top flat-timing clock-slew drop-sum view-uncertainty \
	  check-placed-partition-spare check-placed-top-spare $(SPARE_CHECKS) SIM_STAGE=8_final CHECK_STAGE=8_final

metal-checks: metal-src
	$(MAKE) -k sim-scan-top sim-mbist-top sim-reset-top sim-latency-top flat-timing clock-slew drop-sum view-uncertainty \
	  check-placed-top-metal $(METAL_CHECKS) SIM_STAGE=8_final CHECK_STAGE=8_final

# The partition's and the top's static drop add up on each rail.
DROP_PARTITION ?= build/signoff/ecr_partition
DROP_TOP ?= build/signoff/ecr_top

.PHONY: drop-sum drop-sum-cases placed-cases drop-map view-uncertainty view-cases opening-cases

# The drop of both rails of a level's sign-off run, one pixel each 2 um, full
# red at 2%; VDD above VSS.
DROP_MAP_RUN ?= build/signoff/ecr_top_fast
drop-map:
	python3 scripts/drop_map.py $(DROP_MAP_RUN)/ir/VDD.voltage.csv --scale 2.0 --out build/drop_VDD.ppm
	python3 scripts/drop_map.py $(DROP_MAP_RUN)/ir/VSS.voltage.csv --ground --scale 2.0 --out build/drop_VSS.ppm
	convert build/drop_VDD.ppm build/drop_VSS.ppm -append -scale 200% build/drop_map.png

drop-sum:
	python3 scripts/drop_sum.py --partition $(DROP_PARTITION) --top $(DROP_TOP)

drop-sum-cases:
	tests/cases/drop/run.sh

# The clock uncertainty at the partitions' clock pins, where the views' margin
# file sets it, against the level's limits in every mode.
VIEW_LEVEL ?= ecr_top_fast
view-uncertainty:
	python3 scripts/view_uncertainty.py --config signoff/$(VIEW_LEVEL).toml --libs "$(call flat_libs,SS)" \
	  --netlist $(BUILD)/$(VIEW_LEVEL)/8_final.v --out build/view_uncertainty/$(VIEW_LEVEL)

view-cases:
	tests/cases/views/run.sh

# The check of top wires in the partitions' pin openings, on its own cases.
opening-cases:
	tests/cases/openings/run.sh

placed-cases:
	tests/cases/placed/run.sh

clean-top:
	$(MAKE) DESIGN=ecr_top clean

else

FLOW_CONFIG ?= flow/$(DESIGN).mk
include $(FLOW_CONFIG)

# PLATFORM
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIB_FILES := $(strip $(call corner_libs,SS) $(MACRO_LIBS))
export FAST_LIB_FILES := $(strip $(call corner_libs,FF) $(MACRO_LIBS_FAST))
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export PLACE_SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R

# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*

# DESIGN
export DESIGN
SIGNOFF_NAME ?= $(DESIGN)
export RTL_FILES ?= $(or $(shell scripts/design_files designs/$(DESIGN).json),$(sort $(wildcard rtl/*.sv)))
export SDC_FILE ?= flow/sdc/$(DESIGN).func.sdc
export SDC_READ_DIR := /opt/signoff
SDC_INCLUDES := $(wildcard flow/sdc/$(DESIGN).tcl)
export RESULTS_DIR := $(BUILD)/$(DESIGN)
export REPORTS_DIR := $(RESULTS_DIR)/reports
export LOG_DIR := $(RESULTS_DIR)/logs
export SCRIPTS_DIR := flow/scripts
export SYNTH_LIBS := $(LIB_FILES)
export SYNTH_LEFS := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
export SYNTH_SDC ?= $(SDC_FILE)

R := $(RESULTS_DIR)
settings = $(foreach name,$(1),$(name)=$($(name)))
run_layout = mkdir -p $(REPORTS_DIR) $(LOG_DIR); \
  $(call layout,$(1)) > $(LOG_DIR)/$(2).log 2>&1 || (tail -30 $(LOG_DIR)/$(2).log; exit 1)

# STAGE INPUTS
synth_inputs := tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) $(SDC_INCLUDES) $(SYNTH_LIBS) $(SYNTH_LIKE)
synth_settings := VT_FLAVOURS DONT_USE_CELLS SYNTH_EFFORT SYNTH_BLACKBOXES RTL_INCLUDE_DIRS THREADS SYNTH_LIKE

layout_scripts := flow/scripts/load.tcl $(LAYOUT_TOOL_TCL) $(SDC_FILE) $(SDC_INCLUDES) $(LIB_FILES) $(SC_LEFS) $(MACRO_LEFS)
layout_settings := VT_FLAVOURS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER CROSSTALK_REPAIR

floorplan_inputs := $(R)/1_synth.v flow/scripts/floorplan.tcl $(MACRO_PLACEMENT_TCL) $(PIN_PLACEMENT_TCL) $(layout_scripts)
floorplan_settings := $(layout_settings) $(FLOORPLAN_SETTINGS) TAP_DISTANCE MACRO_ROW_HALO

scan_inputs := $(R)/2_floorplan.odb flow/scripts/scan_swap.tcl $(layout_scripts)
scan_settings := $(layout_settings) SCAN_ENABLE_PORT SCAN_EXCLUDE

pdn_inputs := $(R)/3_scan.odb flow/scripts/pdn.tcl $(PDN_TCL) $(PDN_POST_TCL) $(PDN_SOURCES_TCL) $(layout_scripts)
pdn_settings := $(layout_settings) $(PDN_SETTINGS)

place_inputs := $(R)/4_pdn.odb flow/scripts/place.tcl flow/scripts/fences.tcl flow/scripts/scan_chains.tcl \
  $(SCAN_STITCH_TCL) $(SCAN_PARTITION_REPORT) $(FENCED_TIES_TCL) $(layout_scripts) $(SPARE_STITCH_TCL)
place_settings := $(layout_settings) MAX_WIRE_LENGTH UNCONSTRAINED_ENDPOINTS PLACE_DENSITY SETUP_MARGIN TIE_GAP FENCED_TIES_TCL PORT_BUFFER SCAN_CHAINS SCAN_COLUMN \
  SCAN_STITCH_TCL SCAN_LOCKUP_CELL $(SCAN_STITCH_SETTINGS) $(SPARE_SETTINGS)

repair_settings := SETUP_MARGIN HOLD_MARGIN SCAN_ENABLE_PORT MAX_WIRE_LENGTH
cts_inputs := $(R)/5_place.odb flow/scripts/cts.tcl flow/scripts/fences.tcl $(CTS_POST_TCL) $(layout_scripts) $(FAST_LIB_FILES) \
  $(if $(SCAN_HOLD_SDC),flow/scripts/scan_hold.tcl $(SCAN_HOLD_SDC))
cts_settings := $(layout_settings) $(repair_settings) CLOCK_WIRE_LAYER MACRO_CLOCK_PINS MACRO_CLOCK_BUFFER MACRO_FEED_BUFFER MACRO_CHANNEL CTS_BUFFERS CTS_ROOT_BUFFER \
  CTS_MAX_SKEW CTS_MAX_SINK_SLEW CTS_POST_TCL $(CTS_POST_SETTINGS) CLOCK_REGION_BUFFERS SCAN_HOLD_SDC SCAN_HOLD_PORTS SCAN_HOLD_MARGIN

groute_inputs := $(R)/6_cts.odb flow/scripts/global_route.tcl flow/scripts/fences.tcl $(layout_scripts) $(FAST_LIB_FILES)
groute_settings := $(layout_settings) $(repair_settings) ROUTING_ADJUSTMENT TIE_NET_LAYERS

ifeq ($(ECO_BASE),)
route_inputs := $(R)/7_groute.odb flow/scripts/route.tcl $(layout_scripts) $(FAST_LIB_FILES)
route_settings := $(layout_settings) $(repair_settings)
else
# A functional change takes the base level's routed database and the new
# netlist, which is given the base layout's scan structure first, and then
# goes on through the ECO and final stages like any level.
route_inputs := $(ECO_BASE)/8_final.odb $(ECO_BASE)/reports/scan_chains_stitched.rpt $(R)/1_synth.v flow/scripts/eco_scan_recipe.tcl flow/scripts/eco_target.tcl \
  flow/scripts/eco_functional.tcl $(ECO_TOOL_TCL) $(layout_scripts) $(FAST_LIB_FILES)
route_settings := $(layout_settings) $(repair_settings) ECO_BASE SCAN_EXCLUDE ECO_SCAN_CHAINS ECO_PLACE_DENSITY ECO_CLOCK_LEAVES ECO_CLOCK_GROUP ECO_SETUP_MARGIN ECO_AREA_PER_PERIOD ECO_MAX_SLEW ROUTING_ADJUSTMENT
endif

# A metal-only change takes the base level's routed layout and the cone list.
metal_inputs := $(METAL_BASE)/8_final.def $(R)/1_synth.v $(METAL_CONES) scripts/metal_eco.py flow/scripts/metal_route.tcl \
  flow/scripts/metal_final.tcl $(layout_scripts) $(FAST_LIB_FILES) scripts/opening_intruders.py $(OPENING_BLOCK_DEF) $(OPENING_BLOCK_LEF)
metal_settings := METAL_ROUTE_LAYERS METAL_BOTTOM_LAYER METAL_TOP_LAYER OPENING_BLOCK

eco_inputs := $(R)/8_route.odb flow/scripts/eco.tcl $(layout_scripts) $(FAST_LIB_FILES) $(ECO_SDC)
eco_settings := $(layout_settings) SETUP_MARGIN ECO_SDC ECO_HOLD_MARGIN SCAN_HOLD_PORTS SCAN_ENABLE_PORT

final_inputs := $(R)/8_eco.odb flow/scripts/final.tcl $(layout_scripts) $(FAST_LIB_FILES) \
  $(if $(OPENING_BLOCK),scripts/opening_intruders.py scripts/metal_eco.py $(OPENING_BLOCK_DEF) $(OPENING_BLOCK_LEF))
final_settings := $(layout_settings) FILL_CELLS OPENING_BLOCK

gds_inputs := $(R)/8_final.def flow/scripts/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(BLOCK_GDS)
gds_settings := GDS_ALLOW_EMPTY

VIEW_CORNERS := SS TT FF
abstract_inputs := $(R)/8_final.odb flow/scripts/abstract.tcl flow/scripts/open_pins.tcl $(layout_scripts) \
  $(foreach corner,$(VIEW_CORNERS),$(call corner_libs,$(corner)))
abstract_settings := $(layout_settings) VIEW_CORNERS VIEW_PIN_OPENING
# A level that sets VIEW_EXTRACTOR writes its views from sign-off's extractor.
ifneq ($(VIEW_EXTRACTOR),)
abstract_inputs += $(R)/8_final.def flow/scripts/extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
abstract_settings += VIEW_EXTRACTOR
endif

# STAGES
.PHONY: synth floorplan scan pdn place cts groute route eco metal gds abstract picture equiv check-placed early bench signoff clean

metal: $(R)/8_final.odb
synth: $(R)/1_synth.v
floorplan: $(R)/2_floorplan.odb
scan: $(R)/3_scan.odb
pdn: $(R)/4_pdn.odb
place: $(R)/5_place.odb
cts: $(R)/6_cts.odb
groute: $(R)/7_groute.odb
route: $(R)/8_final.odb
eco: $(R)/8_eco.odb
gds: $(R)/8_final.gds
abstract: $(R)/views/$(DESIGN).lef
picture: $(R)/5_place.png $(R)/8_final.png

$(R)/%.inputs: FORCE
	@scripts/stamp $@ "$(call settings,$($*_settings))" $($*_inputs)

# Each stage's hash is taken once the stage before it is up to date.
$(R)/floorplan.inputs: $(R)/1_synth.v
$(R)/scan.inputs: $(R)/2_floorplan.odb
$(R)/pdn.inputs: $(R)/3_scan.odb
$(R)/place.inputs: $(R)/4_pdn.odb
$(R)/cts.inputs: $(R)/5_place.odb
$(R)/groute.inputs: $(R)/6_cts.odb
$(R)/route.inputs: $(if $(ECO_BASE),$(R)/1_synth.v,$(R)/7_groute.odb)
$(R)/eco.inputs: $(R)/8_route.odb
$(R)/final.inputs: $(R)/8_eco.odb
$(R)/gds.inputs: $(R)/8_final.odb
$(R)/abstract.inputs: $(R)/8_final.odb

$(R)/1_synth.v: $(R)/synth.inputs
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(synthesize) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(REPORTS_DIR)/synth_results.rpt | sed 's/^/$(DESIGN) synthesis: /'

$(R)/2_floorplan.odb: $(R)/floorplan.inputs
	$(call run_layout,flow/scripts/floorplan.tcl,2_floorplan)

$(R)/3_scan.odb: $(R)/scan.inputs
	$(call run_layout,flow/scripts/scan_swap.tcl,3_scan)

$(R)/4_pdn.odb: $(R)/pdn.inputs
	$(call run_layout,flow/scripts/pdn.tcl,4_pdn)

$(R)/5_place.odb: $(R)/place.inputs
	$(call run_layout,flow/scripts/place.tcl,5_place)
	@cat $(REPORTS_DIR)/place_summary.rpt

# Where the level names scan constraints, hold in scan modes is repaired in a
# session of its own after the mission-mode repair.
$(R)/6_cts.odb: $(R)/cts.inputs
	$(call run_layout,flow/scripts/cts.tcl,6_cts)
	@cat $(REPORTS_DIR)/cts_summary.rpt
	$(if $(SCAN_HOLD_SDC),(export SDC_FILE=$(SCAN_HOLD_SDC); $(call run_layout,flow/scripts/scan_hold.tcl,6_scan_hold)))
	$(if $(SCAN_HOLD_SDC),@cat $(REPORTS_DIR)/scan_hold_summary.rpt)

$(R)/7_groute.odb: $(R)/groute.inputs
	$(call run_layout,flow/scripts/global_route.tcl,7_groute)
	@cat $(REPORTS_DIR)/groute_summary.rpt

ifeq ($(ECO_BASE),)
$(R)/8_route.odb: $(R)/route.inputs
	$(call run_layout,flow/scripts/route.tcl,8_route)
else
$(R)/8_route.odb: $(R)/route.inputs
	(export ECO_NETLIST=$(R)/1_synth.v ECO_RECIPE=$(R)/scan_recipe.txt; $(call run_layout,flow/scripts/eco_scan_recipe.tcl,8_route_recipe))
	(export ECO_RECIPE=$(R)/scan_recipe.txt ECO_TARGET=$(R)/eco_target.v ECO_SCAN_REPORT_BASE=$(ECO_BASE)/reports/scan_chains_stitched.rpt \
	  ECO_SCAN_REPORT=$(REPORTS_DIR)/scan_chains_stitched.rpt; $(call run_layout,flow/scripts/eco_target.tcl,8_route_target))
	(export ECO_TARGET=$(R)/eco_target.v ECO_SCAN_REPORT=$(REPORTS_DIR)/scan_chains_stitched.rpt; \
	  $(call run_layout,flow/scripts/eco_functional.tcl,8_route))
	@cat $(REPORTS_DIR)/functional_summary.rpt
endif

# ECO on the routed database, a stage and a saved database of its own, under
# the constraints that ECO_SDC names.
$(R)/8_eco.odb: $(R)/eco.inputs
	$(if $(ECO_SDC),export SDC_FILE=$(ECO_SDC);) $(call run_layout,flow/scripts/eco.tcl,8_eco)
	@cat $(REPORTS_DIR)/eco_summary.rpt

ifeq ($(METAL_BASE),)
$(R)/8_final.odb: $(R)/final.inputs
	$(call run_layout,flow/scripts/final.tcl,8_final)
	@cat $(REPORTS_DIR)/route_summary.rpt
else
# The spare cells are rewired in the base's DEF, the touched nets are routed
# alone among the base's wires, and their wires are put back into it.
$(R)/metal.inputs: $(R)/1_synth.v

$(R)/8_final.odb: $(R)/metal.inputs
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	python3 scripts/metal_eco.py patch --base $(METAL_BASE)/8_final.def --cones $(METAL_CONES) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --route-layers $(METAL_ROUTE_LAYERS) \
	  --patched $(R)/metal_patched.def --router $(R)/metal_router.def --record $(REPORTS_DIR)/metal_change.rpt
	(export METAL_ROUTER_DEF=$(R)/metal_router.def METAL_ROUTED_DEF=$(R)/metal_routed.def \
	  METAL_ROUTER_DRC=$(REPORTS_DIR)/metal_router_drc.rpt; $(call run_layout,flow/scripts/metal_route.tcl,8_metal_route))
	python3 scripts/metal_eco.py splice --patched $(R)/metal_patched.def --routed $(R)/metal_routed.def \
	  --record $(REPORTS_DIR)/metal_change.rpt --out $(R)/8_final.def
	(export METAL_FINAL_DEF=$(R)/8_final.def; $(call run_layout,flow/scripts/metal_final.tcl,8_metal_final))
	@cat $(REPORTS_DIR)/metal_summary.rpt
endif

# KLayout merges the cells' layouts into the routed DEF.
$(R)/8_final.gds: $(R)/gds.inputs
	GDS_DEF=$(R)/8_final.def GDS_OUT=$@ GDS_LEFS="$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS))" \
	  GDS_CELLS="$(abspath $(CELL_GDS))" GDS_BLOCKS="$(abspath $(BLOCK_GDS))" \
	  timeout 900 klayout -zz -r flow/scripts/gds.py > $(LOG_DIR)/8_gds.log 2>&1 || (tail -20 $(LOG_DIR)/8_gds.log; exit 1)

# Physical view and one timing view a corner, each corner in a session of its own.
$(R)/views/$(DESIGN).lef: $(R)/abstract.inputs
	$(if $(VIEW_EXTRACTOR),@mkdir -p $(R)/views $(LOG_DIR); \
	  EXTRACT_DEF=$(R)/8_final.def EXTRACT_SPEF=$(R)/views/$(DESIGN).spef \
	  $(call extract,flow/scripts/extract.tcl) > $(LOG_DIR)/6_abstract_extract.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/6_abstract_extract.log; exit 1))
	@$(foreach corner,$(VIEW_CORNERS),echo "$(DESIGN) view $(corner)"; \
	  (export LEF_CORNER=SS VIEW_CORNER=$(corner) VIEW_SPEF=$(if $(VIEW_EXTRACTOR),$(R)/views/$(DESIGN).spef) \
	  LIB_FILES="$(call corner_libs,$(corner)) $(or $(MACRO_LIBS_$(corner)),$(MACRO_LIBS))"; \
	  $(call run_layout,flow/scripts/abstract.tcl,6_abstract_$(corner))) || exit 1;)
	tclsh flow/scripts/open_pins.tcl $@ $(VIEW_PIN_OPENING)

# CHECKS
# The placed netlist, scan chains and all, is proved equal to the RTL.
EQUIV_NETLIST ?= $(R)/5_place.v
equiv: $(R)/5_place.odb
	$(prove_equal) $(EQUIV_NETLIST) $(R)/synth_stages $(R)/equivalence

# The placed-design check holds the layout and these settings to the floorplan
# and scan targets. The early sign-off run judges constraints and taps.
CHECK_STAGE ?= 5_place
# A level whose configuration adds to another's names both files.
CHECK_SETTINGS ?= flow/$(DESIGN).mk
# A level with spare cells also gets each logic cell's distance to its
# nearest cluster and each cluster's drift in its reports.
check-placed: $(R)/$(CHECK_STAGE).odb
	CHECK_LEVEL=$(LEVEL) CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=$(R)/$(CHECK_STAGE).def CHECK_SETTINGS="$(CHECK_SETTINGS)" CHECK_LEFS="$(MACRO_LEFS)" \
	  CHECK_PARTITION_CHAIN=$(CHECK_PARTITION_CHAIN) CHECK_SPARE_REPORT=$(REPORTS_DIR)/spare_reach_$(CHECK_STAGE).rpt \
	  timeout 600 openroad -exit -no_init -no_splash scripts/check_placed.tcl

early: $(EARLY_INPUT) $(SRAM_POWER_VIEW)
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(EARLY_INPUT) -j $(BENCH_JOBS)

BENCH_JOBS ?= $(THREADS)
bench:
	signoff run signoff/$(SIGNOFF_NAME).toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out build/signoff/$(SIGNOFF_NAME).bench

# OpenROAD draws the pictures from the DEF, without a display.
$(R)/%.png: $(R)/%.odb flow/scripts/picture.tcl
	PICTURE_DEF=$(R)/$*.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  timeout 300 openroad -exit -no_init -no_splash flow/scripts/picture.tcl > $(LOG_DIR)/$*_picture.log 2>&1 \
	  && test -f $@ || (tail -20 $(LOG_DIR)/$*_picture.log; exit 1)

# One whole sign-off run of the level, in its own folder. SIGNOFF_FLAGS=--record
# renews the figures in runs/signoff.csv.
# SIGNOFF_JOBS shares the cores where several levels are signed off side by
# side; the layouts keep THREADS, on which they depend.
SIGNOFF_FLAGS ?=
# A top's run took 80 to 110 minutes with one other beside it, and over two
# hours with two; SIGNOFF_TIMEOUT (seconds) ends a run that hangs.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_TIMEOUT ?= 14400
signoff: $(R)/8_final.gds $(SRAM_POWER_VIEW)
	timeout $(SIGNOFF_TIMEOUT) signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(SIGNOFF_NAME) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(RESULTS_DIR)

endif

$(SRAM_POWER_VIEW): scripts/sram_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
	@mkdir -p $(dir $@)
	python3 scripts/sram_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

views: $(SRAM_POWER_VIEW)
