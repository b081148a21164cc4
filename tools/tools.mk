# Team tool commands

TOOL_THREADS ?= 8

# Synthesis of level $(1) from sources $(2), macro views $(3) (lib) and $(4) (lef)
synthesis_command = SYNTH_TOP=$(1) SYNTH_OUT=build/synth/$(1) SYNTH_SOURCES="$(2)" \
	SYNTH_MACRO_LIBS="$(3)" SYNTH_MACRO_LEFS="$(4)" SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_THREADS=$(TOOL_THREADS) \
	gatesyn --run-record build/synth/$(1)/run.json tools/synth.tcl > build/synth/$(1)/synth.log 2>&1

# Layout step of level $(1): flow script $(2), log $(3)
layout_command = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_NETLIST=build/synth/$(1)/$(1).v \
	FLOW_HOOKS=tools/layout_hooks.tcl \
	laypnr -threads $(TOOL_THREADS) -no_init -exit -log $(3) $(2) > /dev/null
