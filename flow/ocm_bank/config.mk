# DESIGN
export DESIGN_NAME = ocm_bank
export PLATFORM = asap7
BANK_PACKAGES = $(sort $(wildcard $(PROJECT_DIR)/rtl/bank/*_pkg.sv))
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ocm_pkg.sv $(BANK_PACKAGES) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(filter-out $(BANK_PACKAGES),$(sort $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/ocm_bank_flow.sdc
export RESET_INPUTS = rst_n

# LIBRARIES
# LVT comes first, so flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export ADDITIONAL_LIBS = $(SRAM_LIB_FILES)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB_FILES)
# Every flop is swapped for its SDFH scan twin after the floorplan, so flops
# without such a twin (DFFHQx4, the set/reset and falling-edge kinds) are barred.
LEVEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* \
                 DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

# FLOORPLAN
# Width: from the west edge 16.72 + 5 + 16.72 + 5 + 8.93 um of macros and
# channels, a 3 um row halo and a 31 um logic column, 1600 sites in all.
# Height: four 84 um row-group bands 0.192 um apart and 4.512 um above and
# below, which is 64 strap pitches of 5.4 um and 1280 rows. Macros
# (12,736 um2) and the cells then fill about 52% of the die.
export DIE_AREA = 0 0 86.4 345.6
export CORE_AREA = 0 0 86.4 345.6
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/floorplan.tcl
export MACRO_CHANNEL = 5
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/macro_place.tcl
# Bands stand 0.192 um apart, because abutting macros put a pin of the upper
# one within spacing of the lower one's obstruction.
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/macro_gap.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 1
export PDN_STRAP_PITCH = 5.4
export PDN_PIN_LAYER = M6
# The logic column gets M5 straps at half the pitch. With a uniform activity
# of 0.2 at SS the worst drop was 1.4% at the full pitch, 0.9% at half and
# 0.4% at a quarter, but a quarter left the global route 1,000 tracks short.
export PDN_COLUMN_DIVISION = 2
# The same division reaches west to the large macros' rows, where the buffers
# at the macros' pins gave the worst drop (0.83% at the full pitch).
export PDN_GRID_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn_inner.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/pin_place.tcl
export PIN_EDGE = east
export PIN_LAYERS = M4 M6
export PIN_SPAN = 80
export PIN_LENGTH = 0.3

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# The cells fill only a quarter of the logic column. At a density of 0.60 they
# gathered by the pins, and a global route overflowed by 1,133 tracks over the
# inner macros; at 0.35 they spread along the column, with about 50 left.
# With the row-group select built as a tree, 0.30 and 0.40 left 94 and 112
# tracks against 69 at 0.35, because what remains is wiring over the macros
# and in their channels, which the density does not reach.
export PLACE_DENSITY = 0.35
export SCAN_CHAINS = clk 4
export SCAN_NO_END = *first_stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
# Before the repair after placement, every port gets its buffer back where repair took it, and its net is kept.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/port_buffers.tcl

# REPORTS
# Endpoints by pipeline stage, named by their registers and macros; the first
# group whose pattern matches counts.
export PLACE_STAGE_GROUPS = B b_* SRAM u_group* M m_* R r_* D {rsp_* d_merge_*} \
                            writeback wb_* merge u_merge.* entries u_entries.* \
                            bist fail* allocator u_alloc.*

# CLOCK TREE
# The SRAM clock pins are taken off the clock before the tree is built, and
# each macro gets a buffer of its own on the register tree afterwards, so that
# the macros are clocked with the registers that talk to them.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands, and repair follows in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(PROJECT_DIR)/constraints/ocm_bank_flow.sdc
# Registers on port paths must stay within 30 ps of the mean arrival.
CLOCK_SKEW_LIMIT = 30
export CLOCK_WIRE_LAYER = M5
# Flat timing at the top reads hold 4 to 6 ps worse than the block alone, and
# the margin also covers what routing and extraction move.
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/post_grt.tcl

# DETAILED ROUTE AND FINAL
# A last repair runs on the routed and extracted design. Its hold margin leaves room for the difference between the
# flow's extraction and the sign-off's.
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 8
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_report.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_report.tcl
# The hooks write their own slack by stage, and the stock metrics cost about
# half a minute a stage.
export SKIP_REPORT_METRICS = 1
