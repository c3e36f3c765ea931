export DESIGN_NAME = tss_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# SLVT as well as LVT and RVT, for the top alone (LVT first, so flops and clock buffers stay LVT)
# Placed with LVT and RVT only, the third 2 to 1 run read -240.0 ps and a trial global route -604.8 ps
# on 3,171 endpoints; with SLVT the same trial read -511.0 ps on 1,625, and with the descriptor RAMs
# in one flank as well -200.1 ps on 632, with 13% of the cells SLVT (the limit is 25%).
export ASAP7_USE_VT = LVT RVT SLVT

export SDC_FILE = $(TSS_ROOT)/constraints/tss_top.func.sdc
export TSS_SDC = $(SDC_FILE)

# macros and the bank's views
# The bank's RTL stays out of the top's synthesis, which takes the bank from its Liberty view.
BANK_VIEWS = $(WORK_HOME)/results/asap7/tss_bank/base
export VERILOG_FILES = $(filter-out %/tss_bank.sv,$(TSS_RTL))
export LIB_FILES = $(BANK_VIEWS)/tss_bank_ports.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(BANK_VIEWS)/tss_bank_route.lef
export TSS_BANK_LEF = $(BANK_VIEWS)/tss_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export WC_BLOCK_LIBS = $(BANK_VIEWS)/tss_bank_WC.lib
export BC_BLOCK_LIBS = $(BANK_VIEWS)/tss_bank_BC.lib
export TC_BLOCK_LIBS = $(BANK_VIEWS)/tss_bank_TC.lib
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export TSS_SPINE_UTILIZATION = 0.45
export TSS_TOP_ASPECT = 2.0
# the specification's die area for the top, in um2
export TSS_DIE_AREA_LIMIT = 46400
export TSS_CHANNEL = 10.0
export TSS_EDGE = 1.08
export TSS_PIN_CHANNEL = 10.0
export TSS_PLACE_GROWTH = 0.08
# soft blockage stripes at the spine's west mouth: depth and height in um, share blocked
# (flow/tss_top/macros.tcl). They are off. With 40% blocked, the placed top's tiles there fell from up
# to 470 signal pins to at most 260, but its global route overflowed at the spine's upper west corner
# and around the context RAM instead and did not converge (130 overflowing gcells after 25 extra
# iterations), where the same top without them converges (runs/outline_top.rst, Seventh run).
export TSS_MOUTH_RELIEF = 15.0 30.0 0
# core grid straps that the pins keep clear of: offset of the first strap's centre, pitch, width
# and spacing in um
export TSS_M5_STRAPS = 0.3 5.4 0.12 0.072
export TSS_M7_STRAPS = 2.0 10.8 0.544 0.128
# pitch of the M8 strap pairs in um (flow/tss_top/pdn.tcl)
export TSS_M8_STRAP_PITCH = 10.8

# placement
# At 0.55 the placer left the spine's corners empty and packed the rest, and the first detailed-route
# pass left 50,516 violations, most of them M2 end-of-line and spacing faults in the packed spine;
# 0.48 spreads the same cells over the whole spine, whose cells fill about 42% of it as placed.
export PLACE_DENSITY = 0.48
export PRE_GLOBAL_PLACE_TCL = $(TSS_FLOW)/tss_top/place_thin.tcl
export POST_GLOBAL_PLACE_TCL = $(TSS_FLOW)/tss_top/place.tcl
# windows thinned for the global placement (flow/tss_top/place_thin.tcl): x1 y1 x2 y2 in um and the
# highest cell density in percent, five figures a window
# The seventh run's route kept its last violations in the first window, the scoreboard's logic that
# feeds the way queue, at 40.5% of its area and 14.7 signal pins per um2 after the global route. In
# a trial at 70% the window held 29.1% and 10.1 pins per um2, its M2 and M3 guides fell to its
# neighbours' level, and the global route still converged and met setup to the margin; at 50% it
# held 18.9% after the global placement (runs/outline_top.rst, Rebuilt on a new machine).
# The window is in die coordinates, read off this netlist's placement: a netlist that puts that
# logic elsewhere needs it read again (scripts/window_units.tcl).
export TSS_PLACE_THIN = 108 58 132 82 70
export TSS_PORT_BUFFER = BUFx2_ASAP7_75t_R
# each clock gate's flops go into the chains as one block (flow/scan_stitch.tcl)
export TSS_SCAN_GATE_GROUPS = 1

