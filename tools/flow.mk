# SETTINGS
LEVEL ?= ocm_bank
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
# Synthesis effort by level. At medium effort the top's netlist hangs on the draw: the text of release 1.3 (and
# that of 1.2 on the 1.3 partition's views) drew a crossbar mux with an inverter behind each of the 1,102 write-data
# and byte-enable registers of the client ports. Those pulled the port registers up the spine in placement, and the
# hold repair padded their inputs. High effort also builds at medium and keeps the better build (FLOW-047); for the
# top it keeps its own, without those inverters.
SYNTH_EFFORT_ocm = high
SYNTH_EFFORT ?= $(or $(SYNTH_EFFORT_$(LEVEL)),medium)
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
PICTURE_EXE ?= $(shell command -v openroad)
PICTURE_WIDTH ?= 230
SIGNOFF_SDC_DIR ?= /opt/signoff

PROJECT_DIR := $(CURDIR)
DESIGN_CONFIG := $(PROJECT_DIR)/flow/$(LEVEL)/config.mk
BUILD_DIR := build/$(LEVEL)
SYNTH_DIR := $(BUILD_DIR)/synth
WORK_HOME := $(PROJECT_DIR)/$(BUILD_DIR)/pnr
STAMPS := $(BUILD_DIR)/stamps

include $(DESIGN_CONFIG)

OBJECTS := $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/base
RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
PLACED_DEF := $(BUILD_DIR)/$(DESIGN_NAME)_placed.def
PLACE_REPORT := $(BUILD_DIR)/place_report.txt
PICTURE := $(BUILD_DIR)/$(DESIGN_NAME)_placed.png
ROUTED_PICTURE := $(BUILD_DIR)/$(DESIGN_NAME)_routed.png
ROUTED_PICTURE_WIDTH ?= 160

# The platform sets its own list of barred cells after the level's
# configuration, so the level's list is given on the command line.
PNR_DONT_USE := $(LEVEL_DONT_USE)
SYNTH_DONT_USE := $(LEVEL_DONT_USE) SDF*

# The level's hooks source these two files for the settings and the routed
# repair that are laypnr's own commands.
ROUTER_HOOKS := tools/hooks/router_setup.tcl tools/hooks/routed_repair.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
       PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(WORK_HOME) \
       OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS='$(PNR_DONT_USE)' \
       ROUTER_SETUP_TCL=$(PROJECT_DIR)/tools/hooks/router_setup.tcl \
       ROUTED_REPAIR_TCL=$(PROJECT_DIR)/tools/hooks/routed_repair.tcl

ifeq ($(shell command -v $(SYNTH_EXE)),)
  $(error synthesis tool $(SYNTH_EXE) not found)
endif
ifeq ($(PNR_EXE),)
  $(error laypnr not found)
endif
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | head -1)

# INPUT FILES
# The level's constraints, without those of another level whose name starts
# with this one's (ocm_bank_*.sdc for ocm).
LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
SDC_FILES := $(sort $(filter-out $(foreach other,$(filter $(LEVEL)_%,$(LEVELS)),constraints/$(other)_%.sdc),\
               $(wildcard constraints/$(LEVEL)_*.sdc)))

# Project files that the configuration names: hooks, constraints and the
# views of partitions. The platform's files are left out, and the RTL enters
# the floorplan and placement only through the netlist.
named_files = $(sort $(filter $(PROJECT_DIR)/%,$(foreach variable,$(1),$($(variable)))))
CONFIG_VARIABLES := $(shell sed -nE 's/^export +([A-Z0-9_]+) *[:?+]?=.*/\1/p' $(DESIGN_CONFIG))
CONFIG_FILES := $(call named_files,$(filter-out VERILOG_FILES,$(CONFIG_VARIABLES)))
LIBRARY_FILES := $(call named_files,ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES)

# STAGES
# A stage runs only when the sha256 of its input files, its settings and its
# own commands differs from the sum in its stamp. The stamp is written after
# the stage has passed, so a failed stage runs again. A missing input fails.
#   $(1) stage, $(2) input files, $(3) settings, $(4) commands
$(shell mkdir -p $(STAMPS))

