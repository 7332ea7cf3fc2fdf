MSQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(MSQ_ROOT)/flow/common/synth.mk

# DESIGN

export DESIGN_NAME     = msq_bank
export DESIGN_NICKNAME = msq_bank

BANK_SOURCES ?= $(addprefix $(MSQ_ROOT)/rtl/,msq_clock_gate.sv msq_acc_ram.sv msq_opreg.sv msq_bank.sv)
export VERILOG_FILES = $(filter-out %/msq_clock_gate.sv,$(BANK_SOURCES)) $(MSQ_CLOCK_GATE_CELL)
export SDC_FILE      = $(MSQ_ROOT)/constraints/msq_bank_func.sdc

# MACROS

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Repair sees the slow and the fast corner at once. The register file has only a typical view, which stands in both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(MSQ_ROOT)/flow/common/wire_rc.tcl

# FLOORPLAN

export MSQ_UTILIZATION     = 52
export MSQ_WIDTH_EXCESS    = 23.3
export PRE_FLOORPLAN_TCL   = $(MSQ_ROOT)/flow/msq_bank/outline.tcl
export IO_CONSTRAINTS      = $(MSQ_ROOT)/flow/msq_bank/pins.tcl
export MACRO_PLACEMENT_TCL = $(MSQ_ROOT)/flow/msq_bank/macros.tcl
export POST_MACRO_PLACE_TCL = $(MSQ_ROOT)/flow/common/check_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(MSQ_ROOT)/flow/msq_bank/pdn.tcl
export POST_PDN_TCL        = $(MSQ_ROOT)/flow/common/check_supplies.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT

export PLACE_DENSITY         = 0.60
# The operand register array is dense in pins, so every cell keeps a site free on each side for pin access.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(MSQ_ROOT)/flow/msq_bank/global_place.tcl
# Spare cells after global placement (flow/common/spares.tcl): spares of 1.1% of the logic cells at that stage, and
# every register planned within 16 um of a group's centre, for at most 20 um once placed.
export MSQ_SPARE_SHARE = 0.011
export MSQ_SPARE_REACH = 16
# The flow passes the macro halo to the floorplan only, so the spares take their own copy.
export MSQ_SPARE_HALO = $(MACRO_PLACE_HALO)
export POST_DETAIL_PLACE_TCL = $(MSQ_ROOT)/flow/msq_bank/detail_place.tcl
export SKIP_REPORT_METRICS   = 1

# CLOCK TREE
# Port budgets count from the mean clock arrival, so the constraints are read again once the tree is built.
export MSQ_FLOW_SDC           = $(MSQ_ROOT)/constraints/msq_bank_func.sdc
export PRE_CTS_TCL            = $(MSQ_ROOT)/flow/msq_bank/clock_tree_pre.tcl
export POST_CTS_TCL           = $(MSQ_ROOT)/flow/msq_bank/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL
# Each gated subtree spans the whole array, and with double spacing its root found no room among the read multiplexers.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -apply_ndr none
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL   = $(MSQ_ROOT)/flow/msq_bank/global_route_pre.tcl