# scan: clock port, scan input, scan output; chains 0 to 3 pass the banks in the netlist
export TSS_SCAN_CHAINS = {clk scan_in[4] scan_out[4]} {clk scan_in[5] scan_out[5]} {clk scan_in[6] scan_out[6]} {ring_clk scan_in[7] scan_out[7]}

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TSS_FLOW)/tss_top/clock_trunk.tcl
export POST_CTS_TCL = $(TSS_FLOW)/tss_top/clock_join.tcl
export TSS_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Leaves at most 30 um across and of 16 sinks. With the tree builder's own choice of 50 um and 20, a
# gated leaf of scoreboard entry 3 spanned 52 um and its far flop saw 134.9 ps of clock slew at TT
# once routed, against the limit of 60.
export CTS_CLUSTER_DIAMETER = 30
export CTS_CLUSTER_SIZE = 16
export TSS_CLOCK_GATE = ICGx4_ASAP7_75t_L
# a leaf whose sinks see more clock slew than this, in ps at SS on placement parasitics, is split
export TSS_CLOCK_LEAF_SLEW = 50
# With each gate's flops together in the chains, hold repair at the tree counted 11,032 endpoints
# under a 20 ps margin, -6,316 ps in all or 0.57 ps each on average, and spent about a buffer an
# endpoint on them (4,681 in its first 4,150 iterations, with the worst at -17.4 ps unmoved).
export HOLD_SLACK_MARGIN = 10
export TSS_HOLD_BUFFER_PERCENT = 6
# hold margin added for paths from input ports, in ps, and the slew margin of the last design
# repair, in percent (flow/tss_top/repair.tcl)
# With a slew margin of 15%, 15 pins of the routed top came out over the 320 ps limit once
# extracted, the worst at 341.9 ps, so the global route's estimate ran up to 23% short.
export TSS_PORT_HOLD_MARGIN = 25
export TSS_SLEW_MARGIN = 25

# routing
# The requirements route the top to M7 and keep M8 and M9 for power, as the specification's routing
# limit does. The second 2 to 1 run (commit a037384) routed signals on M8, which broke both.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TSS_FLOW)/tss_top/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TSS_FLOW)/tss_top/route_repair.tcl
export TSS_ROUTE_SETUP_MARGIN = 30
export TSS_ROUTE_REPAIR_ROUNDS = 4
export TSS_ROUTE_HOLD_MARGIN = 10
export TSS_ROUTE_HOLD_BUFFER_PERCENT = 1
# the time in minutes of one part of the detailed route (flow/tss_top/route_part.tcl), 0 for none:
# a part stops before a step that would end past it and writes what it has, and the next
# make top-route goes on from it.
export TSS_ROUTE_PART_MINUTES = 0
# cells of this many signal pins or more, at most two sites wide a pin, get a site of padding on each
# side before the global route (flow/tss_top/route.tcl)
export TSS_SPREAD_PINS = 5

# ECO on the routed top (flow/tss_top/eco.tcl): threshold-flavour swaps where the worst slack on
# extracted parasitics is below these margins in ps, in at most TSS_ECO_ROUNDS rounds; a cell
# goes one flavour faster (RVT to LVT, LVT to SLVT) for setup only where hold through it has
# TSS_ECO_SETUP_HOLD_FLOOR ps, and one slower (SLVT to LVT, LVT to RVT) for hold only where setup
# through it has TSS_ECO_HOLD_SETUP_FLOOR ps
export TSS_ECO_SETUP_MARGIN = 10
export TSS_ECO_HOLD_MARGIN = 5
export TSS_ECO_SETUP_HOLD_FLOOR = 20
export TSS_ECO_HOLD_SETUP_FLOOR = 40
export TSS_ECO_ROUNDS = 4

# final report
export PRE_FINAL_REPORT_TCL = $(TSS_FLOW)/tss_top/final.tcl
export POST_FINAL_REPORT_TCL = $(TSS_FLOW)/tss_top/final_timing.tcl
