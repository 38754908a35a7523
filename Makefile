# Layout flow of peq

BUILD ?= build/peq
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/peq_flow.sdc
FUNC_SDC ?= constraints/peq_func.sdc
SDC_HELPERS ?= /opt/signoff
LANES ?=

include tools/tools.mk
include tools/equiv.mk
$(shell mkdir -p $(BUILD))

export BUILD RTL SDC FUNC_SDC SDC_HELPERS LANES THREADS

SETTINGS = flow/settings
SDC_FILES = $(sort $(wildcard $(dir $(SDC))*.sdc) $(SDC) $(FUNC_SDC)) $(SDC_HELPERS)/sdc.tcl
STAGE_COMMON = flow/stage.tcl $(SETTINGS)/design.tcl $(SDC_FILES)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl

.PHONY: flow synth floorplan place check cts route gds handoff excerpt ci FORCE
.DELETE_ON_ERROR:

flow: synth floorplan place check cts route gds

# Rebuild by content: a key file holds the command, the tool versions and the sums of
# the inputs, and is rewritten only when one of them changes, so that make's dates
# follow content rather than touches.
# keyed: target, inputs, command
define keyed
$(1).key: $(2) FORCE
	$$(file >$$@.new,$(3) $$(TOOL_VERSIONS))
	@sha256sum $(2) >>$$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "Inputs of $(notdir $(1)) changed"; fi

$(1): $(1).key
	$(3)
endef

# Layout stage: name, checkpoint it starts from, settings it reads
define stage
$(call keyed,$(BUILD)/$(1).odb,flow/$(1).tcl $(STAGE_COMMON) $(3) $(2),$$(LAYOUT) flow/$(1).tcl >$(BUILD)/$(1).log 2>&1 || (tail -n 20 $(BUILD)/$(1).log; false))
endef

# Synthesis
$(eval $(call keyed,$(BUILD)/synth.v,tools/synth.tcl $(SETTINGS)/design.tcl $(SETTINGS)/synthesis.tcl $(RTL) $(SDC_FILES),$$(SYNTHESIZE) >$(BUILD)/synth.log 2>&1 || (tail -n 20 $(BUILD)/synth.log; false)))
synth: $(BUILD)/synth.v

# Floorplan, scan swap and power grid
$(eval $(call stage,floorplan,$(BUILD)/synth.v,$(SETTINGS)/floorplan.tcl))
$(eval $(call stage,scan_swap,$(BUILD)/floorplan.odb,$(SETTINGS)/scan.tcl))
$(eval $(call stage,pdn,$(BUILD)/scan_swap.odb,$(SETTINGS)/power.tcl))
floorplan: $(BUILD)/pdn.odb $(BUILD)/floorplan.png $(BUILD)/pdn.png
$(BUILD)/power_taps.txt: $(BUILD)/pdn.odb ;

# Placement, with the shift groups balanced and the chains stitched after a first
# global placement
$(eval $(call stage,global_place,$(BUILD)/pdn.odb,$(SETTINGS)/place.tcl $(SETTINGS)/floorplan.tcl))
$(eval $(call stage,scan_balance,$(BUILD)/global_place.odb,$(SETTINGS)/scan.tcl))
$(eval $(call stage,scan_stitch,$(BUILD)/scan_balance.odb,$(SETTINGS)/scan.tcl $(SETTINGS)/place.tcl))
$(eval $(call stage,place,$(BUILD)/scan_stitch.odb,$(SETTINGS)/place.tcl $(SETTINGS)/floorplan.tcl))
place: $(BUILD)/place.odb $(BUILD)/place_report.txt $(BUILD)/placed.png
$(BUILD)/scan_chains.json: $(BUILD)/scan_stitch.odb ;
$(BUILD)/placed.def: $(BUILD)/place.odb ;