define stage
	$(file > $(STAMPS)/$(1).commands,$(strip $(3)) $(4))
	@for input in $(2); do \
	  [ -f $$input ] || { echo "$(1): $$input is missing"; exit 1; }; \
	done; \
	sum=$$(cat $(2) $(STAMPS)/$(1).commands | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  ( $(4) ) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo "$$sum" > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan global-place place views reports picture floorplan-check checks equiv clean
.DEFAULT_GOAL := place

# SYNTHESIS
# $(1) stage, $(2) folder, $(3) RTL files
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

synth_stage = \
	$(call stage,$(1),$(3) $(SDC_FILES) $(LIBRARY_FILES) tools/synth.tcl,\
	  $(DESIGN_NAME) $(3) $(SDC_FILE) $(RESET_INPUTS) $(ASAP7_USE_VT) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(TOOL_VERSIONS),\
	  rm -rf $(2) && mkdir -p $(2) && \
	  $(ORFS) vars > /dev/null && . $(OBJECTS)/vars.sh && \
	  SYNTH_DIR=$(2) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIB_FILES="$$SLOW_LIB_FILES" \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) VERILOG_FILES='$(3)' \
	  $(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 && \
	  cat $(2)/synth_summary.txt)

synth:
	$(call synth_stage,synth,$(SYNTH_DIR),$(VERILOG_FILES))

# The RTL of now, where a level's configuration names it apart (ECO_VERILOG_FILES), for an ECO on the layout that
# the flow builds from VERILOG_FILES.
ECO_SYNTH_DIR := $(BUILD_DIR)/synth_eco
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: synth-eco
synth-eco:
	@[ -n "$(ECO_VERILOG_FILES)" ] || { echo "synth-eco: $(LEVEL) names no ECO_VERILOG_FILES"; exit 1; }
	$(call synth_stage,synth-eco,$(ECO_SYNTH_DIR),$(ECO_VERILOG_FILES))

# SYNTHESIS BY MODULE
# The level's synthesis with each module kept as a group of its cells, for scripts/synth_modules.py. Logic is still
# optimised over the borders (set_keep_hierarchy -all -across), so the cells are those of the flat build. Not a stage:
# it reads VERILOG_FILES and BANK_VIEWS as given, so that another release's text or views can be counted.
MODULES_DIR ?= $(BUILD_DIR)/synth_modules

.PHONY: synth-modules
synth-modules:
	rm -rf $(MODULES_DIR) && mkdir -p $(MODULES_DIR) && \
	$(ORFS) vars > /dev/null && . $(OBJECTS)/vars.sh && \
	SYNTH_KEEP_MODULES=1 SYNTH_DIR=$(MODULES_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIB_FILES="$$SLOW_LIB_FILES" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) VERILOG_FILES='$(VERILOG_FILES)' \
	$(SYNTH_EXE) tools/synth.tcl > $(MODULES_DIR)/synth.log 2>&1 && \
	cat $(MODULES_DIR)/synth_summary.txt

# FLOORPLAN
# The netlist and the constraints enter the flow as the files that its own
# synthesis step would have written.
floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) $(SDC_FILES) $(DESIGN_CONFIG) $(CONFIG_FILES) $(ROUTER_HOOKS),\
	  $(TOOL_VERSIONS),\
	  rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports && mkdir -p $(RESULTS) && \
	  rm -f $(addprefix $(STAMPS)/,global-place place cts global-route route final views spares eco-views eco) && \
	  cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v && cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth do-floorplan)

# GLOBAL PLACEMENT
# The placement up to its first timing-driven global pass, without resizing,
# repair or legalization, for quick checks of the floorplan and constraints.
global-place: floorplan
	$(call stage,global-place,$(STAMPS)/floorplan $(DESIGN_CONFIG) $(CONFIG_FILES),\
	  $(TOOL_VERSIONS),\
	  rm -f $(RESULTS)/3_* $(STAMPS)/place && \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# PLACEMENT
PLACE_SCRIPTS := $(addprefix flow/scripts/,place_report.tcl picture.tcl)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan $(DESIGN_CONFIG) $(CONFIG_FILES) $(PLACE_SCRIPTS),\
	  $(TOOL_VERSIONS),\
	  rm -f $(RESULTS)/3_* && \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	          do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing && \
	  $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=$(LEVEL) reports picture)

