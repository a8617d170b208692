# tdec flow settings

TDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TDEC_FLOW := $(TDEC_ROOT)/flow

# Design
export PLATFORM = asap7
export DESIGN_NAME = tdec
export DESIGN_NICKNAME = tdec
export VERILOG_FILES ?= $(sort $(wildcard $(TDEC_ROOT)/rtl/*.sv))
export SDC_FILE = $(TDEC_ROOT)/constraints/tdec_func.sdc
export TDEC_SDC = $(SDC_FILE)

# The flow times scan_en as a free input, so that shift paths get hold
# repair. Sign-off holds it low by case analysis in the functional mode and
# times it as a free input in the shift mode.
export TDEC_SCAN_EN_FREE = 1

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The idle power check also reads the typical corner, sign-off's power corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. RVT stays loaded for
# the ICGx1_ASAP7_75t_R cells and the BUFx2_ASAP7_75t_R port driver.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TDEC_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export TDEC_CLOCK_GATE = ICGx1_ASAP7_75t_R

# Floorplan
# floorplan.tcl sizes the outline again from the scan-replaced cells, so
# CORE_UTILIZATION only seeds the first one.
export CORE_UTILIZATION = 45
export TDEC_START_UTILIZATION = 0.53
export TDEC_ASPECT = 1.6

# Core fixed at RTL freeze, from the measured area of run r12
export TDEC_CORE_SIZE = 210.114 131.490
export POST_FLOORPLAN_TCL = $(TDEC_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TDEC_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TDEC_FLOW)/clock_gates.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_TAPCELL_TCL = $(TDEC_FLOW)/keepout.tcl
export PDN_TCL = $(TDEC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TDEC_FLOW)/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(TDEC_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TDEC_FLOW)/scan_stitch.tcl

# Clock tree
# Each tree is rooted in a BUFx4. BUFx12 roots doubled the leakage of the
# closed array branches in the tree trials of run r24, so post_cts.tcl sizes
# up only the slow ones. The tree builder's delay chains are replaced by
# clock_balance.tcl. Dummy loads are left out, since they toggle for nothing.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                  -root_buf BUFx4_ASAP7_75t_L -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TDEC_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TDEC_FLOW)/post_cts.tcl

# Repair hold 4 ps past zero on the calibrated global-route estimate
# (flow/grt_rc.tcl). On run r22's layout that estimate read scan shift hold
# 0.3 ps optimistic with a spread of 1.0 ps. Register, SRAM and input-port
# pins get more room in post_grt.tcl, from their own spread.
export HOLD_SLACK_MARGIN = 4

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TDEC_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TDEC_FLOW)/post_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Stop the router after 20 iterations. In r09 it reached 5 violations at the
# fourth and changed nothing from there to the seventeenth, each iteration
# taking up to 2.5 minutes.
export DETAILED_ROUTE_END_ITERATION = 20

export PRE_DETAIL_ROUTE_TCL = $(TDEC_FLOW)/pre_route.tcl

# Routed ECO, threshold swaps only, ahead of the filler cells
export PRE_FILLCELL_TCL = $(TDEC_FLOW)/eco.tcl

# Reports
# flow/check_placed.tcl reports the placed figures, and the stock metrics
# cost minutes a stage at this size.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(TDEC_FLOW)/layer_rc.tcl
