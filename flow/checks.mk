# Layout checks of the project's own

SHIFT_SDC ?= constraints/peq_shift.sdc
CHECK_CPUS ?= 11-14
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECKS = $(BUILD)/checks
CHECK_PIN = taskset -c $(CHECK_CPUS)

# Take the routed layout where there is one, else the one after clock tree synthesis
# with parasitics estimated from the placement
CHECK_ROUTED = $(wildcard $(BUILD)/final.def)
CHECK_DEF = $(if $(CHECK_ROUTED),$(BUILD)/final.def,$(BUILD)/cts.def)
CHECK_SPEF = $(if $(CHECK_ROUTED),$(wildcard $(BUILD)/final.spef))
CHECK_LAYOUT = echo "Layout $(CHECK_DEF)$(if $(CHECK_ROUTED),, (clock tree stage, not routed))"
CHECK_PARASITICS = echo "Parasitics $(or $(CHECK_SPEF),estimated from the placement)"

.PHONY: checks check-area check-crossings check-clocks check-ir

checks: check-area check-crossings check-clocks check-ir

# Utilization and hold buffer area
check-area:
	@mkdir -p $(CHECKS)
	@$(CHECK_LAYOUT)
	@$(CHECK_PIN) python3 scripts/check_area.py $(CHECK_DEF) >$(CHECKS)/area.log 2>&1; \
	  status=$$?; cat $(CHECKS)/area.log; exit $$status

# Direct connection of each synchronizer's two flops
check-crossings:
	@mkdir -p $(CHECKS)
	@$(CHECK_LAYOUT)
	@$(CHECK_PIN) python3 scripts/check_crossings.py $(CHECK_DEF) >$(CHECKS)/crossings.log 2>&1; \
	  status=$$?; cat $(CHECKS)/crossings.log; exit $$status

# The kit's extraction rules are nominal. Sign-off takes its slow and fast corners'
# capacitance as 1.12 and 0.88 times theirs, so the clock check scales the extracted
# SPEF alike for each corner.
SPEF_SCALE_SLOW ?= 1.12
SPEF_SCALE_FAST ?= 0.88

# Clock insertion and skew, and the shift stagger, at both corners
check-clocks:
	@mkdir -p $(CHECKS)
	@$(CHECK_LAYOUT)
	@$(CHECK_PARASITICS)
	@$(if $(CHECK_SPEF),python3 scripts/scale_spef.py $(CHECK_SPEF) $(SPEF_SCALE_SLOW) $(CHECKS)/slow.spef && \
	  python3 scripts/scale_spef.py $(CHECK_SPEF) $(SPEF_SCALE_FAST) $(CHECKS)/fast.spef,true)
	@$(CHECK_PIN) python3 scripts/clock_report.py --def $(CHECK_DEF) \
	  $(if $(CHECK_SPEF),--spef-slow $(CHECKS)/slow.spef --spef-fast $(CHECKS)/fast.spef) \
	  --func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --out $(CHECKS) \
	  --jobs $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT) >$(CHECKS)/clocks.log 2>&1; \
	  status=$$?; cat $(CHECKS)/clocks.log; exit $$status

# Static IR drop of the shift workload, fed from the floorplan's taps
check-ir:
	@mkdir -p $(CHECKS)
	@$(CHECK_LAYOUT)
	@$(CHECK_PARASITICS)
	@IR_DEF=$(CHECK_DEF) IR_SPEF=$(CHECK_SPEF) IR_TAPS=$(BUILD)/power_taps.txt IR_SDC=$(SHIFT_SDC) \
	  IR_OUT=$(CHECKS)/ir IR_THREADS=$(CHECK_THREADS) \
	  timeout $(CHECK_TIMEOUT) $(CHECK_PIN) openroad -no_splash -exit scripts/ir_shift.tcl >$(CHECKS)/ir.log 2>&1; \
	  status=$$?; grep -v '^\[INFO ODB-' $(CHECKS)/ir.log; \
	  if [ $$status -eq 124 ]; then echo "FAIL: shift IR drop timed out after $(CHECK_TIMEOUT) s"; fi; exit $$status

# Clock tree levels of a routed layout at the slow corner, one session a mode: the
# trees of clk and hclk level by level in functional mode, and the stagger path of
# scan_clk in shift mode
LEVELS_OUT ?= $(CHECKS)
LEVELS_DB ?= $(BUILD)/final.odb
LEVELS_SPEF ?= $(BUILD)/final_slow.spef

.PHONY: clock-levels
clock-levels:
	@mkdir -p $(LEVELS_OUT)
	@for mode in func shift; do \
	  sdc=$(FUNC_SDC); if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); fi; \
	  log=$(LEVELS_OUT)/clock_levels_$$mode.log; \
	  echo "Reading the clock trees of $(LEVELS_DB) in $$mode mode, log $$log"; \
	  LEVELS_MODE=$$mode LEVELS_SDC=$$sdc LEVELS_DB=$(LEVELS_DB) LEVELS_SPEF=$(LEVELS_SPEF) \
	    LEVELS_REPORT=$(LEVELS_OUT)/clock_levels_$$mode.txt \
	    $(LAYOUT) scripts/clock_tree_levels.tcl >$$log 2>&1 || { grep -v "^\[INFO ODB-" $$log | tail -n 12; exit 1; }; \
	  cat $(LEVELS_OUT)/clock_levels_$$mode.txt; \
	done
