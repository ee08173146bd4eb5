# SETTINGS
LEVEL ?= ocm_bank
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
SYNTH_EFFORT ?= medium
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
PICTURE := doc/images/$(DESIGN_NAME)_placed.png

# The platform sets its own list of barred cells after the level's
# configuration, so the level's list is given on the command line.
PNR_DONT_USE := $(LEVEL_DONT_USE)
SYNTH_DONT_USE := $(LEVEL_DONT_USE) SDF*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
       PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(WORK_HOME) \
       OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS='$(PNR_DONT_USE)'

ifeq ($(shell command -v $(SYNTH_EXE)),)
  $(error synthesis tool $(SYNTH_EXE) not found)
endif
ifeq ($(PNR_EXE),)
  $(error laypnr not found)
endif
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | head -1)

# The level's constraints, without those of a level whose name extends this one
SDC_FILES := $(sort $(foreach file,$(wildcard constraints/$(LEVEL)_*.sdc),\
               $(if $(findstring _,$(patsubst constraints/$(LEVEL)_%.sdc,%,$(file))),,$(file))))

# STAGES
# A stage runs only when the sha256 of its input files, its settings and its
# own commands differs from the sum in its stamp. The stamp is written after
# the stage has passed, so a failed stage runs again.
#   $(1) stage, $(2) input files, $(3) settings, $(4) commands
$(shell mkdir -p $(STAMPS))

define stage
	$(file > $(STAMPS)/$(1).commands,$(strip $(3)) $(4))
	@sum=$$(cat $(2) $(STAMPS)/$(1).commands | sha256sum | cut -d' ' -f1); \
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

.PHONY: synth floorplan place reports picture clean
.DEFAULT_GOAL := place

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

synth:
	$(call stage,synth,$(VERILOG_FILES) $(SDC_FILES) tools/synth.tcl,\
	  $(DESIGN_NAME) $(VERILOG_FILES) $(SDC_FILE) $(RESET_INPUTS) $(ASAP7_USE_VT) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(TOOL_VERSIONS),\
	  rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && \
	  $(ORFS) vars > /dev/null && . $(OBJECTS)/vars.sh && \
	  SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIB_FILES="$$SLOW_LIB_FILES" \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 && \
	  cat $(SYNTH_DIR)/synth_summary.txt)

# FLOORPLAN
# The netlist and the constraints enter the flow as the files that its own
# synthesis step would have written.
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,dont_use.tcl floorplan.tcl macro_place.tcl \
                       pdn.tcl pin_place.tcl scan_swap.tcl)

floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) $(SDC_FILES) $(DESIGN_CONFIG) $(FLOORPLAN_SCRIPTS),\
	  $(TOOL_VERSIONS),\
	  rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports && mkdir -p $(RESULTS) && \
	  cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v && cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth do-floorplan)

# PLACEMENT
PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl dont_use.tcl place_report.tcl picture.tcl)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan $(DESIGN_CONFIG) $(PLACE_SCRIPTS),\
	  $(TOOL_VERSIONS),\
	  rm -f $(RESULTS)/3_* && \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	          do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing && \
	  $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=$(LEVEL) reports picture)

# REPORTS AND PICTURE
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

clean:
	rm -rf $(BUILD_DIR)
