# SCAN SHIFT SIMULATION AND FOUR-STATE RESET CHECK
# Recipes $(scan_sim) and $(xprop_sim) for the root Makefile. Called as the
# main makefile, this file has the targets scan-sim and xprop of its own.
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
SCAN_DIR := build/scan_sim
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TIMEOUT ?= 900
SCAN_LAYOUT ?= eco
XPROP_DIR := build/xprop
XPROP_TIMEOUT ?= 300

# NETLISTS
# The routed netlist of a level when the flow has written it (SCAN_LAYOUT: eco, the layouts of the release, or
# final, those of the flow before the ECO), else one written
# by laypnr from the placed and stitched database. SCAN_TOP_NETLIST and
# SCAN_BANK_NETLIST name other netlists.
#   $(1) level, $(2) netlist given on the command line
scan_odb = build/$(1)/pnr/results/asap7/$(1)/base/3_place.odb
scan_netlist = \
	if [ -n "$(2)" ]; then source=$(2); \
	elif [ -f build/$(1)/$(SCAN_LAYOUT)/$(1).v ]; then source=build/$(1)/$(SCAN_LAYOUT)/$(1).v; \
	elif [ -f $(call scan_odb,$(1)) ]; then source=$(call scan_odb,$(1)); \
	else echo "scan_sim: no netlist or placed database of $(1), FAIL"; exit 1; fi; \
	echo "scan_sim: $(1) from $$source"; \
	case $$source in \
	  *.odb) command -v laypnr > /dev/null || { echo "scan_sim: laypnr not found, FAIL"; exit 1; }; \
	         SCAN_ODB=$$source SCAN_NETLIST=$(SCAN_DIR)/$(1).v laypnr -exit -no_init -threads $(THREADS) \
	           -no_splash tests/scan/write_netlist.tcl > $(SCAN_DIR)/$(1)_netlist.log 2>&1 \
	           || { echo "scan_sim: no netlist written from $$source, FAIL"; exit 1; } ;; \
	  *) cp $$source $(SCAN_DIR)/$(1).v || exit 1 ;; \
	esac

# SCAN SHIFT SIMULATION
# The chain lengths and inversions come from tracing the netlists. A broken
# chain fails the trace, and the simulation runs all the same, so that every
# chain's flush is reported.
SCAN_FILES := tb/ocm_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv \
              tests/scan/cell_models.sv $(SCAN_DIR)/cells.v $(SCAN_DIR)/ocm_bank.v $(SCAN_DIR)/ocm.v \
              tests/scan/scan_tb.sv

scan_sim = mkdir -p $(SCAN_DIR) && rm -f $(SCAN_DIR)/*.v $(SCAN_DIR)/*.log $(SCAN_DIR)/chains.* || exit 1; \
	command -v poppy > /dev/null || { echo "scan_sim: poppy not found, FAIL"; exit 1; }; \
	$(call scan_netlist,ocm_bank,$(SCAN_BANK_NETLIST)); \
	$(call scan_netlist,ocm,$(SCAN_TOP_NETLIST)); \
	python3 tests/scan/cells.py $(SCAN_CELL_MODELS) $(SCAN_DIR)/cells.v || exit 1; \
	python3 tests/scan/chains.py $(SCAN_DIR)/ocm.v $(SCAN_DIR)/ocm_bank.v $(SCAN_DIR)/chains.svh \
	  > $(SCAN_DIR)/chains.txt; trace=$$?; \
	grep -v "^chain " $(SCAN_DIR)/chains.txt; \
	start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) poppy sim -nospecify --threads $(THREADS) +incdir+$(SCAN_DIR) --top scan_tb \
	  $(SCAN_FILES) > $(SCAN_DIR)/scan_sim.log 2>&1; status=$$?; \
	[ $$status -eq 124 ] && echo "scan_sim: time-out after $(SCAN_TIMEOUT) s, FAIL"; \
	grep -E "^(ERROR|scan_sim)" $(SCAN_DIR)/scan_sim.log | head -8; \
	echo "scan_sim: $$(( $$(date +%s) - start )) s"; \
	test $$trace -eq 0 && test $$status -eq 0 && tail -1 $(SCAN_DIR)/scan_sim.log | grep -q "PASS$$"

# FOUR-STATE RESET CHECK
# The RTL of design.json with the project's cell and SRAM models. XPROP_RTL
# takes another list, for example with one file replaced.
XPROP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_FILES = $(XPROP_RTL) tb/ocm_fault_pkg.sv $(wildcard tb/models/*.sv) tests/unit/ocm_xprop_tb.sv

xprop_sim = mkdir -p $(XPROP_DIR) || exit 1; \
	command -v poppy > /dev/null || { echo "ocm_xprop_tb: poppy not found, FAIL"; exit 1; }; \
	timeout $(XPROP_TIMEOUT) poppy sim $(XPROP_FILES) --top ocm_xprop_tb > $(XPROP_DIR)/ocm_xprop_tb.log 2>&1; \
	status=$$?; [ $$status -eq 124 ] && echo "ocm_xprop_tb: time-out after $(XPROP_TIMEOUT) s, FAIL"; \
	grep "^ERROR" $(XPROP_DIR)/ocm_xprop_tb.log | head -3; tail -1 $(XPROP_DIR)/ocm_xprop_tb.log; \
	test $$status -eq 0 && tail -1 $(XPROP_DIR)/ocm_xprop_tb.log | grep -q PASS

ifeq ($(firstword $(MAKEFILE_LIST)),tools/scan.mk)
.PHONY: scan-sim xprop
scan-sim:
	@$(scan_sim)

xprop:
	@$(xprop_sim)
endif