# Clock tree, global and detailed route
$(eval $(call stage,cts,$(BUILD)/place.odb,$(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl flow/clock_balance.tcl))
$(eval $(call stage,global_route,$(BUILD)/cts.odb,$(SETTINGS)/place.tcl $(SETTINGS)/route.tcl))
$(eval $(call stage,route,$(BUILD)/global_route.odb,$(SETTINGS)/place.tcl $(SETTINGS)/route.tcl))
$(eval $(call stage,eco,$(BUILD)/route.odb,$(SETTINGS)/place.tcl $(SETTINGS)/route.tcl $(SETTINGS)/cts.tcl flow/clock_balance.tcl flow/reset_bound.tcl $(ROUTE_REPAIR_HOOK) scripts/scale_spef.py))
cts: $(BUILD)/cts.odb $(BUILD)/cts_report.txt
route: $(BUILD)/eco.odb $(BUILD)/global_route_report.txt $(BUILD)/route_report.txt $(BUILD)/eco_report.txt $(BUILD)/final.png
$(BUILD)/global_route.guide: $(BUILD)/global_route.odb ;
$(BUILD)/route_drc_count.txt: $(BUILD)/route.odb ;
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/eco_drc_count.txt: $(BUILD)/eco.odb ;

# Excerpt of the reports for runs/
excerpt: runs/peq_layout.txt
runs/peq_layout.txt: flow/excerpt.py $(BUILD)/eco_report.txt $(BUILD)/eco_drc_count.txt
	python3 flow/excerpt.py --build $(BUILD) --out $@

# GDS, the cells' and SRAMs' layouts merged in
GDS_MERGE = $(PYTHON_EXE) flow/gds.py --settings $(SETTINGS)/design.tcl --def $(BUILD)/final.def --out $(BUILD)/final.gds
$(eval $(call keyed,$(BUILD)/final.gds,flow/gds.py $(SETTINGS)/design.tcl $(BUILD)/final.def,$$(GDS_MERGE) >$(BUILD)/gds.log 2>&1 || (tail -n 20 $(BUILD)/gds.log; false)))
gds: $(BUILD)/final.gds

# Reports: stage
define stage_report
$(call keyed,$(BUILD)/$(1)_report.txt,flow/report.tcl scripts/scale_spef.py $(STAGE_COMMON) $(SETTINGS)/place.tcl $(SETTINGS)/route.tcl $(BUILD)/$(1).odb,STAGE=$(1) $$(LAYOUT) flow/report.tcl >$(BUILD)/$(1)_report.log 2>&1 || (tail -n 20 $(BUILD)/$(1)_report.log; false))
endef
$(eval $(call stage_report,place))
$(eval $(call stage_report,cts))
$(eval $(call stage_report,global_route))
$(BUILD)/global_route_report.txt: $(BUILD)/global_route.guide
$(eval $(call stage_report,route))
$(eval $(call stage_report,eco))
$(BUILD)/final.spef: $(BUILD)/eco_report.txt ;

# Pictures: checkpoint, picture, whether to show the grid alone, whether to show the
# routes, microns a pixel
define picture
$(call keyed,$(BUILD)/$(2).png,flow/image.tcl $(SETTINGS)/design.tcl $(BUILD)/$(1).odb,IMAGE_DEF=$(BUILD)/$(1).def IMAGE_PNG=$(BUILD)/$(2).png IMAGE_POWER=$(3) IMAGE_ROUTES=$(4) IMAGE_RESOLUTION=$(5) $$(PICTURE) >$(BUILD)/$(2)_picture.log 2>&1 || (tail -n 20 $(BUILD)/$(2)_picture.log; false))
endef
$(eval $(call picture,floorplan,floorplan,0,0,2))
$(eval $(call picture,pdn,pdn,1,0,2))
$(eval $(call picture,place,placed,0,0,3))
$(eval $(call picture,eco,final,0,1,3))

# Floorplan and scan targets of the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings $(SETTINGS) --taps $(BUILD)/power_taps.txt --chains $(BUILD)/scan_chains.json --pending signoff/pending
$(eval $(call keyed,$(BUILD)/check_floorplan.txt,scripts/check_floorplan.py signoff/pending $(wildcard $(SETTINGS)/*.tcl) $(BUILD)/placed.def $(BUILD)/power_taps.txt $(BUILD)/scan_chains.json,$$(CHECK_FLOORPLAN) >$(BUILD)/check_floorplan.log 2>&1 && cp $(BUILD)/check_floorplan.log $(BUILD)/check_floorplan.txt || (cat $(BUILD)/check_floorplan.log; false)))
check: $(BUILD)/check_floorplan.txt
	@cat $<

# Continuous integration: sign-off of the bench and its mutants, the flow through
# detailed routing with its misses held to signoff/pending, equivalence of the routed
# netlist with the RTL, early sign-off of the placed design, the floorplan check, the
# layout checks of the routed design, the netlist simulations and the testbench at
# twelve lanes
FLOW_GATE = python3 scripts/flow_gate.py --pending signoff/pending --slack $(BUILD)/eco_report.txt \
  --congestion $(BUILD)/global_route_congestion.rpt --router $(BUILD)/eco_drc_count.txt
ci:
	signoff run signoff/peq.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci
	$(MAKE) route
	$(FLOW_GATE)
	$(EQUIVALENCE)
	$(MAKE) check-mutants
	signoff run signoff/peq.toml --early $(BUILD)/placed.def
	$(MAKE) check
	$(MAKE) checks
	$(MAKE) -f tools/sim.mk check-reset-x check-bist-netlist check-shift check-lanes \
	  NETSIM_NETLIST=$(BUILD)/final.v NETSIM_FINAL=$(BUILD)/final.v

# Hand-off views, their checks and the chain table. They run as a make of their own,
# which takes the routed files as they stand, so that a build folder copied from a
# finished run gives its hand-off without redoing a layout stage.
.PHONY: handoff check-handoff check-views
handoff check-handoff check-views:
	$(MAKE) -f flow/handoff.mk $@

# Sign-off from a clean build: the flow to GDS, the floorplan check, sign-off in every
# mode and the project's own checks of the routed design and its netlist. Each step
# runs even where one before it fails, and the target fails if any did.
# SIGNOFF_ARGS passes options to sign-off, such as --record
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) route gds check handoff
	status=0; \
	signoff run signoff/peq.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) check-handoff check-views || status=1; \
	$(MAKE) check-mutants || status=1; \
	$(MAKE) -k -f tools/sim.mk check-reset-x check-bist-netlist check-shift check-lanes \
	  NETSIM_NETLIST=$(BUILD)/final.v NETSIM_FINAL=$(BUILD)/final.v || status=1; \
	exit $$status

FORCE:

# Layout checks of the project's own: area, crossings, clock trees and shift IR drop
include flow/checks.mk

# Netlist simulation checks
-include tools/sim.mk
