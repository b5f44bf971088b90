FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

include $(REPO_DIR)/tools/tools.mk
include $(FLOW_DIR)/parts.mk

# design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = $(PART)
export DESIGN_NICKNAME = $(PART)
export VERILOG_FILES ?= $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export SDC_FILE ?= $(REPO_DIR)/constraints/cru_chip_func.sdc
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/$(DESIGN_NAME).v
export OPENROAD_EXE = $(PLACE_ROUTE_EXE)
export NUM_CORES = 8

# memories
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# pads and bond pads, read here rather than by the platform so that the flow reads its own copy of
# the bond pad's view (flow/floorplan/bondpad_lef.py)
export LOAD_ADDITIONAL_FILES = 0
IO_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BONDPAD_LEF := $(WORK_HOME)/objects/ihp-sg13g2/bondpad_70x70.lef
$(shell mkdir -p $(dir $(BONDPAD_LEF)) && python3 $(FLOW_DIR)/floorplan/bondpad_lef.py $(IO_DIR)/lef/bondpad_70x70.lef $(BONDPAD_LEF))
export ADDITIONAL_LEFS += $(IO_DIR)/lef/sg13g2_io.lef $(BONDPAD_LEF)
export ADDITIONAL_TYP_LIBS += $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_SLOW_LIBS += $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS += $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_GDS += $(IO_DIR)/gds/sg13g2_io.gds $(IO_DIR)/gds/bondpad_70x70.gds

# corners
export CORNERS = slow fast

# cells
export DONT_USE_CELLS = sg13g2_IOPad*
export SYNTH_DONT_USE_CELLS = sg13g2_sdf*
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan/padring.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan/padring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/floorplan/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl
export PDN_TCL = $(FLOW_DIR)/floorplan/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan/pad_straps.tcl
export DONT_BUFFER_PORTS = 1
# design repair's margin on each slew limit, in percent (flow/parts.mk, flow/layout.sdc)
export SLEW_MARGIN = $(PART_SLEW_MARGIN)
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 0 0

# place
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export OR_SEED = 7
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/scan_stitch.tcl

# route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
