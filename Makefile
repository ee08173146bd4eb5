LEVELS := ocm_bank ocm
THREADS ?= 4
SIGNOFF ?= signoff

include tools/sim.mk
include tools/scan.mk

.PHONY: all model unit xprop scan-sim bench mutants synth partition top place early floorplan-check flat-timing equiv signoff targets pins budgets ci clean

all: top

# PROTOCOL MODELS
# Outside CI: the model checker is installed from the distribution by the model's own Makefile.
model:
	$(MAKE) -C model all

# UNIT TESTS
unit:
	$(call unit_sim,tests/unit/ocm_entry_tb.sv,ocm_entry_tb,$(ENTRY_FILES))
	$(call unit_sim,tests/unit/ocm_refuse_tb.sv,ocm_refuse_tb,$(REFUSE_FILES),--timescale 1ns/1ps)
	$(call unit_sim,tests/unit/ocm_bank_tb.sv,ocm_bank_tb,$(BANK_FILES),--timescale 1ns/1ps)
	$(call unit_sim,tests/unit/ocm_error_log_tb.sv,ocm_error_log_tb,$(RTL)/ocm_pkg.sv $(RTL)/top/ocm_error_log.sv)

# RTL may name a changed copy, as tests/cases/bench_mutants_bad.sh does.
RTL ?= rtl
ENTRY_FILES := $(RTL)/ocm_pkg.sv $(RTL)/bank/ocm_bank_pkg.sv $(RTL)/bank/ocm_entry_encode.sv \
               $(RTL)/bank/ocm_entry_check.sv $(RTL)/bank/ocm_entry_store.sv
# The refusal bench replaces the partition by a stub whose entry error it sets.
REFUSE_FILES := $(RTL)/ocm_pkg.sv $(RTL)/common/ocm_icg.sv $(RTL)/common/ocm_sync.sv $(RTL)/common/ocm_sync_fast.sv $(sort $(wildcard $(RTL)/top/*.sv)) \
                tests/unit/ocm_bank_stub.sv tb/models/ICGx1_ASAP7_75t_R.sv
# The partition bench runs one bank on the project's SRAM models.
BANK_FILES := $(RTL)/ocm_pkg.sv $(RTL)/bank/ocm_bank_pkg.sv $(RTL)/common/ocm_icg.sv \
              $(filter-out $(RTL)/bank/ocm_bank_pkg.sv,$(sort $(wildcard $(RTL)/bank/*.sv))) tb/ocm_fault_pkg.sv \
              tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv tb/models/ICGx1_ASAP7_75t_R.sv

# FOUR-STATE RESET CHECK
xprop:
	@$(xprop_sim)

# SCAN SHIFT THROUGH EVERY CHAIN, THEN RESET AND MARCH LR
scan-sim:
	@$(scan_sim)

# TESTBENCH AND MUTANTS
bench:
	$(SIGNOFF) run signoff/ocm_bank.toml --only lock,design,bench --out build/signoff/ocm_bank.bench
	$(SIGNOFF) run signoff/ocm.toml --only lock,design,bench --out build/signoff/ocm.bench

mutants:
	$(SIGNOFF) run signoff/ocm_bank.toml --only mutants --out build/signoff/ocm_bank.mutants
	$(SIGNOFF) run signoff/ocm.toml --only mutants --out build/signoff/ocm.mutants

# IMPLEMENTATION
# The partition is routed first, because the top is built on its views.
synth:
	$(MAKE) -f tools/flow.mk LEVEL=ocm_bank THREADS=$(THREADS) synth

partition:
	$(MAKE) -f tools/flow.mk LEVEL=ocm_bank THREADS=$(THREADS) final views

top: partition
	$(MAKE) -f tools/flow.mk LEVEL=ocm THREADS=$(THREADS) final

place: partition
	$(MAKE) -f tools/flow.mk LEVEL=ocm THREADS=$(THREADS) place

# CHECKS ON THE PLACED DESIGN
early:
	$(SIGNOFF) run signoff/ocm_bank.toml --early build/ocm_bank/ocm_bank_placed.def --out build/signoff/ocm_bank.early
	$(SIGNOFF) run signoff/ocm.toml --early build/ocm/ocm_placed.def --out build/signoff/ocm.early

floorplan-check:
	$(MAKE) -f tools/flow.mk LEVEL=ocm_bank floorplan-check
	$(MAKE) -f tools/flow.mk LEVEL=ocm floorplan-check

flat-timing:
	$(MAKE) -f tools/flow.mk LEVEL=ocm THREADS=$(THREADS) flat-timing

equiv:
	$(MAKE) -f tools/flow.mk LEVEL=ocm_bank THREADS=$(THREADS) equiv
	$(MAKE) -f tools/flow.mk LEVEL=ocm THREADS=$(THREADS) equiv

# HAND-OFF
# GDS, abstracts, timing models, netlists, parasitics and constraints of both levels from their final databases,
# and the pin lists from the final DEFs. The budget note also reads the sign-off reports of the same layouts.
.PHONY: handoff
handoff: pins
	$(MAKE) -f tools/handoff.mk

pins:
	python3 scripts/pin_list.py build/handoff/pins

# PICTURES
# The release's layouts of both levels, with and without their wires, drawn into build/ and copied over
# the README's pictures in doc/images, which are committed with the records of
# the build that drew them.
.PHONY: pictures
pictures:
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=$$level routed-picture && \
	  cp build/$$level/$${level}_placed.png build/$$level/$${level}_routed.png doc/images/ || exit 1; \
	done

budgets:
	python3 scripts/budgets.py

# SIGN-OFF
# Both levels from synthesis to GDS, the sign-off command on each, and the
# project's own checks. Outside CI. The sign-off's record check compares the
# figures with runs/signoff.csv. After a change that moves them, RECORD=1
# writes this build's figures into that file instead, for a commit of their own.
RECORD ?= 0
signoff:
	RECORD=$(RECORD) scripts/signoff.sh

targets:
	python3 scripts/check_targets.py

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
