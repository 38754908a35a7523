# Netlist simulation checks

NETSIM_BUILD ?= build/netsim
NETSIM_NETLIST ?= build/peq/synth.v
NETSIM_FINAL ?= build/peq/final.v
NETSIM_CHAINS ?= $(dir $(NETSIM_FINAL))scan_chains.json
NETSIM_THREADS ?= 4
NETSIM_CPUS ?= 4-7
NETSIM_TIMEOUT ?= 900

# Simulator command, with the file list and top filled in by scripts/netsim.py
SIMULATOR = taskset -c $(NETSIM_CPUS) poppy sim --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) -nospecify --timescale 1ns/1ps -f {files} --top {top}
export SIMULATOR

NETSIM = python3 scripts/netsim.py --timeout $(NETSIM_TIMEOUT)

.PHONY: check-reset-x check-bist-netlist check-shift check-lanes

check-reset-x:
	$(NETSIM) reset-x --rtl --work $(NETSIM_BUILD)/reset_x_rtl
	$(NETSIM) reset-x --netlist $(NETSIM_NETLIST) --work $(NETSIM_BUILD)/reset_x_netlist

check-bist-netlist:
	$(NETSIM) bist --netlist $(NETSIM_NETLIST) --work $(NETSIM_BUILD)/bist_netlist

check-shift:
	$(NETSIM) shift --netlist $(NETSIM_FINAL) --chains $(NETSIM_CHAINS) --work $(NETSIM_BUILD)/shift

# Testbench on the RTL at twelve lanes, beside the six that sign-off runs
check-lanes:
	$(NETSIM) bench --rtl --lanes 12 --work $(NETSIM_BUILD)/lanes12_framing +test=framing +period_ns=8
	$(NETSIM) bench --rtl --lanes 12 --work $(NETSIM_BUILD)/lanes12_bist +test=bist +period_ns=8

# Unit testbench of the sequencer, store and AHB unit
UNIT_FOUR_STATE = poppy sim
UNIT_TWO_STATE = poppy verilate
export UNIT_FOUR_STATE UNIT_TWO_STATE

.PHONY: check-unit-coef
check-unit-coef:
	python3 tb/unit/peq_coef_test.py --sim two-state --build build/coef
	python3 tb/unit/peq_coef_test.py --sim four-state --build build/coef
