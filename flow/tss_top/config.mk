export DESIGN_NAME = tss_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(TSS_ROOT)/constraints/tss_top.func.sdc
export TSS_SDC = $(SDC_FILE)

# macros and the bank's views
# The bank's RTL stays out of the top's synthesis, which takes the bank from its Liberty view.
BANK_VIEWS = $(WORK_HOME)/results/asap7/tss_bank/base
export VERILOG_FILES = $(filter-out %/tss_bank.sv,$(TSS_RTL))
export LIB_FILES = $(BANK_VIEWS)/tss_bank_ports.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(BANK_VIEWS)/tss_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export WC_BLOCK_LIBS = $(BANK_VIEWS)/tss_bank_WC.lib
export BC_BLOCK_LIBS = $(BANK_VIEWS)/tss_bank_BC.lib
export TC_BLOCK_LIBS = $(BANK_VIEWS)/tss_bank_TC.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export TSS_SPINE_UTILIZATION = 0.55
export TSS_TOP_ASPECT = 1.3
export TSS_CHANNEL = 10.0
export TSS_EDGE = 1.08
export TSS_PIN_CHANNEL = 10.0
export TSS_PLACE_GROWTH = 0.08

# placement
export PLACE_DENSITY = 0.65

# scan: clock port, scan input, scan output; chains 0 to 3 pass the banks in the netlist
export TSS_SCAN_CHAINS = {clk scan_in[4] scan_out[4]} {clk scan_in[5] scan_out[5]} {clk scan_in[6] scan_out[6]} {ring_clk scan_in[7] scan_out[7]}

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
