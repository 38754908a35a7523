# Equivalence checks

EQUIV_BUILD ?= build/equiv
EQUIV_STAGE ?=
EQUIV_THREADS ?= 4
EQUIV_CPUS ?= 4-7
EQUIV_WALL ?= 1200

# Work in the real folder, since the checker refuses a path through a link
EQUIV_WORK := $(shell realpath -m $(EQUIV_BUILD))
EQUIV_NETLIST ?= $(if $(EQUIV_STAGE),$(EQUIV_WORK)/layout/$(EQUIV_STAGE).v,$(BUILD)/final.v)

EQUIV_PIN = taskset -c $(EQUIV_CPUS)
EQUIV_LIBERTY = $(EQUIV_WORK)/synth/libraries.txt
EQUIV_STRIP = python3 scripts/remove_ports.py --top peq --port scan_out

# Equivalence for the ci target, in place of the empty one of tools/tools.mk
EQUIVALENCE = $(MAKE) check-equiv check-equiv-bad

# Fill a job template: template, job, candidate, run folder
define equiv_job
sed -e "s|@LIBERTY@|[$$(sed "s/.*/'&'/" $(EQUIV_LIBERTY) | paste -sd, -)]|" \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
  -e 's|@CANDIDATE@|$(3)|' -e 's|@RUN@|$(4)|' $(1) >$(2)
endef

.PHONY: equiv-netlist equiv-rtl check-equiv check-equiv-bad

# Netlist of a layout stage, or the one given
equiv-netlist:
ifneq ($(EQUIV_STAGE),)
	@echo "Equivalence: netlist of $(BUILD)/$(EQUIV_STAGE).odb"
	mkdir -p $(EQUIV_WORK)/layout
	STAGE_ODB=$(BUILD)/$(EQUIV_STAGE).odb STAGE_NETLIST=$(EQUIV_NETLIST) \
	  $(EQUIV_PIN) laypnr -threads $(EQUIV_THREADS) -no_splash -exit scripts/write_netlist.tcl \
	  >$(EQUIV_WORK)/layout/$(EQUIV_STAGE).log 2>&1 || (tail -n 20 $(EQUIV_WORK)/layout/$(EQUIV_STAGE).log; false)
else
	@test -f $(EQUIV_NETLIST) || (echo "Equivalence: no netlist $(EQUIV_NETLIST)"; false)
endif

# Synthesis netlist against the RTL, guided by the stages of synthesis
equiv-rtl:
	$(if $(EQUIV_WORK),,$(error EQUIV_BUILD names no folder))
	@echo "Equivalence: synthesis with stages in $(EQUIV_WORK)/synth"
	rm -rf $(EQUIV_WORK)/in $(EQUIV_WORK)/synth $(EQUIV_WORK)/rtl
	mkdir -p $(EQUIV_WORK)/in $(EQUIV_WORK)/synth $(EQUIV_WORK)/rtl
	BUILD=$(EQUIV_WORK)/synth EQUIV_STAGES=$(EQUIV_WORK)/in/stages THREADS=$(EQUIV_THREADS) \
	  $(EQUIV_PIN) gatesyn --run-record $(EQUIV_WORK)/synth/synth.run.json tools/equiv_synth.tcl \
	  >$(EQUIV_WORK)/synth/synth.log 2>&1 || (tail -n 20 $(EQUIV_WORK)/synth/synth.log; false)
	@cmp -s $(EQUIV_WORK)/synth/synth.v $(BUILD)/synth.v || echo "Equivalence: note that $(BUILD)/synth.v differs from this synthesis"

	@echo "Equivalence: reference without the scan outputs"
	$(EQUIV_PIN) gatesyn ref --top peq $$(sed 's/^/--lib /' $(EQUIV_LIBERTY)) $(if $(LANES),-G LANES=$(LANES)) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_WORK)/in/ref_findings.txt \
	  -o $(EQUIV_WORK)/in/ref.v $(RTL) >$(EQUIV_WORK)/synth/ref.log 2>&1 || (tail -n 20 $(EQUIV_WORK)/synth/ref.log; false)

# Stop at findings not yet reviewed, such as a new x source, a latch or an undriven net of the reference
	@echo "Equivalence: findings of the reference against tools/equiv_findings.txt"
	grep -v -E '^(wire|memory|module|file|box|warning) ' $(EQUIV_WORK)/in/ref_findings.txt | LC_ALL=C sort >$(EQUIV_WORK)/synth/findings.txt
	diff tools/equiv_findings.txt $(EQUIV_WORK)/synth/findings.txt

	@echo "Equivalence: synthesis netlist against the RTL"
	$(EQUIV_STRIP) $(EQUIV_WORK)/synth/synth.v $(EQUIV_WORK)/in/synth.v
	$(call equiv_job,tools/equiv_rtl.yaml,$(EQUIV_WORK)/rtl.yaml,,rtl)
	cd $(EQUIV_WORK) && $(EQUIV_PIN) eqcheck --config rtl.yaml

# Layout netlist against the synthesis netlist, which the step before proved
check-equiv: equiv-netlist equiv-rtl
	@echo "Equivalence: $(EQUIV_NETLIST) against the synthesis netlist"
	rm -rf $(EQUIV_WORK)/layout_run
	mkdir -p $(EQUIV_WORK)/layout_run
	$(EQUIV_STRIP) $(EQUIV_NETLIST) $(EQUIV_WORK)/in/layout.v
	$(call equiv_job,tools/equiv_layout.yaml,$(EQUIV_WORK)/layout.yaml,layout.v,layout_run)
	cd $(EQUIV_WORK) && $(EQUIV_PIN) eqcheck --config layout.yaml

