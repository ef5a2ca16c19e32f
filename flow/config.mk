# ORFS configuration of baq_rc

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR := $(PROJECT_DIR)/build

# Design
export DESIGN_NAME = baq_rc
export DESIGN_NICKNAME ?= baq_rc
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/baq_rc_func.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# Macro arrangement (flow/arrangement_NAME.tcl), one per flow variant
export ARRANGEMENT ?= bands
export FLOW_VARIANT ?= $(ARRANGEMENT)

# Kit views
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
GRADE_DIR = $(BUILD_DIR)/grade
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Long-life Liberty copies (build/grade) when the grade script has made them, else the kit's views
grade_or_kit = $(firstword $(wildcard $(GRADE_DIR)/$(1)) $(2))
SLOW_CELLS_LIB = $(call grade_or_kit,sky130_fd_sc_hd__ss_100C_1v60.lib,$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib)
FAST_CELLS_LIB = $(call grade_or_kit,sky130_fd_sc_hd__ff_n40C_1v95.lib,$(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib)
sram_lib = $(call grade_or_kit,$(1)__$(2).lib,$(SRAM_DIR)/lib/$(1)_TT_1p8V_25C.lib)

# Placement and later stages read copies of the SRAM views without the 0.04 ns limit on address and
# mask pins, which stops repair_design at the slow corner (flow/sram_liberty.py)
flow_sram_lib = $(BUILD_DIR)/flow/lib/$(1)__$(2).lib

# Setup closes at ss_100C_1v60, hold at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELLS_LIB) $(foreach sram,$(SRAMS),$(call flow_sram_lib,$(sram),ss_100C_1v60))
export FAST_LIB_FILES = $(FAST_CELLS_LIB) $(foreach sram,$(SRAMS),$(call flow_sram_lib,$(sram),ff_n40C_1v95))

# Synthesis reads the grade's slow views
override export LIB_FILES = $(SLOW_CELLS_LIB) $(foreach sram,$(SRAMS),$(call sram_lib,$(sram),ss_100C_1v60))

# SRAM LEFs with antenna gate area on their inputs, made by flow/antenna_lef.py
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(BUILD_DIR)/flow/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Synthesis for the 12.5 ns clock at the slow corner
export ABC_AREA = 1
export ADDER_MAP_FILE :=
# -nofsm keeps every register in the RTL's own encoding: Yosys re-encoded the engines' 2-bit shift
# registers as state machines whose bits took the names shift[1] and shift[2], and sign-off's RTL
# comparison then matched them by name to the RTL's binary bits and found 132 registers that read them
# differing
export SYNTH_ARGS = -noabc -booth -nofsm
export SYNTH_HIERARCHICAL = 0

# Floorplan: the outline is computed from the netlist in PRE_FLOORPLAN_TCL
export CORE_UTILIZATION_TARGET = 44
export CORE_ASPECT = 1.4
export KEEPOUT_WIDTH_FRACTION = 0.20
export KEEPOUT_HEIGHT_FRACTION = 0.25
export MACRO_CHANNEL = 96.6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/macro_cells.tcl

# Routing layers: signals on met1 to met4, met5 for supply only
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_settings.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/after_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_settings.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_settings.tcl
export SCAN_CHAINS_CORE = 15
export SCAN_CHAINS_HCLK = 1
export SCAN_CHAIN_MAX = 600

# Timing repair
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
include $(FLOW_DIR)/config_route.mk
