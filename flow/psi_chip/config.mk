export DESIGN_NAME = psi_chip
export DESIGN_NICKNAME = psi_chip
export PLATFORM = ihp-sg13g2

export CHIP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(CHIP_FLOW_DIR)/../..)

# partition abstract and its timing views, one a corner, written by the psi_core flow
export CORE_LEF ?= $(PROJECT_DIR)/build/psi_core/views/psi_core.lef
export CORE_LIBS ?= $(PROJECT_DIR)/build/psi_core/views
export ADDITIONAL_LEFS = $(CORE_LEF)
# the partition's layout from its own flow variant
export PSI_CORE_VARIANT ?= base
export CORE_GDS ?= $(PROJECT_DIR)/build/psi_core/results/ihp-sg13g2/psi_core/$(PSI_CORE_VARIANT)/6_final.gds
export ADDITIONAL_GDS = $(CORE_GDS)
export ADDITIONAL_SLOW_LIBS = $(CORE_LIBS)/psi_core_slow.lib
export ADDITIONAL_FAST_LIBS = $(CORE_LIBS)/psi_core_fast.lib
export ADDITIONAL_TYP_LIBS = $(CORE_LIBS)/psi_core_typ.lib
export CORNERS = slow fast

export NUM_CORES ?= 4

# synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/psi_chip.v
export SDC_FILE = $(CHIP_FLOW_DIR)/constraints/psi_chip_func.sdc
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan
# die, core and first pad follow the partition's outline: see die_area.tcl
export PAD_PITCH = 112
PSI_CHIP_FLOORPLAN := $(shell tclsh $(CHIP_FLOW_DIR)/die_area.tcl $(CORE_LEF) $(CHIP_FLOW_DIR)/pads.tsv $(PAD_PITCH))
ifneq ($(words $(PSI_CHIP_FLOORPLAN)),6)
  $(error no die size from $(CORE_LEF))
endif
export DIE_AREA = 0 0 $(word 1,$(PSI_CHIP_FLOORPLAN)) $(word 1,$(PSI_CHIP_FLOORPLAN))
export CORE_AREA = $(wordlist 2,5,$(PSI_CHIP_FLOORPLAN))
export FIRST_PAD = $(word 6,$(PSI_CHIP_FLOORPLAN))
export FOOTPRINT_TCL = $(CHIP_FLOW_DIR)/footprint.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/psi_core/make_tracks.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = $(CHIP_FLOW_DIR)/pdn.tcl

# placement
# the top holds only pads and wiring, so no stage adds buffers there; timing is judged flat across both levels
export DONT_BUFFER_PORTS = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1

# routing
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(CHIP_FLOW_DIR)/detail_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# The router's antenna repair sees no gate behind the partition's pins or in the pads, whose views carry
# no antenna areas, and its placement check takes the result routes' special wiring over their diodes
# for a blockage, so the diodes are placed by the global-route hook instead.
export SKIP_ANTENNA_REPAIR = 1
# decap cells break the kit's Metal1 spacing rule M1.b, so the channel rows are filled with plain fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