# CLOCK TREE, ROUTING AND FINAL
# Each stage keeps its database in the stock results folder, and its hooks
# write their slack to the level's stage report. The tree starts from the
# repaired placement, which the stock flow leaves beside 3_place.odb, and
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
LOGS := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
STAGE_REPORT := $(BUILD_DIR)/stage_report.txt
FINAL_DIR := $(BUILD_DIR)/final
ROUTE_SCRIPTS := flow/scripts/stage_report.tcl flow/scripts/scan_restitch.tcl
CTS_ARGS := -sink_clustering_enable -repair_clock_nets $(if $(CLOCK_SKEW_LIMIT),-max_skew $(CLOCK_SKEW_LIMIT))
STAGE_SLACK = { for step in cts global_route detail_route final; do \
                  cat $(REPORTS)/slack_$$step.txt 2>/dev/null; \
                done > $(STAGE_REPORT); cat $(STAGE_REPORT); }

.PHONY: cts global-route route final

cts: place
	$(call stage,cts,$(STAMPS)/place $(DESIGN_CONFIG) $(CONFIG_FILES) $(ROUTE_SCRIPTS),\
	  $(CTS_ARGS) $(TOOL_VERSIONS),\
	  rm -rf $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(REPORTS)/slack_*.txt $(FINAL_DIR) && \
	  cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb && \
	  $(ORFS) CTS_ARGS='$(CTS_ARGS)' do-cts > /dev/null && \
	  $(STAGE_SLACK))

# laypnr's global route can end with edges over the adjusted capacity that
# still have free tracks below the layer's reserve (GRT-9010, "all have free
# tracks"), also in the incremental reroutes after repairs. Those are counted
# and printed apart. The stage fails on any edge over its physical tracks left
# by the last full route or by a reroute after it.
global-route: cts
	$(call stage,global-route,$(STAMPS)/cts $(DESIGN_CONFIG) $(CONFIG_FILES) $(ROUTE_SCRIPTS),\
	  $(TOOL_VERSIONS),\
	  rm -rf $(RESULTS)/5_* $(RESULTS)/6_* $(REPORTS)/slack_detail_route.txt $(REPORTS)/slack_final.txt $(FINAL_DIR) && \
	  $(ORFS) do-5_1_grt > /dev/null && \
	  $(STAGE_SLACK) && \
	  awk 'function tracks() { for (i = 1; i < NF; i++) if ($$i == "by") return $$(i + 1); return -1 } \
	       /GRT-9010/ { count = tracks(); if (count < 0) { print "global route: unread line: " $$0; bad = 1 } \
	                    free = /all have free tracks/; last_count = count; last_free = free; \
	                    if (free) reserve += count; else hard += count } \
	       /Final congestion report/ { report = 1; seen = 1 } \
	       report && /^Total/ { total = $$NF; report = 0; \
	                            reserve = (last_free && last_count == total) ? total : 0; hard = total - reserve; \
	                            last_count = -1; last_free = 0 } \
	       END { if (!seen) { print "global route: no final congestion report"; exit 1 } \
	             print "global route overflow: " hard " tracks; " reserve " more over the reserve on edges with free tracks"; \
	             exit bad || hard > 0 }' $(LOGS)/5_1_grt.log)

route: global-route
	$(call stage,route,$(STAMPS)/global-route $(DESIGN_CONFIG) $(CONFIG_FILES) $(ROUTER_HOOKS),\
	  $(TOOL_VERSIONS),\
	  rm -rf $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_* $(REPORTS)/slack_final.txt $(FINAL_DIR) && \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > /dev/null && \
	  $(STAGE_SLACK))

# The GDS is streamed from the final DEF with the platform's layer map, cells
# kept as instances. The SRAM macros have no layout and stay empty. The stage
# fails on a final DEF that places a cell of the level's barred list.
BARRED_CHECK = $(ORFS) vars > /dev/null && \
  ( . $(OBJECTS)/vars.sh && python3 scripts/barred_cells.py $(1) --barred "$$DONT_USE_CELLS" --physical "$$FILL_CELLS" )

final: route
	$(call stage,final,$(STAMPS)/route $(DESIGN_CONFIG) $(CONFIG_FILES) $(ROUTE_SCRIPTS) scripts/barred_cells.py,\
	  $(TOOL_VERSIONS),\
	  rm -rf $(RESULTS)/6_* $(FINAL_DIR) && mkdir -p $(FINAL_DIR) && \
	  $(ORFS) do-finish > /dev/null && $(ORFS) do-gds > /dev/null && \
	  for kind in odb def gds v spef; do \
	    cp $(RESULTS)/6_final.$$kind $(FINAL_DIR)/$(DESIGN_NAME).$$kind || exit 1; \
	  done && \
	  $(STAGE_SLACK) && \
	  $(call BARRED_CHECK,$(FINAL_DIR)/$(DESIGN_NAME).def))

