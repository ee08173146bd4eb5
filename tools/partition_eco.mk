# SETTINGS
# The partition's ECOs start from the routed database of the release and run in
# a flow variant of their own, so the base results, the final folder and the
# views that the top is built on stay as they are. The stages are hashed as in
# flow.mk, whose stage macro and settings this file takes.
LEVEL := ocm_bank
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
SPARES_SCRIPTS := $(addprefix flow/scripts/,partition_spares.tcl spares.tcl eco_route.tcl final_report.tcl stage_report.tcl)

.PHONY: spares eco-views

# SPARE CELLS
# The stage writes the variant's 6_1_fill.odb and .sdc, and the stock report
# and GDS steps take it from there to 6_final. The stage never builds the
# release's routed partition: it fails when that is missing. The barred-cell
# check reads the variant's settings, so that nothing is written into the base
# folders.
SPARES_BARRED_CHECK = $(SPARES_ORFS) vars > /dev/null && \
  ( . $(SPARES_OBJECTS)/vars.sh && python3 scripts/barred_cells.py $(SPARES_DIR)/$(DESIGN_NAME).def \
      --barred "$$DONT_USE_CELLS" --physical "$$FILL_CELLS" )

spares:
	$(call stage,spares,$(SPARES_SOURCE) $(SPARES_SDC) $(DESIGN_CONFIG) $(CONFIG_FILES) $(SPARES_SCRIPTS) scripts/barred_cells.py,\
	  $(SPARES_VARIANT) $(TOOL_VERSIONS),\
	  rm -rf $(SPARES_RESULTS) $(SPARES_LOGS) $(SPARES_REPORTS) $(SPARES_OBJECTS) $(SPARES_DIR) && mkdir -p $(SPARES_DIR) && \
	  $(SPARES_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/partition_spares.tcl RUN_LOG_NAME_STEM=6_0_spares \
	    ECO_SOURCE=$(SPARES_SOURCE) ECO_SDC=$(SPARES_SDC) > /dev/null && \
	  $(SPARES_ORFS) do-6_report > /dev/null && $(SPARES_ORFS) do-gds > /dev/null && \
	  for kind in odb def gds v spef; do \
	    cp $(SPARES_RESULTS)/6_final.$$kind $(SPARES_DIR)/$(DESIGN_NAME).$$kind || exit 1; \
	  done && \
	  grep -E '^(spares|eco_route):' $(SPARES_LOGS)/6_0_spares.log && \
	  cat $(SPARES_REPORTS)/slack_final.txt && \
	  $(SPARES_BARRED_CHECK))

# VIEWS OF THE ECO'D PARTITION
# As the views rule of flow.mk, one session for each corner, but from copies of
# the ECO's database and parasitics in the work folder, which the sessions take
# as their results folder.
SPARES_VIEWS_DIR := $(BUILD_DIR)/eco_views
SPARES_VIEWS_WORK := build/views_work/$(LEVEL)_eco

eco-views: spares
	$(call stage,eco-views,$(SPARES_DIR)/$(DESIGN_NAME).odb $(SPARES_DIR)/$(DESIGN_NAME).spef $(SDC_FILES) $(DESIGN_CONFIG) flow/scripts/views.tcl,\
	  $(VIEW_CORNERS) $(TOOL_VERSIONS),\
	  rm -rf $(SPARES_VIEWS_WORK) $(SPARES_VIEWS_DIR) && \
	  mkdir -p $(SPARES_VIEWS_WORK)/constraints $(SPARES_VIEWS_WORK)/results $(SPARES_VIEWS_DIR) && \
	  for kind in odb spef; do \
	    cp $(SPARES_DIR)/$(DESIGN_NAME).$$kind $(SPARES_VIEWS_WORK)/results/6_final.$$kind || exit 1; \
	  done && \
	  for sdc in $(SDC_FILES); do \
	    sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(SPARES_VIEWS_WORK)/$$sdc || exit 1; \
	  done && \
	  for corner in $(VIEW_CORNERS); do \
	    ( cd $(SPARES_VIEWS_WORK) && $(SPARES_ORFS) run CORNERS=$$corner LOG_DIR=$(PROJECT_DIR)/$(SPARES_VIEWS_WORK) \
	        RESULTS_DIR=$(PROJECT_DIR)/$(SPARES_VIEWS_WORK)/results \
	        RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEWS_SOURCE=6_final VIEWS_SDC=constraints/$(notdir $(SDC_FILE)) \
	        VIEWS_DIR=$(PROJECT_DIR)/$(SPARES_VIEWS_DIR) ABSTRACT_CORNER=$(firstword $(VIEW_CORNERS)) \
	        > /dev/null ) || exit 1; \
	  done && \
	  ls $(SPARES_VIEWS_DIR))
