# SETTINGS
# The top's ECO of release 1.2 starts from the routed top of release 1.1, which tools/flow.mk builds from the 1.1
# RTL, and from the synthesis of the RTL of now. The patch, the spare groups and the incremental route run in a flow
# variant of their own, so the base results and the final folder stay as they are. The stages are hashed as in
# flow.mk, whose stage macro and settings this file takes.
LEVEL := ocm
include tools/flow.mk
include flow/$(LEVEL)/eco.mk
.DEFAULT_GOAL := eco

ECO_VARIANT := eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_LOGS := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_OBJECTS := $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_DIR := $(BUILD_DIR)/eco
ECO_PATCH_DIR := $(BUILD_DIR)/eco_patch
ECO_SOURCE := $(RESULTS)/6_final.odb
# The GDS holds the partition of release 1.2, with its spares.
ECO_BANK_GDS := $(PROJECT_DIR)/build/ocm_bank/eco/ocm_bank.gds
ECO_SDC := $(RESULTS)/6_1_fill.sdc
ECO_SCRIPTS := $(addprefix flow/scripts/,top_eco.tcl eco_logic.tcl spares.tcl eco_route.tcl top_final_report.tcl \
                 final_report.tcl stage_report.tcl)
ECO_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
            $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef) $(BANK_VIEWS)/ocm_bank.lef
ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*))

.PHONY: eco patch

# PATCH
# The changed registers' cones, from the two syntheses and the 1.1 final netlist.
patch: synth synth-eco final
	$(call stage,eco-patch,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN_NAME).v $(ECO_LEFS) $(ECO_LIBERTY) \
	    scripts/eco_patch.py flow/$(LEVEL)/eco.mk,\
	  $(ECO_REGISTERS),\
	  rm -rf $(ECO_PATCH_DIR) && mkdir -p $(ECO_PATCH_DIR) && \
	  python3 scripts/eco_patch.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --final $(FINAL_DIR)/$(DESIGN_NAME).v \
	    --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --registers $(ECO_REGISTERS) \
	    --tcl $(ECO_PATCH_DIR)/patch.tcl --summary $(ECO_PATCH_DIR)/summary.txt)

# ECO
# The stage writes the variant's 6_1_fill.odb and .sdc, and the stock report and GDS steps take it from there to
# 6_final. The barred-cell check reads the variant's settings.
ECO_BARRED_CHECK = $(ECO_ORFS) vars > /dev/null && \
  ( . $(ECO_OBJECTS)/vars.sh && python3 scripts/barred_cells.py $(ECO_DIR)/$(DESIGN_NAME).def \
      --barred "$$DONT_USE_CELLS" --physical "$$FILL_CELLS" )

eco: patch
	$(call stage,eco,$(ECO_SOURCE) $(ECO_SDC) $(ECO_BANK_GDS) $(ECO_PATCH_DIR)/patch.tcl $(DESIGN_CONFIG) flow/$(LEVEL)/eco.mk $(CONFIG_FILES) $(ECO_SCRIPTS) \
	    $(ROUTER_HOOKS) scripts/barred_cells.py,\
	  $(ECO_VARIANT) $(ECO_SCAN_FLOP) $(ECO_PLACE_DENSITY) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(TOOL_VERSIONS),\
	  rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS) $(ECO_DIR) && mkdir -p $(ECO_DIR) && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SOURCE=$(ECO_SOURCE) ECO_SDC=$(ECO_SDC) ECO_PATCH=$(PROJECT_DIR)/$(ECO_PATCH_DIR)/patch.tcl \
	    ECO_SPARES=1 ECO_SCAN_FLOP=$(ECO_SCAN_FLOP) ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) ECO_REPAIR=1 \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) > /dev/null && \
	  $(ECO_ORFS) do-6_report > /dev/null && $(ECO_ORFS) do-gds ADDITIONAL_GDS=$(ECO_BANK_GDS) > /dev/null && \
	  for kind in odb def gds v spef; do \
	    cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/$(DESIGN_NAME).$$kind || exit 1; \
	  done && \
	  grep -E '^(eco|spares|eco_route):' $(ECO_LOGS)/6_0_eco.log && \
	  cat $(ECO_REPORTS)/slack_final.txt && \
	  $(ECO_BARRED_CHECK))
