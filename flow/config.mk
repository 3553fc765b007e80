# Ukdahl-BPM flow settings

export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = bpm
export PLATFORM = sky130hd

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export BPM_SDC = $(SDC_FILE)

# Synthesis
# ABC's delay script, no adder map and no early ABC pass, with Booth multipliers and Brent-Kung adders
# in place of the stock Kogge-Stone carry, as judged in runs/synthesis.rst
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_OPERATIONS_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 13333

# SRAM views, copied at run time by the project Makefile
export VIEW_DIR = $(PROJECT_DIR)/build/bpm/views
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(VIEW_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(VIEW_DIR)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# Corners: the SRAMs have only a typical view, derated in the SDC
export CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Floorplan
# Core 3493.24 x 2184.16 um (7594 sites by 803 rows), 1.6:1, sized in runs/floorplan.rst
export DIE_AREA = 0 0 3513.24 2204.16
export CORE_AREA = 10 10 3503.24 2194.16
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/check_macros.tcl
export PRE_TAPCELL_TCL = $(PROJECT_DIR)/flow/blockages.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_supply.tcl

# Placement
export PLATFORM_TCL = $(PROJECT_DIR)/flow/strict_sdc.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PLACE_DENSITY = 0.55
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/keep_buffers.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/prepare_repair.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/check_place.tcl

# Routing
export MAX_ROUTING_LAYER = met4

# Clock tree, routing and finishing
include $(PROJECT_DIR)/flow/back_end.mk
