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
# From the clock tree on, the repairs may use the delay cells HB1xp67 to
# HB4xp67, which the *xp* pattern would bar. Each gives the delay of two or
# three small buffers, so the hold repairs place fewer cells. The stages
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

# Spare cells
# One group is the patch of ECO 1 on release 1.2 in small: its 2,109 cells
# shared over 14 places, with two buffers for isolation. A group every 10 um
# puts one within 7.1 um of every point of the rows (section Spare cells of
# the specification).
export SPARE_CELL_MIX = SDFHx1_ASAP7_75t_R:1 INVx1_ASAP7_75t_R:3 BUFx3_ASAP7_75t_R:2 \
    AO32x1_ASAP7_75t_R:3 AO21x1_ASAP7_75t_R:1 AO33x2_ASAP7_75t_R:1 OA33x2_ASAP7_75t_R:1 \
    AO221x1_ASAP7_75t_R:1 AND2x2_ASAP7_75t_R:1 OR3x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1
export SPARE_PITCH_X = 10
export SPARE_PITCH_Y = 10
export SPARE_MAX_DISTANCE = 8

# Placement
# HOST_BANDS = 1 fences each host's reader and credit FIFO into the band
# beside its pins. The bands start 35 um east of the macro block, which
# leaves the bank faces and u_admit a column beside the hub. The fenced
# layouts of release 1.4 did not route yet (record Release 1.4 layout), so
# the bands are off by default and the hosts are placed freely.
export HOST_BANDS ?= 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_FLOW_DIR)/regions.tcl
export HOST_BAND_GAP = 35
# Without bands the return registers stand in a strip 8 um wide along the
# macro block's east face, which their 2,072 flip-flops (760 um2) fill to 35%.
export RETURN_FACE_WIDTH = 8
# The return registers stand in a spine down the middle of the bands, 6 um
# wide, which their 2,072 flip-flops (760 um2) fill to 47%.
export RETURN_SPINE_WIDTH = 6
# Buffers that the repairs add join the band of their loads before each
# legalization, in this stage and in the clock tree and routing stages.
export PRE_DETAIL_PLACE_TCL = $(DESIGN_FLOW_DIR)/region_members.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/region_members.tcl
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
# One trunk stage from beside the core mux to the hub. Three stages at the
# minimum wire width were slower (run R7), and two on wide wires were not tried.
export CLOCK_TRUNK_SPACING = 160
# Longest stage of every tree. The buffer region's sinks lie on both sides of
# the macro block, and at the tree builder's default its tree took four
# levels on release 1.1's placement (run R7), at 150 um three. Another
# placement can give four again.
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

# Routed slews
# After detailed routing, a cell that drives a pin over its slew limit on
# the routed extraction takes the faster master of its footprint in place
# (run R17's sign-off found one delay cell's output 6 ps over its limit).
export POST_DETAIL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/route_slew.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets above the leaves, the trunk among them, take M6 and M7
export MIN_CLK_ROUTING_LAYER = M6

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_FLOW_DIR)/supply_rc.tcl
