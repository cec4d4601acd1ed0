# Tabor-BFU flow configuration

export DESIGN_NAME = tabor_bfu
export PLATFORM = asap7

DESIGN_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(DESIGN_FLOW_DIR)/..)
export DESIGN_FLOW_DIR

# Design inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/tabor_bfu.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tabor_bfu_func.sdc
# The flow drops SDC_FILE after placement, and the clock tree step reads the
# constraints again, so they are kept under a second name.
export FUNC_SDC_FILE := $(SDC_FILE)

# Libraries
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SLVT is read for the clock cells, which are swapped to it after the tree
# is built. DONT_USE_CELLS bars it, but the floorplan's timing repair swaps
# threshold voltages regardless. Global placement left five SLVT cells off
# the clock paths in run R5, and two of them stay in its routed layout.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# The platform assigns DONT_USE_CELLS after this file is read, so the list
# is set with override. DFFHQx4 is barred because it has no scan twin, and
# the scan flops are left free so that repair can size them.
# From the clock tree on, the hold repairs may use the delay cells HB1xp67
# to HB4xp67, which the *xp* pattern would bar. Each gives the delay of two
# or three small buffers, so the hold repairs place fewer cells. The stages
# up to placement keep the full bar, which leaves release 1.1's placement.
XP_CELLS = *xp*_ASAP7*
ifeq ($(HOLD_DELAY_CELLS),1)
XP_CELLS = A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
endif
override export DONT_USE_CELLS = *x1p*_ASAP7* $(XP_CELLS) ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# Floorplan
export FLOORPLAN_UTILIZATION = 47
export FLOORPLAN_ASPECT_RATIO = 1.2
export FLOORPLAN_MARGIN = 2.16
# Core fixed at RTL freeze, from the frozen netlist at 47% utilization
export FLOORPLAN_CORE_SIZE = 223.560 268.380
export PRE_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_FLOW_DIR)/pins.tcl

# Macros and keep-outs
# The pin-face halo fills the macro block's 72 um beside the two macros
# (2 x 33.25 um). The row halo is half the channel, so that the channels
# between bank rows keep no rows.
export MACRO_BLOCK_X = 25 97
export MACRO_CHANNEL = 7.0
export MACRO_PLACE_HALO = 2.75 3.5
export MACRO_PLACEMENT_TCL = $(DESIGN_FLOW_DIR)/macros.tcl

# Taps and power grid
export TAP_DISTANCE = 25
export TAPCELL_TCL = $(DESIGN_FLOW_DIR)/taps.tcl
export PDN_TCL = $(DESIGN_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_FLOW_DIR)/save_floorplan.tcl

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_FLOW_DIR)/save_global_place.tcl
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_L
export CLOCK_PORTS = clk_core clk_pcie clk_reg scan_clk
export POST_DETAIL_PLACE_TCL = $(DESIGN_FLOW_DIR)/place_report.tcl

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
# One trunk stage from beside the core mux to the hub. The wire's delay is
# most of the stage, and a buffer halfway added as much as it saved.
export CLOCK_TRUNK_SPACING = 160
# The buffer region's sinks lie on both sides of the macro block. At the tree
# builder's default spacing its tree took four levels (run R7), at 150 um three.
export CTS_BUF_DISTANCE = 150
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 60
# Sizes of the regional gates, and of the ungated branch's root and the
# balancing stages, strongest first. The gates are built with the first.
# The smallest sizes let a branch that lags by less than a stage catch up.
export CLOCK_GATE_BUILD = ICGx8DC_ASAP7_75t_SL
export CLOCK_GATE_SIZES = ICGx8DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL \
    ICGx4DC_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx3_ASAP7_75t_SL \
    ICGx2p67DC_ASAP7_75t_SL ICGx2_ASAP7_75t_SL
export CLOCK_FREE_ROOT_SIZES = BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
    BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
export CLOCK_BALANCE_PASSES = 4
export PRE_CTS_TCL = $(DESIGN_FLOW_DIR)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_FLOW_DIR)/clock_finish.tcl

# Timing repair
# Slews are repaired to 10% under the Liberty limit. Routing added up to 6%
# to a long scan link, which then read 0.2 ps over the limit in sign-off.
export SLEW_MARGIN = 10
# The repair times the built tree, so skew between regions needs no margin.
# Routed parasitics moved hold by up to 6 ps against the placement estimate
# in run R4, and the SRAM's typical-only hold check may need 5 ps more.
export HOLD_SLACK_MARGIN = 12

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets above the leaves, the trunk among them, take M6 and M7
export MIN_CLK_ROUTING_LAYER = M6

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_FLOW_DIR)/supply_rc.tcl
