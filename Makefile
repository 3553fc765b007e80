# Ukdahl-BPM build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := $(PROJECT_DIR)/build/bpm
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
# Routing and finishing run on more threads; each count is fixed, so runs repeat exactly
ROUTE_CORES ?= 12

export PROJECT_DIR FLOW_HOME PDK_ROOT

# Run-time copies of the SRAM views
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEW_DIR := $(PROJECT_DIR)/build/bpm/views
SRAM_LEFS := $(SRAMS:%=$(VIEW_DIR)/%.lef)
SRAM_LIBS := $(SRAMS:%=$(VIEW_DIR)/%_TT_1p8V_25C.lib)

# Synthesis maps with the slow corner, the one that sets the clock
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_DIR)/flow/stages.mk \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) \
	LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)"

ORFS_ROUTE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_DIR)/flow/stages.mk \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) NUM_CORES=$(ROUTE_CORES) \
	LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)"

RESULTS_DIR := $(BUILD_DIR)/results/sky130hd/bpm/base

# Landing checks place in a work folder of their own, without timing-driven global placement
CI_BUILD_DIR := $(PROJECT_DIR)/build/ci/flow
CI_RESULTS_DIR := $(CI_BUILD_DIR)/results/sky130hd/bpm/base
ORFS_CI := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_DIR)/flow/stages.mk \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(CI_BUILD_DIR) NUM_CORES=$(NUM_CORES) \
	LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)" GPL_TIMING_DRIVEN=0

# A flow stage between content-based dates: unchanged inputs get back their recorded dates first
define flow_stage
cd $(PROJECT_DIR) && python3 scripts/settle_dates.py settle
$(1)
cd $(PROJECT_DIR) && python3 scripts/settle_dates.py record
endef

.PHONY: views synth floorplan place cts grt route final gds ci-place ci-check-floorplan check-floorplan check-floorplan-spoiled placement-image layout-image clean-flow \
	bench four-state check-sram-drivers scan-shift check-clocks signoff eco

views: $(SRAM_LEFS) $(SRAM_LIBS)