# The check alone, on any DEF (BARRED_DEF), as tests/cases/barred_cells_bad.sh runs it.
BARRED_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def

.PHONY: barred-check
barred-check:
	@$(call BARRED_CHECK,$(BARRED_DEF))

# CLOCK ARRIVAL OF THE REQUEST REGISTERS
# The registers behind the client request inputs, with their clock arrival at
# the fast corner against the mean that the input budgets count from, read on
# a routed top (HOLD_BUILD, this build's by default).
HOLD_BUILD ?= $(BUILD_DIR)
HOLD_CORNER ?= fast
HOLD_REPORT ?= $(HOLD_BUILD)/hold_arrival$(if $(filter slow,$(HOLD_CORNER)),_slow).tsv

.PHONY: hold-arrival
hold-arrival:
	$(ORFS) vars > /dev/null && . $(OBJECTS)/vars.sh && \
	HOLD_LIB_FILES="$$(echo "$$$(if $(filter slow,$(HOLD_CORNER)),SLOW,FAST)_LIB_FILES" | sed 's|$(PROJECT_DIR)/$(BUILD_DIR)/../|$(abspath $(HOLD_BUILD))/../|g')" \
	HOLD_ODB=$(HOLD_BUILD)/final/$(DESIGN_NAME).odb HOLD_SPEF=$(HOLD_BUILD)/final/$(DESIGN_NAME).spef \
	HOLD_SDC=$(SDC_FILE) HOLD_CORNER=$(HOLD_CORNER) HOLD_CLOCK=clk HOLD_PORTS='c*_req_*' HOLD_REPORT=$(HOLD_REPORT) \
	$(PNR_EXE) -exit -no_init -threads $(THREADS) flow/scripts/hold_arrival.tcl > $(HOLD_REPORT:.tsv=.log) 2>&1 || \
	  { tail -20 $(HOLD_REPORT:.tsv=.log); exit 1; }
	@tail -5 $(HOLD_REPORT:.tsv=.log)

# PARTITION VIEWS
# The abstract and one Liberty model per corner, each corner in a session of
# its own: with several corners loaded, the fast model got the slow
# clock-to-output. The constraints are read without set_driving_cell, which
# the model would count into every arc from the clock port. The sessions run
# in the work folder, so that the constraints source the copies there.
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := build/views_work/$(LEVEL)
VIEWS_SOURCE ?= 6_final
VIEW_CORNERS := slow fast typical

views: $(if $(filter 6_final,$(VIEWS_SOURCE)),final,place)
	$(call stage,views,$(RESULTS)/$(VIEWS_SOURCE).odb $(SDC_FILES) $(DESIGN_CONFIG) flow/scripts/views.tcl,\
	  $(VIEWS_SOURCE) $(VIEW_CORNERS) $(TOOL_VERSIONS),\
	  rm -rf $(VIEWS_WORK) $(VIEWS_DIR) && mkdir -p $(VIEWS_WORK)/constraints $(VIEWS_DIR) && \
	  for sdc in $(SDC_FILES); do \
	    sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(VIEWS_WORK)/$$sdc || exit 1; \
	  done && \
	  for corner in $(VIEW_CORNERS); do \
	    ( cd $(VIEWS_WORK) && $(ORFS) run CORNERS=$$corner LOG_DIR=$(PROJECT_DIR)/$(VIEWS_WORK) \
	        RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_SDC=constraints/$(notdir $(SDC_FILE)) \
	        VIEWS_DIR=$(PROJECT_DIR)/$(VIEWS_DIR) ABSTRACT_CORNER=$(firstword $(VIEW_CORNERS)) \
	        > /dev/null ) || exit 1; \
	  done && \
	  ls $(VIEWS_DIR))

# REPORTS AND PICTURES
# The pictures are build outputs. The README's copies in doc/images are
# renewed only by 'make pictures'.
reports:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_7_place_report \
	  PLACED_DEF=$(PROJECT_DIR)/$(PLACED_DEF) PLACE_REPORT=$(PROJECT_DIR)/$(PLACE_REPORT) > /dev/null
	@cat $(PLACE_REPORT)

