# SETTINGS
# The top's spare groups go onto its routed database in a flow variant of
# their own, as the partition's do (tools/partition_eco.mk), so the base
# results and the final folder stay as they are. The stages are hashed as in
# flow.mk, whose stage macro and settings this file takes.
LEVEL := ocm
include tools/flow.mk
.DEFAULT_GOAL := spares

SPARES_VARIANT := spares
SPARES_ORFS = $(ORFS) FLOW_VARIANT=$(SPARES_VARIANT)
SPARES_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(SPARES_VARIANT)
SPARES_LOGS := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(SPARES_VARIANT)
SPARES_REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(SPARES_VARIANT)
SPARES_OBJECTS := $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/$(SPARES_VARIANT)
SPARES_DIR := $(BUILD_DIR)/eco
SPARES_SOURCE := $(RESULTS)/6_final.odb
SPARES_SDC := $(RESULTS)/6_1_fill.sdc
# The GDS holds the partition with its spares.
SPARES_BANK_GDS := $(PROJECT_DIR)/build/ocm_bank/eco/ocm_bank.gds
SPARES_SCRIPTS := $(addprefix flow/scripts/,top_spares.tcl spares.tcl eco_route.tcl top_final_report.tcl final_report.tcl \
                    stage_report.tcl)

.PHONY: spares

# SPARE CELLS
# The stage writes the variant's 6_1_fill.odb and .sdc, and the stock report
# and GDS steps take it from there to 6_final. The stage never builds the
# routed top: it fails when that is missing. The barred-cell check reads the
# variant's settings, so that nothing is written into the base folders.
SPARES_BARRED_CHECK = $(SPARES_ORFS) vars > /dev/null && \
  ( . $(SPARES_OBJECTS)/vars.sh && python3 scripts/barred_cells.py $(SPARES_DIR)/$(DESIGN_NAME).def \
      --barred "$$DONT_USE_CELLS" --physical "$$FILL_CELLS" )

spares:
	$(call stage,spares,$(SPARES_SOURCE) $(SPARES_SDC) $(SPARES_BANK_GDS) $(DESIGN_CONFIG) $(CONFIG_FILES) $(SPARES_SCRIPTS) \
	    $(ROUTER_HOOKS) scripts/barred_cells.py,\
	  $(SPARES_VARIANT) $(TOOL_VERSIONS),\
	  rm -rf $(SPARES_RESULTS) $(SPARES_LOGS) $(SPARES_REPORTS) $(SPARES_OBJECTS) $(SPARES_DIR) && mkdir -p $(SPARES_DIR) && \
	  $(SPARES_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/top_spares.tcl RUN_LOG_NAME_STEM=6_0_spares \
	    ECO_SOURCE=$(SPARES_SOURCE) ECO_SDC=$(SPARES_SDC) > /dev/null && \
	  $(SPARES_ORFS) do-6_report > /dev/null && $(SPARES_ORFS) do-gds ADDITIONAL_GDS=$(SPARES_BANK_GDS) > /dev/null && \
	  for kind in odb def gds v spef; do \
	    cp $(SPARES_RESULTS)/6_final.$$kind $(SPARES_DIR)/$(DESIGN_NAME).$$kind || exit 1; \
	  done && \
	  grep -E '^(spares|eco_route):' $(SPARES_LOGS)/6_0_spares.log && \
	  cat $(SPARES_REPORTS)/slack_final.txt && \
	  $(SPARES_BARRED_CHECK))
