export DESIGN_NAME = psi_core
export DESIGN_NICKNAME = psi_core
export PLATFORM = ihp-sg13g2

export PSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PSI_FLOW := $(PSI_ROOT)/flow/psi_core

export VERILOG_FILES ?= $(filter-out %/psi_chip.v,$(sort $(wildcard $(PSI_ROOT)/rtl/*.v)))
export SDC_FILE ?= $(PSI_FLOW)/constraints/psi_core_flow.sdc

# the flow drops SDC_FILE after synthesis; the hook after the clock tree reads it again
export PSI_SDC_FILE := $(SDC_FILE)

export NUM_CORES ?= 8
export OR_SEED ?= 7

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# synthesis maps against the slow corner, which sets the clock
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# the memories and the clock gate have no Liberty function, so Yosys would read them as empty
# whiteboxes and drop them together with every register behind a gate
export SYNTH_BLACKBOXES = $(SRAMS) sg13g2_slgcp_1
# flat, so that instance names keep the dotted form that the constraints and sign-off use
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1

# the pads' Liberty is not loaded for a partition, but an input pad must never serve as a buffer
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
  sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
  sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA

# floorplan
# the outline frozen with the RTL: 52% utilization of cells after placement repair and memories
# (709,472 and 769,187 um2), in whole sites (0.48 um) and rows (3.78 um), so that the memories
# are flush with the core and the die edge alike
export DIE_AREA = 0 0 1686.24 1685.88
export CORE_AREA = 0 0 1686.24 1685.88
export MAKE_TRACKS = $(PSI_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(PSI_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PSI_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PSI_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PSI_FLOW)/pins.tcl
export TAPCELL_TCL = $(PSI_FLOW)/keepout.tcl
export PDN_TCL = $(PSI_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PSI_FLOW)/check_grid.tcl

# macro keep-out on every side, in um
export PSI_MACRO_HALO = 20

# placement
export PLACE_DENSITY = 0.60
# extracted capacitance read up to 20% above the placement estimate on high-fanout nets (run r06)
export CAP_MARGIN = 20
# placement is not timing driven, because the scan enable and chains are connected only after it
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PSI_FLOW)/post_global_place.tcl
export PSI_SCAN_CHAINS = 8

# clock tree
# the kit's fanout limit of 8 binds the tree too, at the leaves and along the root
export CTS_CLUSTER_SIZE = 8
# 200 um took 0.25 ns off the insertion delay but left one root buffer driving 32 (run r06); clock_fanout.tcl
# now splits such a net, and at 200 um the tree of r10's placement came out 0.21 ns earlier than at 100 um
export CTS_BUF_DISTANCE = 200
# latest flip-flops within this window of the latest after the tree (clock_balance.tcl)
export PSI_CLOCK_WINDOW = 0.3
export PSI_CLOCK_SLOW_STAGE = 0.3
# a leaf drives at most 8 flip-flops over a short span, so 16-drive buffers only cost clock power (run r08)
# the tree builder also makes its delay buffers of the root buffer's cell, so the root is a 4-drive buffer too
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_4
# port budgets count from the built tree, so timing is repaired in the hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PSI_FLOW)/post_cts.tcl
# the kit's fanout limit, which the hook after the tree also holds on clock nets
export PSI_CLOCK_FANOUT = 8
# memories clocked this far ahead of the flip-flops behind the same gate, in ns
export PSI_MACRO_CLOCK_LEAD = 0.4
# a hold margin of 30 ps left nothing at sign-off on this kit
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# antenna diodes beside the memories' pins, kept on their nets through the repairs (macro_diodes.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(PSI_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PSI_FLOW)/post_global_route.tcl
# last hold repair on the routed database with extracted parasitics, then the result domain's test clock
export POST_DETAIL_ROUTE_TCL = $(PSI_FLOW)/post_route.tcl
export PSI_ECO_HOLD_MARGIN = 0.1
# capacitance and slew repaired this far below the limit on the nominal extraction, since sign-off's
# slow corner reads 1.12 times its capacitance (runs r10 and r11)
export PSI_ECO_CAP_MARGIN = 15
# register paths below this setup slack in the routed session get 4-drive buffers (runs r09 and r11)
export PSI_ECO_SETUP_MARGIN = 0.5
# delay buffers left on the result clock multiplexers' test inputs
export PSI_TEST_CLOCK_KEEP = 5
# a memory input whose routed and own antenna ratio exceed this share of the limit, in percent, is buffered
# beside its diode (eco_antenna.tcl)
export PSI_MEMORY_ANTENNA_SHARE = 80
# decap cells go in ahead of detailed routing, so the fillers are plain
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