picture:
	mkdir -p $(dir $(PICTURE)) && rm -f $(PICTURE)
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=3_8_picture \
	  PICTURE_DEF=$(PROJECT_DIR)/$(PLACED_DEF) PICTURE_FILE=$(PROJECT_DIR)/$(PICTURE) \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) > /dev/null
	@ls -l $(PICTURE)
	@[ $$(stat -c %s $(PICTURE)) -lt 204800 ] || echo "$(PICTURE) is over 200 KB: lower PICTURE_WIDTH"

# The pictures of the release's layouts (RELEASE_LAYOUT: eco, after its ECOs), about 1,200 pixels high: the cells
# alone, and with the wires.
RELEASE_LAYOUT ?= eco
RELEASE_DEF := $(BUILD_DIR)/$(RELEASE_LAYOUT)/$(DESIGN_NAME).def
RELEASE_PICTURE_HEIGHT ?= 1200
release_picture = \
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_$(1) \
	  PICTURE_DEF=$(PROJECT_DIR)/$(RELEASE_DEF) PICTURE_FILE=$(PROJECT_DIR)/$(2) \
	  PICTURE_HEIGHT=$(RELEASE_PICTURE_HEIGHT) PICTURE_WIRES=$(3) > /dev/null && ls -l $(2)

.PHONY: routed-picture
routed-picture:
	@[ -f $(RELEASE_DEF) ] || { echo "routed-picture: $(RELEASE_DEF) is missing"; exit 1; }
	rm -f $(PICTURE) $(ROUTED_PICTURE)
	$(call release_picture,placed,$(PICTURE),0)
	$(call release_picture,routed,$(ROUTED_PICTURE),1)

# FLOORPLAN CHECK
# The check's full log lies beside the DEF that it reads.
CHECK_DEF ?= $(PLACED_DEF)
CHECK_LOG = $(basename $(CHECK_DEF))_check.log

floorplan-check:
	@[ -f $(CHECK_DEF) ] || { echo "floorplan-check: $(CHECK_DEF) is missing"; exit 1; }
	@$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  CHECK_DEF=$(abspath $(CHECK_DEF)) > $(CHECK_LOG) 2>&1; status=$$?; \
	grep -E '^(ok|FAIL|floorplan check) |^     ' $(CHECK_LOG); \
	grep -q '^floorplan check of .*: passed' $(CHECK_LOG) && [ $$status = 0 ]

# CHECKS OF THE GLOBAL PLACEMENT
# Constraints, macros and supplies, read in the router at one corner. Any
# warning in the log fails the checks, because a constraint on a port, pin or
# cell that does not exist is only a warning (STA-0363, STA-0366, STA-0473)
# when the SDC is read.
CHECK_SDC ?= $(SDC_FILE)
CHECK_ODB ?= 3_3_place_gp
CHECKS_LOG := $(BUILD_DIR)/checks.log

checks:
	@[ -f $(RESULTS)/$(CHECK_ODB).odb ] || { echo "checks: $(RESULTS)/$(CHECK_ODB).odb is missing"; exit 1; }
	@$(ORFS) run CORNERS=slow RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=checks \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(abspath $(CHECK_SDC)) > $(CHECKS_LOG) 2>&1; status=$$?; \
	grep -E '^(ok|FAIL) |^     |^Warning: ' $(CHECKS_LOG); \
	if grep -E '^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]' $(CHECKS_LOG); then \
	  echo "FAIL warnings in $(CHECKS_LOG)"; exit 1; \
	fi; \
	grep -q '^checks of .*: passed' $(CHECKS_LOG) && [ $$status = 0 ]

# EQUIVALENCE
# The synthesized netlist is proved equal to the RTL with eqcheck, register by
# register as gatesyn kept them, with the macros and partitions compared at
# their pins and scan shift held off. The scan outputs are taken off both
# designs, because the router stitches the chains after synthesis.
EQUIV_EXE ?= eqcheck
EQUIV_DIR ?= build/equiv/$(LEVEL)
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_BUDGET ?= 900
EQUIV_CONSTANTS ?= scan_en: 0
EQUIV_REMOVED_OUTPUTS ?= scan_out
EQUIV_CLOCKS := $(shell sed -nE 's/^ *create_clock +-name +([A-Za-z0-9_]+) .*/\1/p' $(SDC_FILE))
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>&1 | head -1)

comma := ,
empty :=
space := $(empty) $(empty)

