export DESIGN_NAME = tss_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# only the bank's own hierarchy, so that a change to the top's RTL leaves the bank's flow alone
include $(TSS_FLOW)/tss_bank/rtl.mk
export VERILOG_FILES = $(addprefix $(TSS_ROOT)/rtl/,$(TSS_BANK_RTL))

export SDC_FILE = $(TSS_ROOT)/constraints/tss_bank.func.sdc
export TSS_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export TSS_UTILIZATION = 0.52
export TSS_ASPECT = 1.6
export TSS_PLACE_GROWTH = 0.08
export TSS_PIN_CHANNEL = 10.0
export TSS_M6_SHARE = 0.333

# placement
export PLACE_DENSITY = 0.62

# scan: clock port, scan input, scan output
export TSS_SCAN_CHAINS = {clk scan_in scan_out}

# clock tree
export PRE_CTS_TCL = $(TSS_FLOW)/tss_bank/cts.tcl
export POST_CTS_TCL = $(TSS_FLOW)/tss_bank/cts_repair.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export TSS_RAM_CLOCK_LEAD = 25
export SKIP_CTS_REPAIR_TIMING = 1
# Setup is repaired to 40 ps, since the output-response paths lost 25 ps between global routing
# and extraction.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TSS_FLOW)/tss_bank/route.tcl

# final report
export POST_FINAL_REPORT_TCL = $(TSS_FLOW)/tss_bank/final.tcl
