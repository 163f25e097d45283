# COMMANDS
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr

# synthesis: the script reads the exported variables
synthesize = $(SYNTH_TOOL) tools/synth.tcl

# layout: one script, with the pinned thread count; every session loads the
# layout tool's own settings after the design
layout = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1)
export LAYOUT_TOOL_TCL := tools/layout_tool.tcl
# procedures of a functional change, which only the ECO level's scripts load
export ECO_TOOL_TCL := tools/eco_tool.tcl

# extraction of a level's views: the same extractor and rules that sign-off runs,
# since the layout tool's own extraction reads about 8% more wire capacitance
EXTRACT_TOOL := openroad
extract = $(EXTRACT_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1)

# equivalence: NETLIST STAGES FOLDER, with the design's exported settings
prove_equal = tools/equivalence.sh

tool_versions = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(EXTRACT_TOOL) -version; poppy --version; eqcheck --version