# eqcheck refuses a path through a symbolic link and inputs in the folder it
# runs in, so it runs in the real folder and reads everything from in/.
EQUIV_COMMANDS = \
  rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  $(ORFS) vars > /dev/null && . $(OBJECTS)/vars.sh && \
  cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages && \
  perl -0777 -pe 'for $$port (qw($(EQUIV_REMOVED_OUTPUTS))) { \
      s/^(module\s+\w+\s*\([^;]*?)\s*,\s*$$port\b/$$1/m or die "no port $$port\n"; \
      s/^(\s*)output(\s+\[\d+:\d+\])?\s+$$port;/$$1wire$$2 $$port;/m or die "no output $$port\n" }' \
    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v && \
  cd $$(cd $(EQUIV_DIR) && pwd -P) && \
  { $(SYNTH_EXE) ref --top $(DESIGN_NAME) --threads $(THREADS) $$(for lib in $$SLOW_LIB_FILES; do echo --lib $$lib; done) \
      $(addprefix --remove-port ,$(EQUIV_REMOVED_OUTPUTS)) --findings in/findings.txt -o in/ref.v \
      $(VERILOG_FILES) > ref.log 2>&1 || { tail -3 ref.log; exit 1; }; } && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(DESIGN_NAME)'" \
    "verilog_design2_top: '$(DESIGN_NAME)'" \
    "liberty_files: [$$(echo $$SLOW_LIB_FILES | sed 's/ \{1,\}/, /g')]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma)$(space),$(EQUIV_CLOCKS))]" \
    $(if $(word 2,$(EQUIV_CLOCKS)),"control_rule: off") \
    "constants: {$(EQUIV_CONSTANTS)}" \
    "hints: ['in/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(EQUIV_BUDGET)" \
    "report_json: report.json" \
    "log_file: eqcheck.log" > job.yaml && \
  { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -h Verdict eqcheck.out; exit $$status; }

equiv: synth
	$(call stage,equiv,$(EQUIV_NETLIST) $(VERILOG_FILES) $(LIBRARY_FILES),\
	  $(EQUIV_DIR) $(EQUIV_HINTS) $(EQUIV_BUDGET) $(EQUIV_CONSTANTS) $(EQUIV_REMOVED_OUTPUTS) $(EQUIV_CLOCKS) \
	  $(TOOL_VERSIONS) $(EQUIV_VERSION),\
	  $(EQUIV_COMMANDS))

# FLAT TIMING
# The level's and its partition's final netlists and parasitics in one laypnr session for each corner, setup at the
# slow corner and hold at the fast one, by partition copy. The partition's SRAM views come from the platform.
# The parasitics are the sign-off's own extraction by default (FLAT_PARASITICS=signoff), which adds its via
# resistances to the platform's rules, or the flow's final SPEF (FLAT_PARASITICS=flow). A missing file fails, and
# so does a SPEF older than its level's netlist, because it would then describe an earlier layout.
FLAT_BLOCK ?= ocm_bank
FLAT_MACROS ?= fakeram_256x128 fakeram7_256x34
FLAT_USE_VT ?= LVT RVT SLVT
FLAT_CORNERS ?= slow fast
FLAT_PARASITICS ?= signoff
FLAT_SIGNOFF_DIR ?= build/signoff
FLAT_DIR ?= $(BUILD_DIR)/flat_timing
# The script reads a copy of the SDC in which the port budgets leave out the partition copies' registers.
FLAT_SDC ?= $(SDC_FILE)
# FLAT_LAYOUT names the layouts' folder: eco, those of the release after its ECOs, or final, the flow's.
FLAT_LAYOUT ?= eco
# Cells that a functional ECO added to the top, whose worst paths the report gives apart; none in this layout.
FLAT_ECO_CELLS ?=
# The partition's constraints, whose SRAM derate the flat session applies as well.
FLAT_DERATE_SDC ?= constraints/$(FLAT_BLOCK)_ports.sdc
FLAT_TOP_NETLIST := build/$(DESIGN_NAME)/$(FLAT_LAYOUT)/$(DESIGN_NAME).v
FLAT_BLOCK_NETLIST := build/$(FLAT_BLOCK)/$(FLAT_LAYOUT)/$(FLAT_BLOCK).v

