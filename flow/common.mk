export PLATFORM = asap7
TSS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TSS_ROOT
export TSS_FLOW = $(TSS_ROOT)/flow
TSS_RTL ?= $(sort $(wildcard $(TSS_ROOT)/rtl/*.sv))

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TSS_RTL)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_AREA = 0
# fsm extraction ran for half an hour on the top without finishing
export SYNTH_ARGS = -nofsm
export TSS_SCAN_EN_FREE = 1

# corners
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WC_BLOCK_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BC_BLOCK_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TC_BLOCK_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(TSS_FLOW)/$(DESIGN_NAME)/outline.tcl
export FOOTPRINT_TCL = $(TSS_FLOW)/$(DESIGN_NAME)/pins.tcl
export POST_FLOORPLAN_TCL = $(TSS_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TSS_FLOW)/$(DESIGN_NAME)/macros.tcl
export PDN_TCL = $(TSS_FLOW)/$(DESIGN_NAME)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08

# placement
export POST_GLOBAL_PLACE_TCL = $(TSS_FLOW)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS ?= 0
