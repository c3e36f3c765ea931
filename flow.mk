FLOW_WORK = $(CURDIR)/build/flow
FLOW_CORES = 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOW_BANK = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tss_bank/config.mk
FLOW_TOP = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tss_top/config.mk
FLOW_BANK_RESULTS = $(FLOW_WORK)/results/asap7/tss_bank/base
FLOW_TOP_RESULTS = $(FLOW_WORK)/results/asap7/tss_top/base
FLOW_CHECK = openroad -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl

include flow/bank.mk flow/top.mk

.PHONY: bank-synth bank-floorplan bank-place bank-abstract bank-check bank-paths bank-early
.PHONY: top-synth top-floorplan top-place top-check top-paths top-units top-bumps top-early
.PHONY: ci-flow ci-top-synth check-floorplan-case flow-pictures

# bank
bank-synth:
	$(FLOW_BANK) synth

bank-floorplan: bank-synth
	$(FLOW_BANK) floorplan

bank-place: bank-floorplan
	$(FLOW_BANK) place

# views from the routed bank, one corner a session
# They are written again only when the routed bank, its parasitics, the view script or the
# constraints change in content, and each view replaces its file only when it differs, since the
# top's flow restarts on a new LEF.
FLOW_BANK_VIEW_INPUTS = $(FLOW_BANK_RESULTS)/6_final.odb $(FLOW_BANK_RESULTS)/6_final.spef flow/tss_bank/abstract.tcl constraints/tss_bank.func.sdc

bank-abstract: bank-final
	@sums=$$(sha1sum $(FLOW_BANK_VIEW_INPUTS)) || exit 1; \
	sum=$$(echo "$$sums" | sha1sum | cut -d" " -f1); \
	if [ "$$sum" = "$$(cat $(FLOW_BANK_RESULTS)/tss_bank.views 2>/dev/null)" ]; then echo "bank views: up to date"; exit 0; fi; \
	for corner in WC BC TC; do \
	  $(FLOW_BANK) run RUN_SCRIPT=$(CURDIR)/flow/tss_bank/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner TSS_ABSTRACT_SOURCE=6_final TSS_ABSTRACT_CORNER=$$corner || exit 1; \
	done; \
	echo $$sum > $(FLOW_BANK_RESULTS)/tss_bank.views

# checks and reports on the last placed bank
bank-check:
	CHECK_LEVEL=tss_bank CHECK_DESIGN=$(FLOW_BANK_RESULTS)/3_place.odb $(FLOW_CHECK)

bank-paths:
	$(FLOW_BANK) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl RUN_LOG_NAME_STEM=paths TSS_REPORT_SOURCE=3_place

bank-early:
	signoff run signoff/tss_bank.toml --early $(FLOW_BANK_RESULTS)/3_place.odb --out build/flow/signoff/tss_bank.early

# top, on the bank's views
# Each stage runs again only when its inputs change in content (flow/top.mk).
top-synth: $(FLOW_TOP_RESULTS)/1_2_yosys.v

top-floorplan: $(FLOW_TOP_RESULTS)/2_floorplan.odb

top-place: $(FLOW_TOP_RESULTS)/3_place.odb

# checks and reports on the last placed top
top-check:
	CHECK_LEVEL=tss_top CHECK_DESIGN=$(FLOW_TOP_RESULTS)/3_place.odb $(FLOW_CHECK)

top-paths:
	$(FLOW_TOP) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl RUN_LOG_NAME_STEM=paths TSS_REPORT_SOURCE=3_place

# registers of each unit by region (flanks, spine, channels), and cell density by region, on a stage of
# the top (TOP_UNITS_SOURCE, 3_place by default)
TOP_UNITS_SOURCE ?= 3_place
top-units:
	$(FLOW_TOP) run RUN_SCRIPT=$(CURDIR)/flow/report_units.tcl RUN_LOG_NAME_STEM=units_$(TOP_UNITS_SOURCE) TSS_REPORT_SOURCE=$(TOP_UNITS_SOURCE)

