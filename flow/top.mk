# top: clock tree, routing and GDS
.PHONY: top-cts top-grt top-route top-eco top-final top-route-picture top-stamps signoff

# Each stage of the top runs again only when the content of its inputs changes, files and settings
# alike. A stage's stamp holds their checksums and values, and is rewritten only when they differ.
TOP_STAMPS = $(FLOW_WORK)/stamps/tss_top
TOP_RTL = $(filter-out rtl/tss_bank.sv,$(sort $(wildcard rtl/*.sv)))
TOP_FLOW = flow/common.mk flow/tss_top/config.mk
TOP_SDC = constraints/tss_top.func.sdc
TOP_BANK_VIEWS = bank-abstract

# stage, input files, settings
# With no settings the flow is not called at all: called with no target, it would run its whole flow.
define top_stamp
$(TOP_STAMPS)/$(1): $(2) top-stamps
	@mkdir -p $$(@D)
	@{ sha1sum $(2) | cut -d" " -f1 && $(if $(strip $(3)),$(FLOW_TOP) $(addprefix print-,$(3)),true); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "tss_top: inputs of $(1) changed"; fi
endef

top-stamps:

# the bank's views, which bank-abstract writes or keeps
$(addprefix $(FLOW_BANK_RESULTS)/,tss_bank_ports.lib tss_bank_WC.lib tss_bank_BC.lib tss_bank_TC.lib tss_bank.lef tss_bank_route.lef 6_final.gds): bank-abstract ;

$(TOP_STAMPS)/synth: $(TOP_BANK_VIEWS)

$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(FLOW_BANK_RESULTS)/tss_bank_ports.lib, \
  SYNTH_HDL_FRONTEND SYNTH_ARGS CORNER ASAP7_USE_VT ABC_AREA DONT_USE_CELLS TSS_SCAN_EN_FREE))
$(eval $(call top_stamp,floorplan,$(FLOW_TOP_RESULTS)/1_2_yosys.v $(FLOW_BANK_RESULTS)/tss_bank.lef $(FLOW_BANK_RESULTS)/tss_bank_route.lef \
  flow/tss_top/outline.tcl flow/tss_top/pins.tcl flow/tss_top/macros.tcl flow/tss_top/pdn.tcl flow/scan_swap.tcl, \
  TSS_SPINE_UTILIZATION TSS_TOP_ASPECT TSS_DIE_AREA_LIMIT TSS_CHANNEL TSS_EDGE TSS_PIN_CHANNEL TSS_PLACE_GROWTH TSS_MOUTH_RELIEF \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PLACE_HALO TSS_M5_STRAPS TSS_M7_STRAPS TSS_M8_STRAP_PITCH MAX_ROUTING_LAYER))
$(eval $(call top_stamp,place,$(FLOW_TOP_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/tss_top/place_thin.tcl flow/tss_top/place.tcl, \
  PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN TSS_SCAN_CHAINS TSS_PORT_BUFFER TSS_SCAN_GATE_GROUPS TSS_PLACE_THIN))
$(eval $(call top_stamp,cts,$(FLOW_TOP_RESULTS)/3_place.odb $(TOP_SDC) flow/tss_top/clock_trunk.tcl flow/tss_top/clock_join.tcl flow/tss_top/repair.tcl \
  $(FLOW_BANK_RESULTS)/tss_bank_WC.lib $(FLOW_BANK_RESULTS)/tss_bank_BC.lib, \
  TSS_CLOCK_BUFFER TSS_CLOCK_GATE CTS_BUF_LIST CTS_CLUSTER_DIAMETER CTS_CLUSTER_SIZE TSS_CLOCK_LEAF_SLEW HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TSS_HOLD_BUFFER_PERCENT \
  TSS_PORT_HOLD_MARGIN TSS_SLEW_MARGIN))
$(eval $(call top_stamp,grt,$(FLOW_TOP_RESULTS)/4_cts.odb flow/tss_top/route.tcl flow/tss_top/route_repair.tcl flow/tss_top/estimate_rc.tcl flow/tss_top/repair.tcl, \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER TSS_SPREAD_PINS TSS_ROUTE_SETUP_MARGIN TSS_ROUTE_REPAIR_ROUNDS TSS_ROUTE_HOLD_MARGIN TSS_ROUTE_HOLD_BUFFER_PERCENT TSS_PORT_HOLD_MARGIN \
  TSS_SLEW_MARGIN))
# The route's part time is left out of its stamp: it sets only where a part stops, and a make with
# another figure must not begin the route again.
$(eval $(call top_stamp,route,$(FLOW_TOP_RESULTS)/5_1_grt.odb flow/tss_top/route_part.tcl, \
  SKIP_ANTENNA_REPAIR_POST_DRT MAX_REPAIR_ANTENNAS_ITER_DRT))
$(eval $(call top_stamp,eco,$(FLOW_TOP_RESULTS)/5_2_route.odb flow/tss_top/eco.tcl flow/tss_top/net_names.tcl, \
  FILL_CELLS TSS_ECO_SETUP_MARGIN TSS_ECO_HOLD_MARGIN TSS_ECO_SETUP_HOLD_FLOOR TSS_ECO_HOLD_SETUP_FLOOR TSS_ECO_ROUNDS))
$(eval $(call top_stamp,final,$(FLOW_TOP_RESULTS)/5_route.odb $(FLOW_BANK_RESULTS)/6_final.gds flow/tss_top/final.tcl flow/tss_top/final_timing.tcl, \
  GDS_ALLOW_EMPTY))

# stages
$(FLOW_TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth
	$(FLOW_TOP) do-yosys-canonicalize do-yosys

$(FLOW_TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(FLOW_TOP) do-1_synth do-floorplan

$(FLOW_TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(FLOW_TOP) do-place

$(FLOW_TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(FLOW_TOP) do-cts

$(FLOW_TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(FLOW_TOP) do-5_1_grt

# the detailed route in parts (flow/tss_top/route_part.tcl), each within TSS_ROUTE_PART_MINUTES
# (0: one part): each make goes on from the last part, and fails until a part ends with no violation
$(FLOW_TOP_RESULTS)/5_2_route.odb: $(TOP_STAMPS)/route
	$(FLOW_TOP) run RUN_SCRIPT=$(CURDIR)/flow/tss_top/route_part.tcl RUN_LOG_NAME_STEM=5_2_route

# the ECO on the routed top and fill (flow/tss_top/eco.tcl), in place of the flow's fill step
$(FLOW_TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco
	$(FLOW_TOP) run RUN_SCRIPT=$(CURDIR)/flow/tss_top/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_extract TSS_ECO_STEP=extract
	$(FLOW_TOP) run RUN_SCRIPT=$(CURDIR)/flow/tss_top/eco.tcl RUN_LOG_NAME_STEM=5_2_eco TSS_ECO_STEP=repair
	$(FLOW_TOP) do-5_route do-5_route.sdc

$(FLOW_TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final
	$(FLOW_TOP) do-finish do-gds

top-cts: $(FLOW_TOP_RESULTS)/4_cts.odb

top-grt: $(FLOW_TOP_RESULTS)/5_1_grt.odb

top-route: $(FLOW_TOP_RESULTS)/5_2_route.odb

top-eco: $(FLOW_TOP_RESULTS)/5_route.odb

top-final: $(FLOW_TOP_RESULTS)/6_final.gds

top-route-picture:
	$(FLOW_TOP) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=route_picture TSS_PICTURE_SOURCE=6_final TSS_PICTURE=$(CURDIR)/runs/pictures/tss_top_route.png

# sign-off of both levels from a clean checkout: the bank to GDS and views, the top to GDS, the hand-off
# views and clock table, signoff on each level, then the project's own checks
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_RUNS = build/signoff
SIGNOFF_CHECKS = check-flat-timing check-clock-table \
  check-design-targets-tss_bank check-design-targets-tss_top check-scan-shift-tss_bank check-scan-shift-tss_top \
  check-reset-x-tss_bank check-reset-x-tss_top check-gate-replay check-power-drop

signoff: bank-abstract top-final
	@failed=""; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views clock-table || failed="$$failed views"; \
	$(SIGNOFF) run signoff/tss_bank.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/tss_bank || failed="$$failed tss_bank"; \
	$(SIGNOFF) run signoff/tss_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/tss_top -D work=$(FLOW_WORK) \
	  -D bank_run=$(SIGNOFF_RUNS)/tss_bank || failed="$$failed tss_top"; \
	for check in $(SIGNOFF_CHECKS); do \
	  level=$${check##*-tss_}; \
	  case $$check in *-tss_*) target="$${check%-tss_*} LEVEL=tss_$$level";; *) target=$$check;; esac; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target CHECKS_SIGNOFF=$(CURDIR)/$(SIGNOFF_RUNS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every own check passed"