# Give every SRAM input a gate area, which the kit's LEF lacks, so antenna repair sees its nets
# The kit's SPICE netlists give 0.60 um2 of gate on each data, address and control pin (a flop's D input, nfet
# 1.0 x 0.15 and pfet 3.0 x 0.15 um) and 0.222 um2 on each clock pin. 0.06 is below both, so ratios come out high.
$(VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Drop the 0.04 ns pin slew limit, which stops repair at the slow corner; the SDC sets the limit instead
$(VIEW_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

synth: views
	$(call flow_stage,$(ORFS) synth)

floorplan: views
	$(call flow_stage,$(ORFS) floorplan)

place: views
	$(call flow_stage,$(ORFS) place)

# Placement for the landing checks
ci-place: views
	$(ORFS_CI) $(CI_RESULTS_DIR)/3_place.odb

ci-check-floorplan: ci-place
	cd $(PROJECT_DIR) && FLOORPLAN_ODB=$(CI_RESULTS_DIR)/3_place.odb \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

check-floorplan: place
	cd $(PROJECT_DIR) && openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Spoil a copy of the placed database and require the floorplan check to fail on it
check-floorplan-spoiled: place
	cd $(PROJECT_DIR) && SPOILED_ODB=$(BUILD_DIR)/spoiled.odb openroad -exit -no_init scripts/spoil_floorplan.tcl
	cd $(PROJECT_DIR) && ! FLOORPLAN_ODB=$(BUILD_DIR)/spoiled.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Pictures, cut to 32 colors to keep them small
placement-image: place
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init scripts/placement_image.tcl
	cd $(PROJECT_DIR) && convert runs/place.png -colors 32 PNG8:runs/place.png

layout-image: final
	cd $(PROJECT_DIR) && LAYOUT_ROUTED=1 PLACEMENT_ODB=$(RESULTS_DIR)/6_final.odb PLACEMENT_PNG=runs/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init scripts/placement_image.tcl
	cd $(PROJECT_DIR) && convert runs/layout.png -colors 32 PNG8:runs/layout.png

clean-flow:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects

# Clock tree, routing and GDS
cts: place
	$(call flow_stage,$(ORFS) cts)

grt: cts
	$(call flow_stage,$(ORFS_ROUTE) grt)

route: grt
	$(call flow_stage,$(ORFS_ROUTE) route)

final: eco
	$(call flow_stage,$(ORFS_ROUTE) $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.sdc)
	$(MAKE) --no-print-directory gds

# Stream the GDS only when the finished layout changed
# The flow's own GDS rule depends on a phony tool check, so it would stream again on every call.
gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(SRAM_LEFS)
	$(call flow_stage,$(ORFS_ROUTE) do-gds)

# Hand-off views from the routed database, read back and checked
# HANDOFF_ODB, HANDOFF_GDS (none to leave it out) and HANDOFF_PARASITICS (placement for estimates) serve
# trials on an earlier database; CHECK_VIEWS_ARGS then takes --skip-gds and --estimated.
.PHONY: handoff check-views-spoiled
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
CHECK_VIEWS_ARGS ?=

handoff: final
	cd $(PROJECT_DIR) && HANDOFF_DIR=$(HANDOFF_DIR) NUM_CORES=$(NUM_CORES) bash scripts/handoff.sh
	cd $(PROJECT_DIR) && python3 scripts/check_views.py $(CHECK_VIEWS_ARGS) $(HANDOFF_DIR)

# Spoil a copy of the views and require the check to fail on it
check-views-spoiled:
	cd $(PROJECT_DIR) && python3 scripts/check_views.py --spoiled $(CHECK_VIEWS_ARGS) $(HANDOFF_DIR)

# Timing and electrical ECO on the routed database
# The stage between routing and finishing. It reads the detailed router's database with its fillers
# (5_3_fillcell.odb), so it can run again from the same start, and writes its result over the flow's
# copy of it, 5_route.odb, from which the finishing stage makes 6_final.odb and the GDS. It is redone
# when that database or its scripts change (dates settled by content). Its record, build/bpm/eco/result,
# lists each round and any round that failed; the sign-off steps fail on a failed round.
# Three rounds by default, 30 to 90 minutes each (runs/eco_3.rst): each round's repeaters, trims,
# upsized drivers and hold buffers are placed on estimates, and only the next round sees them
# extracted; on closure run 3 the second and last round left 7 slew pins behind its own hold and
# repeater buffers.
ECO_INPUT ?= $(RESULTS_DIR)/5_3_fillcell.odb
ECO_INPUT_DRC ?= $(BUILD_DIR)/reports/sky130hd/bpm/base/5_route_drc.rpt
ECO_OUTPUT ?= $(RESULTS_DIR)/5_route.odb
ECO_DIR ?= $(BUILD_DIR)/eco
ECO_ROUNDS ?= 3

eco: route
	$(call flow_stage,$(MAKE) --no-print-directory $(ECO_DIR)/result)

$(ECO_DIR)/result: $(ECO_INPUT) $(ECO_INPUT_DRC) $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/flow/eco_round.tcl \
		$(PROJECT_DIR)/flow/eco_clocks.tcl $(PROJECT_DIR)/flow/eco_upsize.tcl \
		$(PROJECT_DIR)/flow/strict_sdc.tcl $(PROJECT_DIR)/flow/route_global_setup.tcl $(wildcard $(PROJECT_DIR)/constraints/*)
	cd $(PROJECT_DIR) && ECO_INPUT=$(ECO_INPUT) ECO_INPUT_DRC=$(ECO_INPUT_DRC) ECO_OUTPUT=$(ECO_OUTPUT) ECO_DIR=$(ECO_DIR) \
		ECO_ROUNDS=$(ECO_ROUNDS) ECO_THREADS=$(ROUTE_CORES) BPM_SDC=$(PROJECT_DIR)/constraints/func.sdc \
		SRAM_LIBS="$(SRAM_LIBS)" tclsh flow/eco.tcl

# Project checks
bench:
	cd $(PROJECT_DIR) && bash tb/run.sh

four-state:
	cd $(PROJECT_DIR) && bash scripts/four_state.sh rtl

check-sram-drivers:
	cd $(PROJECT_DIR) && yosys -q -c scripts/check_sram_drivers.tcl

scan-shift: place
	cd $(PROJECT_DIR) && bash scripts/scan_shift.sh

check-clocks: final
	cd $(PROJECT_DIR) && openroad -exit -no_init scripts/check_clocks.tcl

# Whole sign-off: every stage to GDS, then the sign-off command and the project's own checks
signoff: final
	cd $(PROJECT_DIR) && ROUTE_CORES=$(ROUTE_CORES) NUM_CORES=$(NUM_CORES) bash scripts/signoff_all.sh
