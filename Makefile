# Tabor-BFU build

TOP := tabor_bfu
BUILD_DIR ?= build
FUNCTIONS_PER_HOST ?= 8

include tools/flow.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Sources and constraints
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/tabor_bfu_func.sdc
SHIFT_SDC := constraints/tabor_bfu_shift.sdc

# Cells
# The first library read sets the time unit, so the SRAM view, which is in ns, comes last.
VT := LVT RVT
SLOW_LIBS := $(foreach vt,$(VT),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
    $(LIB_DIR)/fakeram7_64x256.lib
# The timing-driven global placement leaves a few SLVT cells, so the checks
# of the layout read SLVT as well.
LAYOUT_LIBS := $(foreach vt,$(VT) SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
    $(LIB_DIR)/fakeram7_64x256.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Cells of the layout flow's repairs, at both corners
# The oldest release of each group is the one that the platform reads.
FLOW_VT_FILES = $(foreach vt,$(VT) SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
    $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))
FLOW_SLOW_LIBS := $(call FLOW_VT_FILES,SS) $(LIB_DIR)/fakeram7_64x256.lib
FLOW_FAST_LIBS := $(call FLOW_VT_FILES,FF) $(LIB_DIR)/fakeram7_64x256.lib
# The stages from the clock tree on may use the delay cells HB1xp67 to HB4xp67
# for hold (flow/config.mk).
FLOW_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
    X*xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL
SHIFT_HOLD_MARGIN := 12
SCAN_IN_HOLD_MARGIN := 40

# Build folders
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR := $(BUILD_DIR)/flow
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/base
FLOW_LOGS := $(FLOW_DIR)/logs/asap7/$(TOP)/base
FLOW_REPORTS := $(FLOW_DIR)/reports/asap7/$(TOP)/base
CHECK_DIR := $(BUILD_DIR)/checks
EQUIV_DIR := $(BUILD_DIR)/equivalence

.PHONY: all ci ci-flow bench-sim bench-sweep bench-directed bench-sweep-faults synth floorplan place cts route gds views signoff own-checks own-check-faults handoff-faults equivalence picture \
    unit-picture unit-picture-faults clock-picture clock-picture-faults check-floorplan flow-checks instance-table instance-table-faults \
    hold-buffers hold-buffer-faults shift-hold-buffers power-classes power-classes-faults rebuffer-loads rebuffer-loads-faults \
    placement-metrics placement-metrics-faults clock-levels clock-levels-faults release-start gate-check gate-check-faults clean \
    eco-copy eco-synth eco-patch eco-layout eco-signoff eco-own-checks eco-equivalence eco-views eco-picture \
    eco-paths eco-bench-sim eco-grant-paths bench-named spare-cell-faults timing-correlation timing-correlation-faults route-slew-faults

all: place

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) $(FUNC_SDC) tools/synth.tcl tools/flow.mk
	@echo "synth: $(TOP) with FUNCTIONS_PER_HOST=$(FUNCTIONS_PER_HOST)"
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" DONT_USE_CELLS="$(DONT_USE)" \
	FUNCTIONS_PER_HOST=$(FUNCTIONS_PER_HOST) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log

# Floorplan to placement
# The flow copies the netlist and constraints into its results. Both are
# seeded here with -o so that the flow does not synthesize again, and a new
# netlist starts the flow from an empty folder.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_VARIANT=base \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(PNR_THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
    -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# Scripts of the stages after placement restart the flow only from their own stage
