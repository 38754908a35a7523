# Hand-off views of the routed layout

BUILD ?= build/peq
SDC ?= constraints/peq_flow.sdc
SDC_HELPERS ?= /opt/signoff
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_CPUS ?= 12-14
HANDOFF_THREADS ?= 3
HANDOFF_MODES = func shift capture bist

.PHONY: handoff check-handoff check-views
.DEFAULT_GOAL := handoff

include tools/tools.mk
include flow/checks.mk
export BUILD SDC
.DELETE_ON_ERROR:

HANDOFF_LAYOUT = THREADS=$(HANDOFF_THREADS) $(call layout_on,$(HANDOFF_CPUS),$(HANDOFF_THREADS))
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,final.gds peq.lef peq_slow.lib peq_fast.lib final.v final.spef \
  peq_slow.spef peq_fast.spef $(HANDOFF_MODES:%=peq_%.sdc) scan_chains.json scan_chains.txt \
  integration.rst interface.rst)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/abstract.txt
	@cat $(HANDOFF_WORK)/abstract.txt
	@python3 scripts/list_handoff.py $(HANDOFF)

# Scale the nominal extraction for each corner, as sign-off does
$(HANDOFF)/peq_%.spef: $(BUILD)/final.spef scripts/scale_spef.py
	@mkdir -p $(HANDOFF)
	python3 scripts/scale_spef.py $< $(if $(filter slow,$*),$(SPEF_SCALE_SLOW),$(SPEF_SCALE_FAST)) $@

# Read each mode's constraints on the routed layout at both corners, and record what
# each command sets
MODE_SDC_FILES = $(sort $(wildcard constraints/*.sdc)) $(SDC_HELPERS)/sdc.tcl
.PRECIOUS: $(HANDOFF_WORK)/%.record $(HANDOFF_WORK)/%.written
$(HANDOFF_WORK)/%.record $(HANDOFF_WORK)/%.written: flow/handoff_sdc.tcl flow/stage.tcl flow/settings/design.tcl \
    $(MODE_SDC_FILES) $(BUILD)/final.odb $(HANDOFF)/peq_slow.spef $(HANDOFF)/peq_fast.spef
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_MODE=$* HANDOFF_SDC=constraints/peq_$*.sdc HANDOFF_RECORD=$(HANDOFF_WORK)/$*.record \
	  HANDOFF_WRITTEN=$(HANDOFF_WORK)/$*.written HANDOFF_SPEF_SLOW=$(HANDOFF)/peq_slow.spef \
	  HANDOFF_SPEF_FAST=$(HANDOFF)/peq_fast.spef $(HANDOFF_LAYOUT) flow/handoff_sdc.tcl \
	  >$(HANDOFF_WORK)/$*.log 2>&1 || (tail -n 20 $(HANDOFF_WORK)/$*.log; false)

# Write the readable mode constraints, held to what the session set, and from the
# functional ones the views' constraints
$(HANDOFF)/peq_%.sdc: $(HANDOFF_WORK)/%.record $(HANDOFF_WORK)/%.written scripts/handoff_sdc.py scripts/sdc_text.py \
    $(BUILD)/final.v
	python3 scripts/handoff_sdc.py --mode $* --source constraints/peq_$*.sdc --record $< \
	  --written $(HANDOFF_WORK)/$*.written --netlist $(BUILD)/final.v --out $@ \
	  $(if $(filter func,$*),--views $(HANDOFF_WORK)/views.sdc)
$(HANDOFF_WORK)/views.sdc: $(HANDOFF)/peq_func.sdc ;

# Write each timing view from one corner, and the abstract with the slow one
$(HANDOFF)/peq_%.lib: flow/handoff.tcl flow/settings/design.tcl $(BUILD)/final.odb $(HANDOFF)/peq_%.spef \
    $(HANDOFF_WORK)/views.sdc
	HANDOFF_CORNER=$* HANDOFF=$(HANDOFF) HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/views.sdc $(HANDOFF_LAYOUT) \
	  flow/handoff.tcl >$(HANDOFF_WORK)/view_$*.log 2>&1 || (tail -n 20 $(HANDOFF_WORK)/view_$*.log; false)
$(HANDOFF)/peq.lef: $(HANDOFF)/peq_slow.lib ;

# Copy the layout, netlist, extraction, chains and notes
$(addprefix $(HANDOFF)/,final.gds final.v final.spef scan_chains.json): $(HANDOFF)/%: $(BUILD)/%
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/%.rst: doc/%.rst
	@mkdir -p $(HANDOFF)
	cp $< $@

# Tabulate the chains for the tester
$(HANDOFF)/scan_chains.txt: scripts/scan_chain_table.py $(BUILD)/scan_chains.json $(BUILD)/final.v
	@mkdir -p $(HANDOFF)
	python3 scripts/scan_chain_table.py --chains $(BUILD)/scan_chains.json --netlist $(BUILD)/final.v --out $@

# Hold the abstract to the netlist, the pin plan, the free TopMetal2 and the taps
$(HANDOFF_WORK)/abstract.txt: scripts/check_abstract.py scripts/verilog_ports.py scripts/check_floorplan.py \
    $(wildcard flow/settings/*.tcl) $(HANDOFF)/peq.lef $(HANDOFF)/final.v $(HANDOFF)/final.gds \
    $(BUILD)/final.def $(BUILD)/power_taps.txt
	@mkdir -p $(HANDOFF_WORK)
	@$(PYTHON_EXE) scripts/check_abstract.py --lef $(HANDOFF)/peq.lef --netlist $(HANDOFF)/final.v \
	  --gds $(HANDOFF)/final.gds --def $(BUILD)/final.def --taps $(BUILD)/power_taps.txt \
	  >$@.log 2>&1 && mv $@.log $@ || (cat $@.log; false)

# Time the hand-off netlist with each mode's constraints at both corners, in sta alone
check-handoff: $(addprefix $(HANDOFF)/,final.v peq_slow.spef peq_fast.spef $(HANDOFF_MODES:%=peq_%.sdc))
	@mkdir -p $(CHECKS)
	@python3 scripts/check_handoff.py --handoff $(HANDOFF) --out $(CHECKS)/handoff --jobs $(HANDOFF_THREADS) \
	  --cpus $(HANDOFF_CPUS) --timeout $(CHECK_TIMEOUT) >$(CHECKS)/handoff.log 2>&1; \
	  status=$$?; cat $(CHECKS)/handoff.log; exit $$status

# Compare each timing view with the routed block at its ports
check-views: $(addprefix $(HANDOFF)/,final.v peq_slow.spef peq_fast.spef peq_slow.lib peq_fast.lib) $(HANDOFF_WORK)/views.sdc
	@mkdir -p $(CHECKS)
	@python3 scripts/check_views.py --handoff $(HANDOFF) --views-sdc $(HANDOFF_WORK)/views.sdc --out $(CHECKS)/views \
	  --jobs $(HANDOFF_THREADS) --cpus $(HANDOFF_CPUS) --timeout $(CHECK_TIMEOUT) >$(CHECKS)/views.log 2>&1; \
	  status=$$?; cat $(CHECKS)/views.log; exit $$status