# layer figures for the top's global-route estimate (flow/tss_top/estimate_rc.tcl), fitted on the
# global-route database against the extraction of the detailed route, at SS
# Each session of scripts/rc_fit.tcl reads one database, and scripts/rc_fit.py fits between them.
# The file is written only once the calibrated estimate has been timed.
.PHONY: rc-fit rc-fit-case
RC_FIT_GRT ?= $(FLOW_TOP_RESULTS)/5_1_grt.odb
RC_FIT_ROUTED ?= $(FLOW_TOP_RESULTS)/5_2_route.odb
RC_FIT_SPEF ?= $(FLOW_TOP_RESULTS)/5_2_eco.spef
RC_FIT_SDC ?= $(FLOW_TOP_RESULTS)/5_1_grt.sdc
RC_FIT_BANK_LIB ?= $(FLOW_BANK_RESULTS)/tss_bank_WC.lib
RC_FIT_OUT ?= flow/tss_top/estimate_rc.tcl
RC_FIT_WORK ?= $(CURDIR)/build/calibration/rc_fit
RC_FIT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RC_FIT_LIBS = $(foreach vt,LVT RVT SLVT,$(patsubst %,$(RC_FIT_NLDM)/asap7sc7p5t_%,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
  $(RC_FIT_NLDM)/fakeregfile_128x64.lib $(RC_FIT_NLDM)/fakeram7_64x28.lib $(RC_FIT_BANK_LIB)
RC_FIT_INPUTS = $(RC_FIT_GRT) $(RC_FIT_ROUTED) $(RC_FIT_SPEF) $(RC_FIT_SDC) $(RC_FIT_BANK_LIB)
RC_FIT_PYTHON = python3 scripts/rc_fit.py --work $(RC_FIT_WORK) --platform $(FLOW_HOME)/platforms/asap7/setRC.tcl
rc_fit_session = RC_FIT_SESSION=$(1) RC_FIT_DATABASE=$(2) RC_FIT_SPEF=$(RC_FIT_SPEF) RC_FIT_SDC=$(RC_FIT_SDC) RC_FIT_WORK=$(RC_FIT_WORK) \
  RC_FIT_LIBS="$(RC_FIT_LIBS)" openroad -no_splash -threads 4 -exit $(CURDIR)/scripts/rc_fit.tcl > $(RC_FIT_WORK)/$(1).log 2>&1; \
  status=$$?; grep "^rc-fit: " $(RC_FIT_WORK)/$(1).log; \
  if [ $$status -ne 0 ]; then grep -E "^\[?ERROR|^Error" $(RC_FIT_WORK)/$(1).log | head -5; echo "rc-fit: the $(1) session failed, log in $(RC_FIT_WORK)/$(1).log"; exit 1; fi

rc-fit:
	@for file in $(RC_FIT_INPUTS); do test -r $$file || { echo "rc-fit: cannot read $$file"; exit 1; }; done
	@rm -rf $(RC_FIT_WORK) && mkdir -p $(RC_FIT_WORK)
	@$(call rc_fit_session,paths,$(RC_FIT_ROUTED))
	@$(call rc_fit_session,platform,$(RC_FIT_GRT))
	@$(call rc_fit_session,extraction,$(RC_FIT_ROUTED))
	@$(RC_FIT_PYTHON) capacitance
	@$(call rc_fit_session,capacitance,$(RC_FIT_GRT))
	@$(RC_FIT_PYTHON) resistance
	@$(call rc_fit_session,calibrated,$(RC_FIT_GRT))
	@$(RC_FIT_PYTHON) report --out $(RC_FIT_OUT) --inputs $(RC_FIT_INPUTS)

# the fit must stop on an extraction that misses the nets of its paths, here one that holds a
# single net off them
rc-fit-case:
	@rm -rf $(RC_FIT_WORK)_case && mkdir -p $(RC_FIT_WORK)_case
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rc-fit RC_FIT_SPEF=$(CURDIR)/tests/cases/rc_fit_one_net.spef \
	  RC_FIT_WORK=$(RC_FIT_WORK)_case/run RC_FIT_OUT=$(RC_FIT_WORK)_case/estimate_rc.tcl > $(RC_FIT_WORK)_case/case.log 2>&1
	@grep "^rc-fit: paths: .* path nets have no parasitics" $(RC_FIT_WORK)_case/case.log
	@test ! -e $(RC_FIT_WORK)_case/estimate_rc.tcl
	@echo "rc-fit: stopped on the extraction without the path nets, as expected"

# the supply bumps in the top's sign-off configuration, drawn on the floorplan's M9 straps
top-bumps:
	test -r $(FLOW_TOP_RESULTS)/2_floorplan.odb
	BUMPS_DESIGN=$(FLOW_TOP_RESULTS)/2_floorplan.odb BUMPS_OUT=$(FLOW_WORK)/bumps.toml openroad -no_splash -exit $(CURDIR)/scripts/power_bumps.tcl
	python3 scripts/power_bumps.py signoff/tss_top.toml $(FLOW_WORK)/bumps.toml

top-early:
	signoff run signoff/tss_top.toml --early $(FLOW_TOP_RESULTS)/3_place.odb --out build/flow/signoff/tss_top.early

# continuous integration: the bank through global placement, on four cores
FLOW_CI_BANK = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK)/ci NUM_CORES=4 DONT_USE_CELLS="$(FLOW_DONT_USE)" DESIGN_CONFIG=$(CURDIR)/flow/tss_bank/config.mk SKIP_REPORT_METRICS=1

# views of the placed bank for the top's synthesis and early checks in CI, each corner in a session
# of its own, so that CI need not route the bank
FLOW_CI_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK)/ci NUM_CORES=4 DONT_USE_CELLS="$(FLOW_DONT_USE)" DESIGN_CONFIG=$(CURDIR)/flow/tss_top/config.mk SKIP_REPORT_METRICS=1

ci-top-synth:
	for corner in WC BC TC; do \
	  $(FLOW_CI_BANK) run RUN_SCRIPT=$(CURDIR)/flow/tss_bank/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner TSS_ABSTRACT_SOURCE=3_3_place_gp TSS_ABSTRACT_CORNER=$$corner || exit 1; \
	done
	$(FLOW_CI_TOP) do-yosys-canonicalize do-yosys

ci-flow:
	$(FLOW_CI_BANK) 3_3_place_gp
	$(FLOW_CI_BANK) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check TSS_CI_STAGE=3_3_place_gp
	CHECK_LEVEL=tss_bank CHECK_DESIGN=$(FLOW_WORK)/ci/results/asap7/tss_bank/base/3_3_place_gp_legal.odb $(FLOW_CHECK)

# the floorplan check must fail on a bank that misses every target
check-floorplan-case:
	! CHECK_LEVEL=tss_bank CHECK_DESIGN=$(CURDIR)/tests/cases/tss_bank_bad_floorplan.def $(FLOW_CHECK)

# layout pictures of the last placed levels
flow-pictures:
	$(FLOW_BANK) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture TSS_PICTURE_SOURCE=3_place TSS_PICTURE=$(CURDIR)/runs/pictures/tss_bank_place.png
	$(FLOW_TOP) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture TSS_PICTURE_SOURCE=3_place TSS_PICTURE=$(CURDIR)/runs/pictures/tss_top_place.png
