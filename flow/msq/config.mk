export MSQ_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export MSQ_ROOT := $(abspath $(MSQ_FLOW)/../..)
include $(MSQ_ROOT)/flow/common/synth.mk

export DESIGN_NAME = msq
export DESIGN_NICKNAME = msq

# BANK VIEWS
# The bank is a hardened block here. Its abstract comes from the bank's own
# flow, and a run may point these at other views on make's command line.
BANK_RESULTS ?= $(MSQ_ROOT)/build/flow/msq_bank/results/asap7/msq_bank/base
export BANK_LEF ?= $(BANK_RESULTS)/msq_bank.lef
export BANK_LIB_SLOW ?= $(BANK_RESULTS)/msq_bank_slow.lib
export BANK_LIB_TYP ?= $(BANK_RESULTS)/msq_bank_typ.lib
export BANK_LIB_FAST ?= $(BANK_RESULTS)/msq_bank_fast.lib

export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_GDS = $(BANK_RESULTS)/6_final.gds
# The kit's register file inside the bank has no layout.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_LIBS = $(BANK_LIB_SLOW)

# CORNERS
# Repair sees the slow and the fast corner at once, each with the bank's own view.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(BANK_LIB_TYP)
export LAYER_PARASITICS_FILE = $(MSQ_ROOT)/flow/common/wire_rc.tcl

# SYNTHESIS
# The bank's own modules stay out, since the top sees msq_bank by its
# Liberty view, and the clock gate is replaced by its cell-based twin.
RTL_LEFT_OUT = msq_bank.sv msq_acc_ram.sv msq_opreg.sv msq_clock_gate.sv
RTL_LIST := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MSQ_ROOT)/designs/msq.json)
export VERILOG_FILES ?= $(addprefix $(MSQ_ROOT)/,$(filter-out $(addprefix rtl/,$(RTL_LEFT_OUT)),$(RTL_LIST))) $(MSQ_CLOCK_GATE_CELL)
export SDC_FILE ?= $(MSQ_ROOT)/constraints/msq_func.sdc

# Only the front end keeps its hierarchy, so that its cells can be fenced.
# Everything else is flattened into the top.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export MSQ_FENCED_MODULES = msq_ins_if msq_decode msq_rename msq_commit msq_issue
export SYNTH_CANONICALIZE_TCL = $(MSQ_FLOW)/synth_keep.tcl

# FLOORPLAN
# Bank columns stand on a pitch of bank width plus channel, kept on 0.432 um
# (the common multiple of the site and the M3 and M5 pitches, so that the
# banks' pins stay on the top's tracks) and as wide as the 12 um channel
# allows. The 2:1 outline then sets the height, and the spine takes the rows
# between the two bank rows.
export MSQ_CHANNEL_MAX = 12.0
export MSQ_COLUMN_GRID = 0.432
BANK_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(BANK_LEF) 2>/dev/null)
export DIE_AREA := $(shell echo $(BANK_SIZE) $(MSQ_CHANNEL_MAX) $(MSQ_COLUMN_GRID) | awk 'NF == 4 { \
  pitch = int(($$1 + $$3) / $$4) * $$4; width = 3 * pitch + $$1; \
  spine = int((width / 2 - 2 * $$2) / 0.27 + 0.5) * 0.27; \
  printf "0 0 %.3f %.3f", width, 2 * $$2 + spine }')

# The core stops a row short of the north and south edges, where the outer
# rails of the channel rows would otherwise lie half outside the die.
export CORE_AREA := $(shell echo $(DIE_AREA) | awk 'NF == 4 {printf "0 0.27 %.3f %.3f", $$3, $$4 - 0.27}')

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(MSQ_FLOW)/fastroute.tcl

# Every flop becomes a scan flop except the reset synchronizers and the
# flops that capture a crossing, which the crossing constraints name.
export POST_FLOORPLAN_TCL = $(MSQ_FLOW)/scan_swap.tcl
export MSQ_SCAN_EXCLUDE = u_ring.u_holding_sync.meta* u_ring.u_request_sync.meta* u_ring.u_acknowledge_sync.meta* u_ring.snapshot_ring*

export MACRO_PLACEMENT_TCL = $(MSQ_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_TAPCELL_TCL = $(MSQ_FLOW)/tapcell.tcl
export POST_MACRO_PLACE_TCL = $(MSQ_FLOW)/fence.tcl
# The fence is sized below the 50% that its cells may reach after the tree and
# repair, which add buffers inside it once it is removed.
export MSQ_FENCE_UTILIZATION = 0.47

export PDN_TCL = $(MSQ_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MSQ_FLOW)/pins.tcl

# PLACEMENT
# The placer's congestion estimate counts the banks' blocked layers as
# overflow over most of the die, so routability mode only costs time here.
# The spine's congestion is judged by global routing instead.
# The target density is the spine's density target outside the fence, so that
# no part of the spine is packed far above its average.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_GLOBAL_PLACE_TCL = $(MSQ_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(MSQ_FLOW)/global_place.tcl
# Spare cells after global placement (flow/common/spares.tcl): spares of 1.1% of the logic cells at that stage, and
# every register planned within 16 um of a group's centre, for at most 20 um once placed.
export MSQ_SPARE_SHARE = 0.011
export MSQ_SPARE_REACH = 16
# The flow passes the macro halo to the floorplan only, so the spares take their own copy.
export MSQ_SPARE_HALO = $(MACRO_PLACE_HALO)
export PRE_DETAIL_PLACE_TCL = $(MSQ_FLOW)/detail_place.tcl

# Scan enable stays a timed input in the flow, so that shift paths get
# hold repair. Sign-off's modes hold it by case analysis.
export MSQ_SCAN_EN_FREE = 1

# The stock metrics report times every stage again and adds minutes a stage.
export SKIP_REPORT_METRICS = 1


# CLOCK TREE
# The tree is built for the top's registers and clock gates. The banks' clock
# pins are fed from the trunk after it, early by the bank's own insertion.
# The trunk from the pin has its buffers in place before the tree is built,
# and the port budgets count from the mean arrival once it is.
export MSQ_FLOW_SDC           = $(MSQ_ROOT)/constraints/msq_func.sdc
export PRE_CTS_TCL            = $(MSQ_FLOW)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(MSQ_FLOW)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -apply_ndr none
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL   = $(MSQ_FLOW)/global_route_pre.tcl
export GLOBAL_ROUTE_ARGS      = -use_cugr -allow_congestion -verbose
# Repair at global route reroutes incrementally, which is not tried with
# CUGR here. Timing is repaired after the tree and in the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL   = $(MSQ_FLOW)/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL  = $(MSQ_FLOW)/detail_route_post.tcl
# After a dozen passes the router's violations fell by a few a pass, most of them where the array pins' wires
# meet the banks' edge, so it stops there and the ECO stage follows.
export DETAILED_ROUTE_END_ITERATION = 12

# FINISH
# The final report's own drop analysis stops on the unconnected M1 rail stubs beside the bank rows
# (PSM-0069), and sign-off measures the drop from the real supply pins, so the report skips it.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