CTS_SOURCES := $(wildcard flow/clock_*.tcl flow/clock_*.py)
ROUTE_SOURCES := $(wildcard flow/route_*.tcl)
FINISH_SOURCES := $(wildcard flow/final_*.tcl)
FLOW_SOURCES := $(SYNTH_NETLIST) $(FUNC_SDC) \
    $(filter-out $(CTS_SOURCES) $(ROUTE_SOURCES) $(FINISH_SOURCES),$(wildcard flow/*.mk flow/*.tcl flow/*.py))

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_SOURCES)
	rm -rf $(FLOW_DIR)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) 3_3_place_gp

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) place

# Clock tree, routing and GDS
cts: $(FLOW_RESULTS)/4_cts.odb

# The tree step repairs func mode, and a second pass repairs shift-mode hold.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SOURCES) $(SHIFT_SDC)
	$(ORFS) do-cts HOLD_DELAY_CELLS=1
	@echo "shift hold: $@"
	@SHIFT_DB=$(abspath $@) SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(FLOW_SLOW_LIBS)" \
	FAST_LIBS="$(FLOW_FAST_LIBS)" DONT_USE_CELLS="$(FLOW_DONT_USE)" HOLD_SLACK_MARGIN=$(SHIFT_HOLD_MARGIN) SCAN_IN_HOLD_MARGIN=$(SCAN_IN_HOLD_MARGIN) \
	    $(PNR) flow/clock_shift_hold.tcl > $(FLOW_LOGS)/4_2_shift_hold.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_2_shift_hold.log; exit 1; }
	@grep -E '^worst slack|^shift hold:' $(FLOW_LOGS)/4_2_shift_hold.log

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_SOURCES)
	$(ORFS) do-route HOLD_DELAY_CELLS=1

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FINISH_SOURCES)
	$(ORFS) do-finish HOLD_DELAY_CELLS=1
	$(ORFS) do-gds HOLD_DELAY_CELLS=1

# Hand-off views
# The views are taken from the routed layout and the sign-off run on it, so
# they are built after the sign-off. VIEW_RUN names that run, and
# VIEW_LAYOUT_COMMIT the commit of its layout when that is not this checkout.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_RUN ?=
VIEW_LAYOUT_COMMIT ?=

# An ECO's views take the layout that its own targets built.
VIEW_DEPENDS ?= $(FLOW_RESULTS)/6_final.gds

views: $(VIEW_DEPENDS)
	@BUILD_DIR=$(BUILD_DIR) FLOW_RESULTS=$(FLOW_RESULTS) SIGNOFF_DIR=$(SIGNOFF_DIR) VIEW_DIR=$(VIEW_DIR) \
	VIEW_WORK=$(BUILD_DIR)/views_work PLATFORM_DIR=$(PLATFORM_DIR) PNR="$(PNR)" \
	VIEW_RUN="$(VIEW_RUN)" VIEW_LAYOUT_COMMIT="$(VIEW_LAYOUT_COMMIT)" bash scripts/views.sh

# Flow checks
# The flow through global placement fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
CHECK_DEF ?= $(FLOW_RESULTS)/3_3_place_gp.def
CHECK_SDC ?= $(FUNC_SDC) $(SHIFT_SDC)
CHECK_LOGS ?= $(SYNTH_DIR)/synth.log $(sort $(FLOW_LOGS)/3_3_place_gp.log $(wildcard $(FLOW_LOGS)/*.log))

ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	@$(MAKE) --no-print-directory flow-checks

flow-checks:
	@rm -rf $(CHECK_DIR)
	@mkdir -p $(CHECK_DIR)
	@echo "flow checks: $(CHECK_DEF)"
	@status=0; \
	for sdc in $(CHECK_SDC); do \
	    log=$(CHECK_DIR)/$$(basename $$sdc .sdc).log; \
	    echo "flow checks: layout and endpoints under $$sdc"; \
	    CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$$sdc CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS)" CHECK_LIBS="$(LAYOUT_LIBS)" \
	        $(PNR) scripts/check_flow.tcl > $$log 2>&1 || status=1; \
	    grep -E "^check:" $$log; \
	    grep -qE "^check: .* under " $$log || { echo "check: FAIL the check session stopped:"; tail -3 $$log; status=1; }; \
	done; \
	for log in $(CHECK_LOGS) $(CHECK_DIR)/*.log; do \
	    test -s $$log || { echo "check: FAIL log $$log is missing or empty"; status=1; continue; }; \
	    if grep -E '$(UNMATCHED_PATTERN)' $$log > $(CHECK_DIR)/unmatched.txt; then \
	        echo "check: FAIL a constraint matches nothing in $$log:"; sed 's/^/    /' $(CHECK_DIR)/unmatched.txt; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "flow checks: PASS"; else echo "flow checks: FAIL"; fi; \
	exit $$status

# Equivalence of the last netlist of the flow with the RTL
EQUIV_STAGE ?= 3_3_place_gp
EQUIV_LIBS := $(LAYOUT_LIBS)

# An ECO's check names its own RTL and synthesis hints.
EQUIV_RTL ?= $(RTL)
EQUIV_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIV_NETLIST_DEPENDS ?= $(SYNTH_NETLIST)

equivalence: $(FLOW_RESULTS)/$(EQUIV_STAGE).odb $(EQUIV_NETLIST_DEPENDS)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@cp -r $(EQUIV_SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@echo "equivalence: reference from the RTL"
	@$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@echo "equivalence: netlist of $(EQUIV_STAGE)"
	@EQUIV_ODB=$(FLOW_RESULTS)/$(EQUIV_STAGE).odb EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	    $(PNR) $(EQUIV_NETLIST_SCRIPT) > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	    sed -e "s|@LIBERTY@|[$${libs%, }]|" -e "s|@BUDGET@|$(EQUIV_TIME)|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: proving the netlist equal to the RTL"
	@cd -P $(EQUIV_DIR) && $(EQUIV) job.yaml > equivalence.log 2>&1; status=$$?; tail -15 equivalence.log; \
	    echo "equivalence: exit $$status"; exit $$status

# Pictures and floorplan checks
PICTURE_DEF ?= $(FLOW_RESULTS)/3_place.def

picture: $(FLOW_RESULTS)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PICTURE_DEF) IMAGE_FILE=$(BUILD_DIR)/$(TOP)_place.png IMAGE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
	$(PYTHON) flow/shrink_picture.py $(BUILD_DIR)/$(TOP)_place.png $(BUILD_DIR)/$(TOP)_place_small.png 3

# Placement by unit
# The units are those of the instance table, run here on the picture's
# layout. The database is not a prerequisite, so that a picture of another
# build folder's layout never starts the flow.
PICTURE_DB ?= $(FLOW_RESULTS)/3_place.odb
UNIT_PICTURE_DIR ?= $(BUILD_DIR)/unit_picture

unit-picture:
	@$(MAKE) --no-print-directory instance-table TABLE_DB=$(PICTURE_DB) TABLE_DIR=$(UNIT_PICTURE_DIR) \
	    TABLE_CTS_DB= TABLE_EXPECTED= TABLE_PLACES=$(UNIT_PICTURE_DIR)/instance_places.csv \
	    TABLE_OUTLINE=$(UNIT_PICTURE_DIR)/layout_outline.csv
	@$(PYTHON) scripts/unit_picture.py --places $(UNIT_PICTURE_DIR)/instance_places.csv \
	    --outline $(UNIT_PICTURE_DIR)/layout_outline.csv --table $(UNIT_PICTURE_DIR)/instance_table.csv \
	    --image $(UNIT_PICTURE_DIR)/$(TOP)_units.png --small $(UNIT_PICTURE_DIR)/$(TOP)_units_small.png \
	    --title "$(TOP) $(basename $(notdir $(PICTURE_DB)))" --source $(PICTURE_DB)

# The picture, on broken instance files, must fail
unit-picture-faults:
	BUILD_DIR=$(BUILD_DIR) PICTURE_DB=$(PICTURE_DB) PNR="$(PNR)" PYTHON=$(PYTHON) bash tests/run_unit_picture_faults.sh

# Clock tree by part
# As for the unit picture, the database is not a prerequisite.
CLOCK_PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_PICTURE_DIR ?= $(BUILD_DIR)/clock_picture
CLOCK_PICTURE_TITLE ?= $(TOP) $(basename $(notdir $(CLOCK_PICTURE_DB)))

clock-picture:
	@mkdir -p $(CLOCK_PICTURE_DIR)
	@CLOCK_PICTURE_DB=$(CLOCK_PICTURE_DB) CLOCK_PICTURE_CSV=$(CLOCK_PICTURE_DIR)/clock_tree.csv PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR) scripts/clock_tree_dump.tcl > $(CLOCK_PICTURE_DIR)/clock_tree_dump.log 2>&1 \
	    || { tail -20 $(CLOCK_PICTURE_DIR)/clock_tree_dump.log; exit 1; }
	@grep '^clock tree dump:' $(CLOCK_PICTURE_DIR)/clock_tree_dump.log
	@$(PYTHON) scripts/clock_picture.py --dump $(CLOCK_PICTURE_DIR)/clock_tree.csv \
	    --image $(CLOCK_PICTURE_DIR)/$(TOP)_clock.png --small $(CLOCK_PICTURE_DIR)/$(TOP)_clock_small.png \
	    --title "$(CLOCK_PICTURE_TITLE)" --source $(CLOCK_PICTURE_DB)

# The dump, on a missing or broken layout, and the picture, on a broken dump, must fail
clock-picture-faults:
	BUILD_DIR=$(BUILD_DIR) CLOCK_PICTURE_DB=$(CLOCK_PICTURE_DB) PNR="$(PNR)" PYTHON=$(PYTHON) \
	    PLATFORM_DIR=$(PLATFORM_DIR) bash tests/run_clock_picture_faults.sh

# Keep-outs hold only once the cells are legalized, so this check reads the detailed placement.
FLOORPLAN_DEF ?= $(FLOW_RESULTS)/3_place.def

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_DEF) --config flow/config.mk

# Spare cells, on broken settings and floorplans, must fail
spare-cell-faults:
	BUILD_DIR=$(BUILD_DIR) SPARE_DB=$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb PNR="$(PNR)" bash tests/run_spare_cell_faults.sh

# Placement figures for comparing floorplans
METRICS_DB ?= $(FLOW_RESULTS)/3_place.odb

placement-metrics:
	@mkdir -p $(BUILD_DIR)
	@METRICS_DB=$(METRICS_DB) $(PNR) scripts/placement_metrics.tcl > $(BUILD_DIR)/placement_metrics.log 2>&1; \
	    status=$$?; grep '^placement:' $(BUILD_DIR)/placement_metrics.log; exit $$status

placement-metrics-faults:
	BUILD_DIR=$(BUILD_DIR) METRICS_DB=$(METRICS_DB) PNR="$(PNR)" bash tests/run_placement_metrics_faults.sh

# Clock tree by level
# One corner a run, on a routed database and its SPEF, which the target does
# not build, so that another build folder's layout never starts the flow.
LEVELS_DB ?= $(FLOW_RESULTS)/6_final.odb
LEVELS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
LEVELS_CORNER ?= SS
LEVELS_DIR ?= $(BUILD_DIR)/clock_levels/$(LEVELS_CORNER)

clock-levels:
	@mkdir -p $(LEVELS_DIR)
	@echo "clock levels: $(LEVELS_DB) at $(LEVELS_CORNER)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVELS_DB=$(LEVELS_DB) LEVELS_SPEF=$(LEVELS_SPEF) LEVELS_CORNER=$(LEVELS_CORNER) \
	LEVELS_SDC=$(FUNC_SDC) LEVELS_DIR=$(LEVELS_DIR) $(PNR) scripts/clock_levels.tcl > $(LEVELS_DIR)/clock_levels.log 2>&1; \
	    status=$$?; grep -E '^levels: (region|hub|PASS|FAIL)' $(LEVELS_DIR)/clock_levels.log; \
	    grep -q '^levels: PASS' $(LEVELS_DIR)/clock_levels.log || status=1; exit $$status

# The level walk, on broken inputs, must fail
clock-levels-faults:
	BUILD_DIR=$(BUILD_DIR) LEVELS_DB=$(LEVELS_DB) LEVELS_SPEF=$(LEVELS_SPEF) PNR="$(PNR)" bash tests/run_clock_levels_faults.sh

# Placed instance table
# The databases are not prerequisites, so that the table of another build
# folder's layout never starts the flow. TABLE_EXPECTED, when set, is the
# count that the table must reach.
TABLE_DB ?= $(FLOW_RESULTS)/6_final.odb
TABLE_CTS_DB ?= $(FLOW_RESULTS)/4_1_cts.odb
TABLE_SHIFT_DB ?= $(FLOW_RESULTS)/4_cts.odb
TABLE_DIR ?= $(BUILD_DIR)/reports
TABLE_EXPECTED ?=
TABLE_PLACES ?=
TABLE_OUTLINE ?=

# TABLE_PLACES, when set, names a file that takes every placed instance with
# its unit and box, and TABLE_OUTLINE one that takes the die and core.
# The shift-mode hold stage rewrites 4_cts.odb, and 4_1_cts.odb holds the
# tree before it, so the hold buffers new in 4_cts.odb are that stage's.
instance-table:
	@mkdir -p $(TABLE_DIR)
	@echo "instance table: $(TABLE_DB)"
	@shift_list=; \
	if [ -s "$(TABLE_CTS_DB)" ] && [ -s "$(TABLE_SHIFT_DB)" ]; then \
	    NAMES_DB=$(TABLE_CTS_DB) NAMES_OUT=$(TABLE_DIR)/hold_cts.txt $(PNR) scripts/hold_names.tcl > $(TABLE_DIR)/hold_names.log 2>&1 \
	    && NAMES_DB=$(TABLE_SHIFT_DB) NAMES_OUT=$(TABLE_DIR)/hold_shift.txt $(PNR) scripts/hold_names.tcl >> $(TABLE_DIR)/hold_names.log 2>&1 \
	    || { echo "instance table: FAIL cannot list the hold buffers, see $(TABLE_DIR)/hold_names.log"; exit 1; }; \
	    grep '^hold names:' $(TABLE_DIR)/hold_names.log; \
	    LC_ALL=C comm -13 $(TABLE_DIR)/hold_cts.txt $(TABLE_DIR)/hold_shift.txt > $(TABLE_DIR)/hold_shift_stage.txt; \
	    shift_list=$(TABLE_DIR)/hold_shift_stage.txt; \
	fi; \
	TABLE_DB=$(TABLE_DB) TABLE_DIR=$(TABLE_DIR) TABLE_SHIFT_HOLDS=$$shift_list TABLE_EXPECTED=$(TABLE_EXPECTED) \
	TABLE_PLACES=$(TABLE_PLACES) TABLE_OUTLINE=$(TABLE_OUTLINE) $(PNR) scripts/instance_table.tcl > $(TABLE_DIR)/instance_table.log 2>&1; status=$$?; \
	grep '^instance table:' $(TABLE_DIR)/instance_table.log; \
	grep -q '^instance table: PASS' $(TABLE_DIR)/instance_table.log || status=1; \
	exit $$status

# The table, on broken databases, must fail
instance-table-faults:
	BUILD_DIR=$(BUILD_DIR) TABLE_DB=$(TABLE_DB) PNR="$(PNR)" bash tests/run_instance_table_faults.sh

# Func-mode hold buffers
# The func repair's buffers are those of the routed layout less the ones
# that the shift-mode stage added to 4_cts.odb. The repair after global
# routing added those missing from 4_cts.odb. HOLD_RESULTS names the flow
# results of another build folder.
HOLD_RESULTS ?= $(FLOW_RESULTS)
HOLD_DIR ?= $(BUILD_DIR)/hold_buffers
HOLD_SAMPLE := 200
HOLD_RUN = PLATFORM_DIR=$(PLATFORM_DIR) HOLD_SDC=$(FUNC_SDC) $(PNR) scripts/hold_buffers.tcl

hold-buffers:
	@rm -rf $(HOLD_DIR)
	@mkdir -p $(HOLD_DIR)
	@for stage in 4_1_cts 4_cts 6_final; do \
	    NAMES_DB=$(HOLD_RESULTS)/$$stage.odb NAMES_OUT=$(HOLD_DIR)/names_$$stage.txt \
	        $(PNR) scripts/hold_names.tcl >> $(HOLD_DIR)/names.log 2>&1 \
	        || { echo "hold buffers: FAIL cannot list the buffers of $$stage, see $(HOLD_DIR)/names.log"; exit 1; }; \
	done
	@grep '^hold names:' $(HOLD_DIR)/names.log
	@cd $(HOLD_DIR) && LC_ALL=C comm -13 names_4_1_cts.txt names_4_cts.txt > shift_stage.txt \
	    && LC_ALL=C comm -23 names_6_final.txt shift_stage.txt > func.txt \
	    && LC_ALL=C comm -23 func.txt names_4_cts.txt > route_stage.txt
	@echo "hold buffers: $$(wc -l < $(HOLD_DIR)/func.txt) func-mode buffers, $$(wc -l < $(HOLD_DIR)/route_stage.txt) of them after global routing"
	@HOLD_CORNER=FF HOLD_DB=$(HOLD_RESULTS)/4_1_cts.odb HOLD_OUT=$(HOLD_DIR)/estimated_FF \
	    HOLD_NAMES=$(HOLD_DIR)/names_4_1_cts.txt HOLD_WORST=$(HOLD_SAMPLE) \
	    $(HOLD_RUN) > $(HOLD_DIR)/estimated_FF.log 2>&1; status=$$?; \
	grep '^hold buffers:' $(HOLD_DIR)/estimated_FF.log; exit $$status
	@for corner in FF SS; do \
	    HOLD_CORNER=$$corner HOLD_DB=$(HOLD_RESULTS)/6_final.odb HOLD_SPEF=$(HOLD_RESULTS)/6_final.spef \
	    HOLD_OUT=$(HOLD_DIR)/routed_$$corner HOLD_NAMES=$(HOLD_DIR)/func.txt HOLD_LATE_NAMES=$(HOLD_DIR)/route_stage.txt \
	    HOLD_ENDPOINTS=$(HOLD_DIR)/estimated_FF/worst.txt \
	        $(HOLD_RUN) > $(HOLD_DIR)/routed_$$corner.log 2>&1; status=$$?; \
	    grep '^hold buffers:' $(HOLD_DIR)/routed_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done
	@$(PYTHON) scripts/hold_buffer_tables.py --routed-fast $(HOLD_DIR)/routed_FF --routed-slow $(HOLD_DIR)/routed_SS \
	    --estimated $(HOLD_DIR)/estimated_FF --sample $(HOLD_DIR)/estimated_FF/worst.txt \
	    --expected $$(wc -l < $(HOLD_DIR)/func.txt) --out $(HOLD_DIR)/hold_buffers.rst

# The hold buffer scripts, on broken inputs, must fail
hold-buffer-faults:
	BUILD_DIR=$(BUILD_DIR) HOLD_RESULTS=$(HOLD_RESULTS) PNR="$(PNR)" bash tests/run_hold_buffer_faults.sh

# Shift-mode hold buffers
# The shift-mode stage names its buffers shift_hold_*, and they are timed
# in shift mode on the routed layout at both corners.
SHIFT_HOLD_RESULTS ?= $(FLOW_RESULTS)
SHIFT_HOLD_DIR ?= $(BUILD_DIR)/shift_hold_buffers
SHIFT_HOLD_PATTERN := ^shift_hold_[0-9]+$$

shift-hold-buffers:
	@rm -rf $(SHIFT_HOLD_DIR)
	@mkdir -p $(SHIFT_HOLD_DIR)
	@NAMES_PATTERN='$(SHIFT_HOLD_PATTERN)' NAMES_DB=$(SHIFT_HOLD_RESULTS)/6_final.odb NAMES_OUT=$(SHIFT_HOLD_DIR)/names.txt \
	    $(PNR) scripts/hold_names.tcl > $(SHIFT_HOLD_DIR)/names.log 2>&1 \
	    || { echo "shift hold buffers: FAIL cannot list the buffers, see $(SHIFT_HOLD_DIR)/names.log"; exit 1; }
	@grep '^hold names:' $(SHIFT_HOLD_DIR)/names.log
	@for corner in FF SS; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) HOLD_SDC=$(SHIFT_SDC) HOLD_PATTERN='$(SHIFT_HOLD_PATTERN)' HOLD_CORNER=$$corner \
	    HOLD_DB=$(SHIFT_HOLD_RESULTS)/6_final.odb HOLD_SPEF=$(SHIFT_HOLD_RESULTS)/6_final.spef \
	    HOLD_OUT=$(SHIFT_HOLD_DIR)/routed_$$corner HOLD_NAMES=$(SHIFT_HOLD_DIR)/names.txt \
	        $(PNR) scripts/hold_buffers.tcl > $(SHIFT_HOLD_DIR)/routed_$$corner.log 2>&1; status=$$?; \
	    grep '^hold buffers:' $(SHIFT_HOLD_DIR)/routed_$$corner.log | grep -v region; \
	    test $$status -eq 0 || exit 1; \
	done
	@$(PYTHON) scripts/hold_groups.py --fast $(SHIFT_HOLD_DIR)/routed_FF --slow $(SHIFT_HOLD_DIR)/routed_SS \
	    --expected $$(grep -c . $(SHIFT_HOLD_DIR)/names.txt) --out $(SHIFT_HOLD_DIR)/shift_hold_buffers.rst

# Power by instance class
# The sign-off adds the assumed SRAM power of the limits file to its total,
# and no instance row holds it.
POWER_TSV ?= $(SIGNOFF_DIR)/power/instances.tsv
POWER_OUT ?= $(BUILD_DIR)/reports/power_classes.rst

power-classes:
	@mkdir -p $(dir $(POWER_OUT))
	$(PYTHON) scripts/power_classes.py --instances $(POWER_TSV) --limits signoff/$(TOP).limits.toml --out $(POWER_OUT)

# The power table, on broken inputs, must fail
power-classes-faults:
	BUILD_DIR=$(BUILD_DIR) bash tests/run_power_classes_faults.sh

# Flow against sign-off timing
# The routed database is timed at SS and FF with the flow's SPEF and with
# the sign-off's, one corner a session, and the worst slack of each path
# group is tabled beside the sign-off's own path reports.
CORRELATION_OUT ?= $(BUILD_DIR)/reports/timing_correlation.rst

timing-correlation: $(FLOW_RESULTS)/6_final.odb
	$(PYTHON) scripts/timing_correlation.py --database $(FLOW_RESULTS)/6_final.odb \
	    --flow-spef $(FLOW_RESULTS)/6_final.spef --signoff-dir $(SIGNOFF_DIR) --sdc $(FUNC_SDC) \
	    --platform $(PLATFORM_DIR) --pnr "$(PNR)" --work $(BUILD_DIR)/timing_correlation \
	    --out $(CORRELATION_OUT) --run "$(VIEW_RUN)"

# The routed slew step, on broken constraints and rules, must fail
route-slew-faults: $(FLOW_RESULTS)/5_route.odb
	BUILD_DIR=$(BUILD_DIR) FLOW_RESULTS=$(FLOW_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) PNR="$(PNR)" \
	    bash tests/run_route_slew_faults.sh

# The correlation table, on broken inputs, must fail
timing-correlation-faults:
	BUILD_DIR=$(BUILD_DIR) PNR="$(PNR)" bash tests/run_timing_correlation_faults.sh

# Rebuffering by load and source
REBUFFER_DB ?= $(FLOW_RESULTS)/6_final.odb
REBUFFER_OUT ?= $(BUILD_DIR)/reports/rebuffer_loads.tsv

rebuffer-loads:
	@mkdir -p $(dir $(REBUFFER_OUT))
	@REBUFFER_DB=$(REBUFFER_DB) REBUFFER_OUT=$(REBUFFER_OUT) $(PNR) scripts/rebuffer_loads.tcl \
	    > $(REBUFFER_OUT:.tsv=.log) 2>&1; status=$$?; \
	grep '^rebuffer loads:' $(REBUFFER_OUT:.tsv=.log); exit $$status

# The rebuffering script, on broken inputs, must fail
rebuffer-loads-faults:
	BUILD_DIR=$(BUILD_DIR) REBUFFER_DB=$(REBUFFER_DB) PNR="$(PNR)" bash tests/run_rebuffer_loads_faults.sh

# Testbench in the four-state simulator
# Runs every entry of the bench in design.json (or BENCH_DESIGN), as the sign-off
# runs them in Verilator.
BENCH_DIR ?= $(BUILD_DIR)/bench_sim
BENCH_RUN_LIST ?=
BENCH_DESIGN ?= design.json
BENCH_FILES := $(RTL) $(sort $(wildcard tb/models/*.sv)) tb/tabor_bfu_tb_pkg.sv tb/tabor_bfu_scoreboard.sv tb/tabor_bfu_tb.sv

bench-sim:
	@rm -rf $(BENCH_DIR)
	@mkdir -p $(BENCH_DIR)
	@realpath $(BENCH_FILES) > $(BENCH_DIR)/bench.f
	@if [ -n "$(BENCH_RUN_LIST)" ]; then grep -v -e '^#' -e '^$$' $(BENCH_RUN_LIST) > $(BENCH_DIR)/runs.txt; else \
	    $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN) \
	    > $(BENCH_DIR)/runs.txt; fi
	@status=0; run=0; \
	while read -r args; do \
	    run=$$((run + 1)); log=$(abspath $(BENCH_DIR))/run$$run.log; \
	    (cd $(BENCH_DIR) && timeout 600 $(SIM) -f bench.f $$args) > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "bench: PASS $$args"; else echo "bench: FAIL $$args, see $$log"; status=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$run -gt 0 || { echo "bench: FAIL no runs listed"; status=1; }; \
	exit $$status

# Random seeds of the testbench
# Every run is single-threaded and SWEEP_JOBS run side by side. BENCH_SIM
# is verilator or four-state, and F one or more of 8, 16 and 32.
# SWEEP_DESIGN names the design description to sweep, such as an ECO's copy.
SEEDS ?= 1-1000
F ?= 8
BENCH_SIM ?= verilator
SWEEP_JOBS ?= 8
SWEEP_TIMEOUT ?= 120
SWEEP_BUILD ?= $(BUILD_DIR)/bench_seeds
SWEEP_DIR ?= $(BUILD_DIR)/bench_sweep
DIRECTED_LIST ?= tests/cases/bench_seeds/directed.txt
DIRECTED_DIR ?= $(BUILD_DIR)/bench_directed
SWEEP_DESIGN ?= design.json
SWEEP = SIM="$(SIM)" $(PYTHON) scripts/bench_sweep.py --jobs $(SWEEP_JOBS) --timeout $(SWEEP_TIMEOUT) --build $(SWEEP_BUILD) \
    --design $(SWEEP_DESIGN)

bench-sweep bench-directed: SIM_THREADS = 1

bench-sweep:
	@$(SWEEP) --seeds $(SEEDS) --functions "$(F)" --simulator $(BENCH_SIM) --logs $(SWEEP_DIR)

# The listed seeds failed on release 1.0, and pass since release 1.1
bench-directed:
	@$(SWEEP) --list $(DIRECTED_LIST) --logs $(DIRECTED_DIR)

# Named runs of the queued bank request, in the four-state simulator
bench-named:
	@$(MAKE) --no-print-directory bench-sim BENCH_RUN_LIST=tests/cases/bench_runs/named.txt BENCH_DIR=$(BUILD_DIR)/bench_named

# The sweep, on broken runs and inputs, must fail
bench-sweep-faults:
	BUILD_DIR=$(BUILD_DIR) bash tests/run_bench_sweep_faults.sh

# ECOs on a released layout
# The release's RTL and bench stay as they are. An ECO's patches in
# eco/ECO_NAME/ apply to a copy under the build folder, which its sign-off
# configuration signoff/tabor_bfu_ECO_NAME.toml reads. The layout scripts
# in eco/ serve every ECO. The current layout needs no ECO, so neither make
# ci nor make signoff runs these targets. They last ran for ECO 1 at commit
# de1f075.
ECO_NAME ?= eco2
ECO_DIR := $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_RUNS := $(wildcard eco/$(ECO_NAME)/bench_runs.txt)
TB_FILES := $(sort $(wildcard tb/*.sv tb/*.rst tb/models/*.sv))

eco-copy: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(RTL) $(TB_FILES) $(ECO_PATCHES) $(ECO_RUNS) design.json scripts/eco_design.py
	@test -n "$(ECO_PATCHES)" || { echo "eco copy: FAIL no patch in eco/$(ECO_NAME)"; exit 1; }
	@echo "eco copy: $(ECO_PATCHES) on rtl/ and tb/"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || { echo "eco copy: FAIL $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC) $(if $(ECO_RUNS),--runs $(ECO_RUNS)) > $@.part
	@mv $@.part $@

# ECO synthesis
# The patched copy is synthesized with the release's script and settings.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json $(FUNC_SDC) tools/synth.tcl tools/flow.mk
	@echo "eco synth: $(TOP) from $(ECO_SRC)"
	@mkdir -p $(ECO_SYNTH_DIR)
	@SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" DONT_USE_CELLS="$(DONT_USE)" \
	FUNCTIONS_PER_HOST=$(FUNCTIONS_PER_HOST) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(ECO_SYNTH_DIR)/synth.log

# ECO patch
# The patch against the release's routed netlist is what the layout scripts
# apply. The patch against its synthesized netlist is the change's own size,
# which sets the ECO's cell goals.
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_ARGS = $(addprefix --lib ,$(LAYOUT_LIBS)) --top $(TOP) --constant scan_en=0 --constant scan_mode=0 \
    --ignore-port 'scan_out*' --vectors 4096 --seed 1 --refine-rounds 30 --prefix $(ECO_NAME)_

eco-patch: $(ECO_PATCH_DIR)/patch.tcl $(ECO_PATCH_DIR)/synth_patch.json

$(ECO_PATCH_DIR)/patch.tcl: $(FLOW_RESULTS)/6_final.v $(ECO_SYNTH_NETLIST) scripts/eco_patch.py scripts/eco_patch_tcl.py \
    scripts/eco_frozen_except.py
	@mkdir -p $(ECO_PATCH_DIR)
	@echo "eco patch: $(FLOW_RESULTS)/6_final.v against $(ECO_SYNTH_NETLIST)"
	@$(PYTHON) scripts/eco_patch.py --old $(FLOW_RESULTS)/6_final.v --new $(ECO_SYNTH_NETLIST) $(ECO_PATCH_ARGS) \
	    --out $(ECO_PATCH_DIR)/patch.json --report $(ECO_PATCH_DIR)/patch.txt
	@$(PYTHON) scripts/eco_frozen_except.py $(ECO_PATCH_DIR)/patch.json --check $(ECO_CONFIG)
	@$(PYTHON) scripts/eco_patch_tcl.py $(ECO_PATCH_DIR)/patch.json > $@.part
	@mv $@.part $@

$(ECO_PATCH_DIR)/synth_patch.json: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_patch.py
	@mkdir -p $(ECO_PATCH_DIR)
	@echo "eco patch: $(SYNTH_NETLIST) against $(ECO_SYNTH_NETLIST)"
	@$(PYTHON) scripts/eco_patch.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) $(ECO_PATCH_ARGS) \
	    --out $@ --report $(ECO_PATCH_DIR)/synth_patch.txt

include eco/settings.mk

# ECO layout
# The scripts work on the release's routed database and the sign-off's
# extraction of it, and write the ECO's database as the fill stage of a
# flow variant of its own, whose final report and GDS the flow then makes.
ECO_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/$(ECO_NAME)
ECO_LOGS := $(FLOW_DIR)/logs/asap7/$(TOP)/$(ECO_NAME)
ECO_REPORTS := $(FLOW_DIR)/reports/asap7/$(TOP)/$(ECO_NAME)
ECO_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
ECO_FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
    $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_FLOW_DIR=$(CURDIR)/flow SLOW_LIBS="$(FLOW_SLOW_LIBS)" FAST_LIBS="$(FLOW_FAST_LIBS)" \
    DONT_USE_CELLS="$(ECO_DONT_USE)" ECO_SETUP_DONT_USE="$(ECO_SETUP_DONT_USE)" HOLD_SLACK_MARGIN=$(SHIFT_HOLD_MARGIN) \
    SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_PREFIX=$(ECO_NAME)_ ECO_VT_SLACK=$(ECO_VT_SLACK) ECO_VT_ROUNDS=$(ECO_VT_ROUNDS) \
    ECO_SCAN_HOLD_CELL=$(ECO_SCAN_HOLD_CELL) ECO_SCAN_HOLD_ROUNDS=$(ECO_SCAN_HOLD_ROUNDS) ECO_PLACES=$(ECO_RESULTS)/new_cell_places.tsv \
    ECO_RESIZED=$(ECO_RESULTS)/resized_cells.tsv \
    ECO_START_DB=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(FUNC_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) \
    ECO_SPEF_SLOW=$(ECO_SPEF_DIR)/SS.spef ECO_SPEF_FAST=$(ECO_SPEF_DIR)/FF.spef ECO_PATCH_TCL=$(ECO_PATCH_DIR)/patch.tcl \
    ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) ECO_SETUP_ROUNDS=$(ECO_SETUP_ROUNDS) \
    ECO_ISOLATION_BUFFER=$(ECO_ISOLATION_BUFFER) ECO_ISOLATION_LOADS=$(ECO_ISOLATION_LOADS) ECO_AREA_PER_PERIOD=$(ECO_AREA_PER_PERIOD) \
    ECO_CHAINS_IN=$(FLOW_RESULTS)/scan_chains.tsv ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.tsv \
    ECO_CHANGED_NETS=$(ECO_RESULTS)/changed_nets.txt ECO_NEW_CELLS=$(ECO_RESULTS)/new_cells.txt \
    ECO_APPLY_DB=$(ECO_RESULTS)/eco_1_apply.odb ECO_SHIFT_DB=$(ECO_RESULTS)/eco_2_shift_hold.odb \
    ECO_ROUTE_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORTS=$(ECO_REPORTS) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6
ORFS_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=$(ECO_NAME),$(ORFS))

eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/eco_1_apply.odb: $(ECO_PATCH_DIR)/patch.tcl $(FLOW_RESULTS)/6_final.odb eco/apply.tcl eco/settings.mk
	@test -s $(ECO_SPEF_DIR)/SS.spef -a -s $(ECO_SPEF_DIR)/FF.spef || { echo "eco: FAIL no sign-off parasitics in $(ECO_SPEF_DIR)"; exit 1; }
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	@echo "eco: patch and repair into $@"
	@$(ECO_ENV) $(PNR) eco/apply.tcl > $(ECO_LOGS)/eco_1_apply.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_1_apply.log; exit 1; }
	@grep -E '^eco:|^worst slack|^tns' $(ECO_LOGS)/eco_1_apply.log

$(ECO_RESULTS)/eco_2_shift_hold.odb: $(ECO_RESULTS)/eco_1_apply.odb eco/shift_hold.tcl
	@echo "eco: shift-mode hold into $@"
	@$(ECO_ENV) $(PNR) eco/shift_hold.tcl > $(ECO_LOGS)/eco_2_shift_hold.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_2_shift_hold.log; exit 1; }
	@grep -E '^eco shift hold:|^worst slack' $(ECO_LOGS)/eco_2_shift_hold.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_2_shift_hold.odb eco/route.tcl
	@echo "eco: routing into $@"
	@$(ECO_ENV) $(PNR) eco/route.tcl > $(ECO_LOGS)/eco_3_route.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_3_route.log; exit 1; }
	@grep -E '^eco route:|DRT-0199|violations' $(ECO_LOGS)/eco_3_route.log | tail -5
	@cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report HOLD_DELAY_CELLS=1
	$(ORFS_ECO) do-gds HOLD_DELAY_CELLS=1

# ECO sign-off
# The own checks, the equivalence of the ECO's netlist with the patched RTL
# and the hand-off views all come from the ECO's database.
ECO_CONFIG := signoff/$(TOP)_$(ECO_NAME).toml
ECO_SIGNOFF_DIR := $(BUILD_DIR)/signoff/$(ECO_NAME)

eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS)

eco-own-checks: $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory own-checks FLOW_RESULTS=$(ECO_RESULTS) OWN_DEPENDS= OWN_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef \
	    OWN_WORK=$(ECO_DIR)/own_checks XPROP_RTL=$(ECO_SRC)/rtl

eco-equivalence: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory equivalence FLOW_RESULTS=$(ECO_RESULTS) EQUIV_STAGE=6_final EQUIV_SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    EQUIV_NETLIST_DEPENDS= EQUIV_RTL="$(ECO_RTL)" EQUIV_DIR=$(ECO_DIR)/equivalence

eco-views: $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory views FLOW_RESULTS=$(ECO_RESULTS) VIEW_DEPENDS= SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) VIEW_DIR=$(ECO_DIR)/views \
	    VIEW_WORK=$(ECO_DIR)/views_work

# Failing setup paths of the ECO at func SS on the sign-off's extraction
# The worst path of each endpoint group, its cells by kind and how far its
# new cells were legalized from where they were wanted, and the delay of its
# start cells against the same cells in the release.
ECO_PATHS_DIR := $(ECO_DIR)/paths
ECO_PATHS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PATHS_SDC=$(FUNC_SDC) PATHS_COUNT=5000

eco-paths: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_PATHS_DIR)
	@test -s $(ECO_SIGNOFF_DIR)/parasitics/SS.spef -a -s $(SIGNOFF_DIR)/parasitics/SS.spef \
	    || { echo "eco paths: FAIL no sign-off extraction of both layouts"; exit 1; }
	@$(ECO_PATHS_ENV) PATHS_DB=$(ECO_RESULTS)/6_final.odb PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef \
	    $(PNR) scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/paths.log 2>&1 || { tail -5 $(ECO_PATHS_DIR)/paths.log; exit 1; }
	@$(PYTHON) scripts/eco_paths.py $(ECO_PATHS_DIR)/paths.log --through-list $(ECO_PATHS_DIR)/through.txt > /dev/null
	@$(ECO_PATHS_ENV) PATHS_DB=$(FLOW_RESULTS)/6_final.odb PATHS_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef \
	    PATHS_THROUGH=$(ECO_PATHS_DIR)/through.txt $(PNR) scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/start.log 2>&1 \
	    || { tail -5 $(ECO_PATHS_DIR)/start.log; exit 1; }
	@$(PYTHON) scripts/eco_paths.py $(ECO_PATHS_DIR)/paths.log --places $(ECO_RESULTS)/new_cell_places.tsv \
	    --through-start $(ECO_PATHS_DIR)/start.log | tee $(ECO_PATHS_DIR)/paths.rst

# ECO picture
# The instance table writes the places, and its sorting into units is not
# judged here, because the ECO's cells belong to no unit's cone list.
ECO_PICTURE_DIR := $(ECO_DIR)/picture

eco-picture: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_PICTURE_DIR)
	@TABLE_DB=$(ECO_RESULTS)/6_final.odb TABLE_DIR=$(ECO_PICTURE_DIR) TABLE_SHIFT_HOLDS= TABLE_EXPECTED= \
	TABLE_PLACES=$(ECO_PICTURE_DIR)/instance_places.csv TABLE_OUTLINE=$(ECO_PICTURE_DIR)/layout_outline.csv \
	    $(PNR) scripts/instance_table.tcl > $(ECO_PICTURE_DIR)/instance_table.log 2>&1; \
	for file in instance_places.csv layout_outline.csv instance_table.csv; do \
	    test -s $(ECO_PICTURE_DIR)/$$file || { echo "eco picture: FAIL no $$file, see $(ECO_PICTURE_DIR)/instance_table.log"; exit 1; }; \
	done
	@$(PYTHON) scripts/eco_picture.py --places $(ECO_PICTURE_DIR)/instance_places.csv \
	    --outline $(ECO_PICTURE_DIR)/layout_outline.csv --table $(ECO_PICTURE_DIR)/instance_table.csv \
	    --marked $(ECO_RESULTS)/new_cells.txt --image $(ECO_PICTURE_DIR)/$(TOP)_$(ECO_NAME).png \
	    --title "$(TOP) $(ECO_NAME), its cells in red"

# Grant and steering paths of the ECO at SS, on the sign-off's extraction
eco-grant-paths: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_DIR)
	@GRANT_DB=$(ECO_RESULTS)/6_final.odb GRANT_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef GRANT_SDC=$(FUNC_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) scripts/grant_paths.tcl > $(ECO_DIR)/grant_paths.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/grant_paths.log; exit 1; }
	@grep "^grant paths" $(ECO_DIR)/grant_paths.log

# The copy's bench list in the four-state simulator
eco-bench-sim: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory bench-sim BENCH_DESIGN=$(ECO_SRC)/design.json BENCH_DIR=$(ECO_DIR)/bench_sim \
	    BENCH_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) $(sort $(wildcard $(ECO_SRC)/tb/models/*.sv)) \
	    $(addprefix $(ECO_SRC)/tb/,tabor_bfu_tb_pkg.sv tabor_bfu_scoreboard.sv tabor_bfu_tb.sv)"

# Continuous integration
SIGNOFF_CONFIG := signoff/$(TOP).toml

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci
	$(PYTHON) -m pytest -q tests/test_model.py
	$(MAKE) --no-print-directory bench-sim
	tests/run_bench_sim_faults.sh
	$(MAKE) --no-print-directory bench-directed
	$(MAKE) --no-print-directory bench-named
	$(MAKE) --no-print-directory bench-sweep-faults
	$(MAKE) --no-print-directory gate-check
	$(MAKE) --no-print-directory gate-check-faults
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory spare-cell-faults
	$(MAKE) --no-print-directory timing-correlation-faults
	$(MAKE) --no-print-directory equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DEF) --out $(BUILD_DIR)/signoff/early
	$(MAKE) --no-print-directory check-floorplan
	tests/run_flow_check_faults.sh
	tests/run_floorplan_check_faults.sh $(FLOORPLAN_DEF)

# Release 1.0 start
# The next release keeps the outline, pins and pin order of release 1.0, so
# the sign-off compares its layout with the floorplan of that release. The
# published repository carries no tags, so the release is named by its commit.
RELEASE_COMMIT := 5ac6eeb2400b9a0c78715cb9842febc3d6bf3df1
RELEASE_DIR := $(BUILD_DIR)/release-1.0
RELEASE_START := $(RELEASE_DIR)/$(TOP)_floorplan.def

release-start: $(RELEASE_START)

# Pins and outline are set in the first step of the floorplan, and the
# release's own floorplan stage writes its DEF after the power grid.
$(RELEASE_START):
	@echo "release start: floorplan of commit $(RELEASE_COMMIT)"
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/src
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)/src
	$(MAKE) --no-print-directory -C $(RELEASE_DIR)/src floorplan BUILD_DIR=build
	cp $(RELEASE_DIR)/src/build/flow/results/asap7/$(TOP)/base/2_floorplan.def $@

# Sign-off
# One whole run at a time, since it takes most of the memory. From a clean
# checkout, make signoff took 74 minutes at -j 4 (run R7, with a CI run
# beside it for part of the time), 66 of them in the sign-off command.
SIGNOFF_DIR := $(BUILD_DIR)/signoff/full
SIGNOFF_THREADS := 4
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: $(FLOW_RESULTS)/6_final.gds $(RELEASE_START)
	@status=0; \
	echo "signoff: whole run into $(SIGNOFF_DIR)"; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -D release=$(RELEASE_DIR) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory equivalence EQUIV_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed, with the verdict above"; \
	else echo "signoff: FAIL"; fi; \
	exit $$status

# Within make signoff the own checks read the sign-off's extraction, which
# has one RC set for every corner.
OWN_DEPENDS ?= $(FLOW_RESULTS)/6_final.gds

own-checks: $(OWN_DEPENDS)
	@test -f scripts/own_checks.sh || { echo "own-checks: FAIL scripts/own_checks.sh is missing"; exit 1; }
	@test -z "$(OWN_SPEF)" || test -s "$(OWN_SPEF)" || { echo "own-checks: FAIL no parasitics at $(OWN_SPEF)"; exit 1; }
	BUILD_DIR=$(BUILD_DIR) FLOW_RESULTS=$(FLOW_RESULTS) OWN_SPEF="$(OWN_SPEF)" PNR="$(PNR)" SIM="$(SIM)" bash scripts/own_checks.sh

# The own checks, each on a broken input, must fail
own-check-faults: $(FLOW_RESULTS)/6_final.gds
	@status=0; \
	BUILD_DIR=$(BUILD_DIR) FLOW_RESULTS=$(FLOW_RESULTS) PNR="$(PNR)" SIM="$(SIM)" bash tests/run_own_check_faults.sh || status=1; \
	$(MAKE) --no-print-directory gate-check-faults || status=1; \
	exit $$status

# Regional clock gates against their rules, on four bench runs
# The checker is bound into the design, so it stays out of the sign-off's bench files.
gate-check:
	BUILD_DIR=$(BUILD_DIR) SIM="$(SIM)" bash scripts/gate_check_sim.sh

# The gate check, on each of its broken RTL copies, must fail
gate-check-faults:
	BUILD_DIR=$(BUILD_DIR) SIM="$(SIM)" bash tests/run_gate_check_faults.sh

# The hand-off scripts, each on a broken input, must fail
handoff-faults: $(FLOW_RESULTS)/6_final.gds
	BUILD_DIR=$(BUILD_DIR) FLOW_RESULTS=$(FLOW_RESULTS) SIGNOFF_DIR=$(SIGNOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PNR="$(PNR)" bash tests/run_handoff_faults.sh

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(CHECK_DIR) $(EQUIV_DIR)
