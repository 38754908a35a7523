# Tool commands

THREADS ?= 8
CPUS ?= 0,8-14
PIN = taskset -c $(CPUS)

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)

# Synthesis, with a record whose exit code tells how the run ended
SYNTHESIZE = $(PIN) gatesyn --run-record $(BUILD)/synth.run.json tools/synth.tcl

# Layout stages, one Tcl script each
LAYOUT = $(PIN) laypnr -threads $(THREADS) -no_splash -exit

# Layout tool for the steps that keep cores and threads of their own: cores, threads
layout_on = taskset -c $(1) laypnr -threads $(2) -no_splash -exit

# Post-route repair by the layout tool's own command
ROUTE_REPAIR_HOOK = tools/hooks/route_repair.tcl
export ROUTE_REPAIR_HOOK

TOOL_VERSIONS = $(SYNTHESIS_VERSION) / $(LAYOUT_VERSION)