# Seeded fault: the first nand2 of the netlist turned into a nor2 has to fail the
# proof. eqcheck ends with 1 where it finds a trace to the difference, and with 2
# where it finds the differing points but no trace; the second counts only if it
# reports a difference and names the changed gate as its suspect.
check-equiv-bad: equiv-netlist equiv-rtl
	@echo "Equivalence: a copy of $(EQUIV_NETLIST) with one gate changed, which has to fail"
	rm -rf $(EQUIV_WORK)/bad_run
	mkdir -p $(EQUIV_WORK)/bad_run
	$(EQUIV_STRIP) $(EQUIV_NETLIST) $(EQUIV_WORK)/in/bad.v
	grep -m 1 -o 'sg13g2_nand2_1 [^ ]*' $(EQUIV_WORK)/in/bad.v | cut -d ' ' -f 2 >$(EQUIV_WORK)/bad_gate.txt
	test -s $(EQUIV_WORK)/bad_gate.txt
	sed -i '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(EQUIV_WORK)/in/bad.v
	$(call equiv_job,tools/equiv_layout.yaml,$(EQUIV_WORK)/bad.yaml,bad.v,bad_run)
	cd $(EQUIV_WORK) && status=0 && { $(EQUIV_PIN) eqcheck --config bad.yaml >bad_run.log 2>&1 || status=$$?; } ; \
	  cat bad_run.log; gate=$$(cat bad_gate.txt); \
	  if [ $$status -eq 1 ]; then echo "Equivalence: the changed gate $$gate was found"; \
	  elif [ $$status -eq 2 ] && grep -q 'Found difference' bad_run.log && grep -q "suspect: $$gate " bad_run.log; then \
	    echo "Equivalence: the changed gate $$gate was found and named, without a trace"; \
	  else echo "Equivalence: the changed netlist ended with $$status and no finding of $$gate"; false; fi

# Surviving sign-off mutants, each proved against the RTL in its unit, and a caught
# mutant of the same unit that has to fail the same proof

MUTANT_BUILD ?= build/mutants
MUTANT_CPUS ?= 12-14
MUTANT_THREADS ?= 3
MUTANT_WALL ?= 300
MUTANT_WORK := $(shell realpath -m $(MUTANT_BUILD))
MUTANT_PIN = taskset -c $(MUTANT_CPUS)
MUTANT_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: check-mutants check-mutant-15 check-mutant-11-bad

# Mutant proof: number, unit, exit the checker has to give
define mutant_proof
	@echo "Mutant $(1): copy of the RTL in $(MUTANT_WORK)/$(1)"
	rm -rf $(MUTANT_WORK)/$(1) $(MUTANT_WORK)/mutant_$(1) $(MUTANT_WORK)/in/stages_$(1)
	mkdir -p $(MUTANT_WORK)/$(1) $(MUTANT_WORK)/mutant_$(1) $(MUTANT_WORK)/in
	python3 tests/cases/mutants/make_mutant.py $(1) --out $(MUTANT_WORK)/$(1)/rtl

	@echo "Mutant $(1): reference of $(2) from the RTL"
	$(MUTANT_PIN) gatesyn ref --top $(2) --lib $(MUTANT_LIBERTY) --threads $(MUTANT_THREADS) \
	  --findings $(MUTANT_WORK)/in/ref_$(2)_findings.txt -o $(MUTANT_WORK)/in/ref_$(2).v $(RTL) \
	  >$(MUTANT_WORK)/$(1)/ref.log 2>&1 || (tail -n 20 $(MUTANT_WORK)/$(1)/ref.log; false)

	@echo "Mutant $(1): synthesis of $(2) from the copy, with stages"
	BUILD=$(MUTANT_WORK)/$(1) EQUIV_UNIT=$(2) EQUIV_STAGES=$(MUTANT_WORK)/in/stages_$(1) THREADS=$(MUTANT_THREADS) \
	  RTL="$$(ls $(MUTANT_WORK)/$(1)/rtl/*.sv)" $(MUTANT_PIN) gatesyn tools/equiv_unit_synth.tcl \
	  >$(MUTANT_WORK)/$(1)/synth.log 2>&1 || (tail -n 20 $(MUTANT_WORK)/$(1)/synth.log; false)
	cp $(MUTANT_WORK)/$(1)/synth.v $(MUTANT_WORK)/in/mutant_$(1).v

	@echo "Mutant $(1): proof against the RTL, which has to end with exit $(3)"
	sed -e "s|@LIBERTY@|['$(MUTANT_LIBERTY)']|" -e 's|@UNIT@|$(2)|g' -e 's|@NUMBER@|$(1)|g' \
	  -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@WALL@|$(MUTANT_WALL)|' tools/equiv_mutant.yaml >$(MUTANT_WORK)/mutant_$(1).yaml
	cd $(MUTANT_WORK) && status=0 && { $(MUTANT_PIN) eqcheck --config mutant_$(1).yaml >mutant_$(1).log 2>&1 || status=$$?; } ; \
	  grep -E 'Found difference|Verdict' mutant_$(1).log; \
	  if [ $$status -eq $(3) ]; then echo "MUTANT $(1) PASS: exit $$status as expected"; \
	  else echo "MUTANT $(1) FAIL: exit $$status, expected $(3)"; false; fi
endef

# Stagger gate with its test enable tied low: equal to the RTL in every mode
check-mutant-15:
	$(call mutant_proof,15,peq_clocks,0)

# Stagger chain cut inside step 1, which the scan run catches: has to differ
check-mutant-11-bad:
	$(call mutant_proof,11,peq_clocks,1)

check-mutants: check-mutant-15 check-mutant-11-bad
