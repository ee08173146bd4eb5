# DESIGN
# The banks are library cells of their own views, so their RTL is not read here.
export DESIGN_NAME = ocm
export PLATFORM = asap7
TOP_RTL := $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ocm_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(TOP_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/ocm_func.sdc
export RESET_INPUTS = rst_n aresetn

# LIBRARIES
# LVT comes first, so flops, clock buffers, taps and ties are LVT. RVT also holds the ports' driver cell.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
BANK_VIEWS ?= $(PROJECT_DIR)/build/ocm_bank/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/ocm_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/ocm_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/ocm_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/ocm_bank_fast.lib
# Every flop is swapped for its SDFH scan twin after the floorplan, so flops without such a twin are barred.
LEVEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* \
                 DFFHQN*_ASAP7_75t_R SDFH*_ASAP7_75t_R

# FLOORPLAN
# Across: two partitions of 86.4 um and the spine of 60 um, which takes the 2,352 bank wires below the south pair's
# pins at 38 wires a um (60% of the M3, M5 and M7 tracks). Up: the south band of 48.6 um, two partitions of
# 345.6 um and one M6 strap pitch (5.4 um) between the pairs.
export DIE_AREA = 0 0 232.8 745.2
export CORE_AREA = 0 0 232.8 745.2
export OCM_BAND_HEIGHT = 48.6
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/top_estimates.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 1 1
# Rows end 2.7 um above and below a partition, which removes the rows of the channel between the pairs.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.7
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_fastroute.tcl

# ESTIMATES
# Every step from the floorplan on prices wires by the extraction rules.
export ESTIMATE_RULES_TCL = $(PROJECT_DIR)/tools/hooks/estimate_rules.tcl

# PLACEMENT
# The spine's lower half holds the ports, crossbar and response logic beside the near pair's pins; 50% gives it
# more room than the 60% that the timing-driven placement used.
export PLACE_DENSITY = 0.50
export SCAN_CHAINS = clk 7 aclk 1
export SCAN_NO_END = *first_stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
# Global placement is not timing driven. Its timing mode buffered every spine wire at the average layer's optimum
# (10,316 repeaters); the spine wires get planned repeaters after it, and the repairs take the rest.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/spine_repeaters.tcl
export SPINE_REPEATER_STEP = 150
export SPINE_REPEATER_CELL = BUFx4_ASAP7_75t_L
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/top_estimates.tcl
# Before the repair after placement, every port gets its buffer back where repair took it, and its net is kept.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_port_buffers.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_place_report.tcl

# REPORTS
# Endpoints by pipeline stage, named by their registers and partitions; the first group whose pattern matches
# counts.
export PLACE_STAGE_GROUPS = spine_out u_bank* X *u_arbiter.bank_req_* tags *u_arbiter.stage_* \
                            arbiter *u_arbiter.* P *u_port.* \
                            O {u_response.g_client* u_response.rsp_*} response u_response.* \
                            engine {u_engine.* u_sequencer.* u_scrubber.* u_config.* u_error_log.*} \
                            registers u_regs.*

# CLOCK TREE
# clk and aclk get a tree each. The port budgets count from the mean clock arrival, so the constraints are read again
# once the trees stand, and repair follows in the hook.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(PROJECT_DIR)/constraints/ocm_func.sdc
# Registers on port paths must stay within 30 ps of the mean arrival.
CLOCK_SKEW_LIMIT = 30
export CLOCK_WIRE_LAYER = M5
# Flat timing across both levels reads hold 4 to 6 ps worse inside a partition than the partition alone.
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_post_grt.tcl

# DETAILED ROUTE AND FINAL
# A last repair runs on the routed and extracted design. Its hold margin leaves room for the difference between the
# flow's extraction and the sign-off's.
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 8
# The partitions' layout is merged into the GDS. Their SRAMs have none and stay empty.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_route_report.tcl
# After the routed repair, cells with more setup slack than this at the slow corner are made smaller or slower (LVT to
# RVT), and the touched nets are routed again. The paths into the far pair keep their cells (top_route_report.tcl).
export DOWNSIZE_SETUP_MARGIN = 15
# Sizes that the sign-off asked for, set on the routed design with the downsizing.
export ECO_SIZES_TCL = $(PROJECT_DIR)/flow/ocm/eco_sizes.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/top_final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/top_final_report.tcl
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/ocm_bank/final/ocm_bank.gds
export SKIP_REPORT_METRICS = 1