flat_flow_spef = build/$(1)/$(FLAT_LAYOUT)/$(1).spef
flat_signoff_spef = $(FLAT_SIGNOFF_DIR)/$(1)/parasitics/$(2).spef
flat_extraction = $(if $(filter flow,$(FLAT_PARASITICS)),$(flat_flow_spef),$(flat_signoff_spef))
FLAT_TOP_SPEF_slow ?= $(call flat_extraction,$(DESIGN_NAME),SS)
FLAT_TOP_SPEF_fast ?= $(call flat_extraction,$(DESIGN_NAME),FF)
FLAT_BLOCK_SPEF_slow ?= $(call flat_extraction,$(FLAT_BLOCK),SS)
FLAT_BLOCK_SPEF_fast ?= $(call flat_extraction,$(FLAT_BLOCK),FF)
FLAT_LABEL_signoff := sign-off extraction
FLAT_LABEL_flow := flow extraction

# laypnr warns (STA-1650) for each net of a SPEF that the netlist lacks and goes on, so the warnings are counted.
flat_session = \
  for pair in $(FLAT_TOP_SPEF_$(1)):$(FLAT_TOP_NETLIST) $(FLAT_BLOCK_SPEF_$(1)):$(FLAT_BLOCK_NETLIST); do \
    spef=$${pair%%:*}; netlist=$${pair\#*:}; \
    [ -f $$spef ] || { echo "flat-timing: $$spef is missing"; exit 1; }; \
    [ -f $$netlist ] || { echo "flat-timing: $$netlist is missing"; exit 1; }; \
    [ $$spef -ot $$netlist ] && { echo "flat-timing: $$spef is older than $$netlist"; exit 1; }; \
  done; \
  log=$(abspath $(FLAT_DIR))/flat_timing_$(1).log; \
  $(ORFS) run CORNERS=$(1) ASAP7_USE_VT='$(FLAT_USE_VT)' RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/flat_timing.tcl \
    RUN_LOG_NAME_STEM=flat_timing_$(1) LOG_DIR=$(abspath $(FLAT_DIR)) \
    FLAT_CORNER=$(1) FLAT_BLOCK=$(FLAT_BLOCK) FLAT_SDC=$(abspath $(FLAT_SDC)) FLAT_MACROS='$(FLAT_MACROS)' \
    FLAT_DERATE_SDC=$(abspath $(FLAT_DERATE_SDC)) \
    FLAT_EXTRACTION='$(FLAT_LABEL_$(FLAT_PARASITICS))' FLAT_ECO_CELLS='$(FLAT_ECO_CELLS)' \
    FLAT_TOP_DEF=$(abspath build/$(DESIGN_NAME)/$(FLAT_LAYOUT)/$(DESIGN_NAME).def) \
    FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF_$(1))) \
    FLAT_BLOCK_NETLIST=$(abspath $(FLAT_BLOCK_NETLIST)) FLAT_BLOCK_SPEF=$(abspath $(FLAT_BLOCK_SPEF_$(1))) \
    FLAT_REPORT=$(abspath $(FLAT_DIR))/flat_$(1).txt \
    FLAT_PATHS=$(abspath $(FLAT_DIR))/flat_paths_$(1).txt > /dev/null; status=$$?; \
  [ -f $$log ] || { echo "flat-timing: $$log is missing"; exit 1; }; \
  unknown=$$(grep -c 'STA-1650' $$log); \
  if [ $$status != 0 ]; then \
    grep -E '^(unannotated|Error|\[ERROR)' $$log; echo "flat-timing: the $(1) session failed, see $$log"; exit 1; \
  fi; \
  if [ $$unknown != 0 ]; then \
    grep -m 5 'STA-1650' $$log; \
    echo "flat-timing: $$unknown nets of the parasitics are not in the netlists"; exit 1; \
  fi;

.PHONY: flat-timing

flat-timing:
	$(if $(filter signoff flow,$(FLAT_PARASITICS)),,\
	  $(error FLAT_PARASITICS is '$(FLAT_PARASITICS)', use signoff or flow))
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(corner)))
	@cat $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(corner).txt)
	@awk 'FNR == 1 { table = 0 } \
	      /^copy / { table = 1; tables++; next } \
	      table && NF == 7 && $$NF ~ /^[0-9]+$$/ { failing += $$NF } \
	      END { if (tables != $(words $(FLAT_CORNERS))) { \
	              print "flat-timing: " tables + 0 " slack tables, expected $(words $(FLAT_CORNERS))"; exit 1 } \
	            if (failing) { print "flat-timing: " failing " failing endpoints"; exit 1 } }' \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(corner).txt)

clean:
	rm -rf $(BUILD_DIR)
