VIEWS_WORK = $(CURDIR)/build/handoff
VIEWS_BUILD = $(CURDIR)/build/views
VIEWS_COMMITTED = $(CURDIR)/views
VIEWS_PYTHON = python3
VIEWS_STA = sta -no_splash -threads 1 -exit
VIEWS_OPENROAD = openroad -no_splash -threads 1 -exit
VIEWS_CORNERS = SS TT FF

.PHONY: views views-update clock-table budgets integration views-sdc-case views-gds-case clock-table-case budgets-case

# final views of a level: the flow's database, netlist, GDS and extraction
# The kit has one set of extraction rules, so every corner takes the flow's extraction, which equals
# sign-off's but for its header. The views can then be built ahead of the sign-off run that compares
# them with the committed copies.
views_results = $(CHECKS_RESULTS)/$(1)/base
views_spef = $(call views_results,$(1))/6_final.spef
VIEWS_BANK_LIB_SS = $(call views_results,tss_bank)/tss_bank_WC.lib
VIEWS_BANK_LIB_TT = $(call views_results,tss_bank)/tss_bank_TC.lib
VIEWS_BANK_LIB_FF = $(call views_results,tss_bank)/tss_bank_BC.lib
views_libs_tss_bank = $(call checks_libs,$(1))
views_libs_tss_top = $(call checks_libs,$(1)) $(VIEWS_BANK_LIB_$(1))
views_inputs = $(foreach stage,6_final.odb 6_final.v 6_final.gds,$(call views_results,$(1))/$(stage)) \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$(1),$(corner))) constraints/$(1).func.sdc constraints/$(1).shift.sdc

# a generated view says which script wrote it, in its own comment syntax
comma := ,
views_hash := \#
views_label = { printf '%s\n' '$(if $(filter liberty,$(1)),/* $(2) */,$(views_hash) $(2))'; cat $(3); } > $(4)

# SDC of one mode, written by the timer with all three corners, then read back
views_sdc_environment = VIEWS_LEVEL=$(1) VIEWS_NETLIST=$(call views_results,$(1))/6_final.v \
  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(call views_libs_$(1),$(corner))" VIEWS_SPEF_$(corner)=$(call views_spef,$(1),$(corner)))
views_sdc = $(views_sdc_environment) VIEWS_STEP=write VIEWS_SDC=$(CURDIR)/constraints/$(1).$(2).sdc VIEWS_OUT=$(VIEWS_WORK)/$(1)/$(1).$(2).sdc \
    $(VIEWS_STA) $(CURDIR)/scripts/views_sdc.tcl > $(VIEWS_WORK)/$(1)/sdc_$(2).log 2>&1 && \
  { $(views_sdc_environment) VIEWS_STEP=check VIEWS_SDC=$(VIEWS_WORK)/$(1)/$(1).$(2).sdc \
    $(VIEWS_STA) $(CURDIR)/scripts/views_sdc.tcl > $(VIEWS_WORK)/$(1)/sdc_$(2)_check.log 2>&1; status=$$?; \
    grep "^views-sdc: " $(VIEWS_WORK)/$(1)/sdc_$(2)_check.log; [ $$status -eq 0 ]; } && \
  $(call views_label,hash,written by scripts/views_sdc.tcl (make views) from constraints/$(1).$(2).sdc,$(VIEWS_WORK)/$(1)/$(1).$(2).sdc,$(VIEWS_BUILD)/$(1)/$(1).$(2).sdc)

# extracted timing model of the top at one corner, from the func view
views_model = VIEWS_LEVEL=tss_top VIEWS_CORNER=$(1) VIEWS_LIBS="$(call views_libs_tss_top,$(1))" VIEWS_NETLIST=$(call views_results,tss_top)/6_final.v \
    VIEWS_SPEF=$(call views_spef,tss_top,$(1)) VIEWS_SDC=$(VIEWS_WORK)/tss_top/tss_top.func.sdc VIEWS_OUT=$(VIEWS_WORK)/tss_top/tss_top_$(1).lib \
    $(VIEWS_STA) $(CURDIR)/scripts/views_model.tcl > $(VIEWS_WORK)/tss_top/model_$(1).log 2>&1 && \
  $(call views_label,liberty,written by scripts/views_model.tcl (make views) from the func view,$(VIEWS_WORK)/tss_top/tss_top_$(1).lib,$(VIEWS_BUILD)/tss_top/tss_top_$(1).lib)

# sessions side by side; each failure shows its log's end
views_wait = status=0; for job in $$jobs; do wait $${job%%:*} || { status=1; echo "views: $${job\#*:} failed"; grep -v "^Warning" $${job\#*:} | tail -15; }; done; exit $$status

views:
	@$(call checks_readable,$(call views_inputs,tss_bank) $(call views_inputs,tss_top) $(VIEWS_BANK_LIB_SS) $(VIEWS_BANK_LIB_TT) $(VIEWS_BANK_LIB_FF) \
	  $(call views_results,tss_bank)/tss_bank.lef,views)
	@rm -rf $(VIEWS_BUILD)/tss_bank $(VIEWS_BUILD)/tss_top $(VIEWS_WORK)/tss_bank $(VIEWS_WORK)/tss_top
	@mkdir -p $(VIEWS_BUILD)/tss_bank $(VIEWS_BUILD)/tss_top $(VIEWS_WORK)/tss_bank $(VIEWS_WORK)/tss_top
	@echo "views: tss_bank from $(call views_results,tss_bank)"
	@echo "views: tss_top from $(call views_results,tss_top)"
	@jobs=""; \
	for mode in func shift; do \
	  for level in tss_bank tss_top; do \
	    case $$level.$$mode in \
	      tss_bank.func) ( $(call views_sdc,tss_bank,func) ) & ;; \
	      tss_bank.shift) ( $(call views_sdc,tss_bank,shift) ) & ;; \
	      tss_top.func) ( $(call views_sdc,tss_top,func) ) & ;; \
	      tss_top.shift) ( $(call views_sdc,tss_top,shift) ) & ;; \
	    esac; \
	    jobs="$$jobs $$!:$(VIEWS_WORK)/$$level/sdc_$$mode.log"; \
	  done; \
	done; \
	$(views_wait)
	@jobs=""; \
	( $(call views_model,SS) ) & jobs="$$jobs $$!:$(VIEWS_WORK)/tss_top/model_SS.log"; \
	( $(call views_model,TT) ) & jobs="$$jobs $$!:$(VIEWS_WORK)/tss_top/model_TT.log"; \
	( $(call views_model,FF) ) & jobs="$$jobs $$!:$(VIEWS_WORK)/tss_top/model_FF.log"; \
	( $(VIEWS_PYTHON) scripts/views_gds.py $(call views_results,tss_top)/6_final.gds tss_top tss_bank \
	    $(call views_results,tss_bank)/6_final.gds $(VIEWS_BUILD)/tss_top/tss_top.gds > $(VIEWS_WORK)/tss_top/gds.log 2>&1 ) & \
	  jobs="$$jobs $$!:$(VIEWS_WORK)/tss_top/gds.log"; \
	$(views_wait)
	@cat $(VIEWS_WORK)/tss_top/gds.log
	@VIEWS_DATABASE=$(call views_results,tss_top)/6_final.odb VIEWS_OUT=$(VIEWS_WORK)/tss_top/tss_top.lef \
	  $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_lef.tcl > $(VIEWS_WORK)/tss_top/lef.log 2>&1 || { tail -15 $(VIEWS_WORK)/tss_top/lef.log; exit 1; }
	@for model in $(VIEWS_CORNERS); do grep "^views-model: " $(VIEWS_WORK)/tss_top/model_$$model.log; done
	@$(call views_label,hash,written by scripts/views_lef.tcl (make views),$(VIEWS_WORK)/tss_top/tss_top.lef,$(VIEWS_BUILD)/tss_top/tss_top.lef)
	@$(call views_label,hash,written by flow/tss_bank/abstract.tcl (make bank-abstract)$(comma) copied by make views,$(call views_results,tss_bank)/tss_bank.lef,$(VIEWS_BUILD)/tss_bank/tss_bank.lef)
	@for corner in $(VIEWS_CORNERS); do \
	  case $$corner in SS) source=$(VIEWS_BANK_LIB_SS);; TT) source=$(VIEWS_BANK_LIB_TT);; FF) source=$(VIEWS_BANK_LIB_FF);; esac; \
	  $(call views_label,liberty,written by flow/tss_bank/abstract.tcl (make bank-abstract)$(comma) copied by make views,$$source,$(VIEWS_BUILD)/tss_bank/tss_bank_$$corner.lib) || exit 1; \
	done
	@cp $(call views_results,tss_bank)/6_final.gds $(VIEWS_BUILD)/tss_bank/tss_bank.gds
	@for level in tss_bank tss_top; do \
	  cp $(CHECKS_RESULTS)/$$level/base/6_final.v $(VIEWS_BUILD)/$$level/$$level.v && \
	  cp $(CHECKS_RESULTS)/$$level/base/6_final.odb $(VIEWS_BUILD)/$$level/$$level.odb || exit 1; \
	  for corner in $(VIEWS_CORNERS); do cp $(CHECKS_RESULTS)/$$level/base/6_final.spef $(VIEWS_BUILD)/$$level/$${level}_$$corner.spef || exit 1; done; \
	done
	@cd $(VIEWS_BUILD) && find . -type f ! -name manifest.txt | sort | sed 's|^\./||' | \
	  while read -r file; do printf "%12d  %s  %s\n" $$(stat -c %s $$file) $$(sha256sum $$file | cut -d" " -f1) $$file; done > manifest.txt
	@echo "views: manifest of $(VIEWS_BUILD), in bytes"
	@cat $(VIEWS_BUILD)/manifest.txt
	@echo "views: built in $(VIEWS_BUILD); make views-update copies the LEF, Liberty, SDC and clock table to views/"

# the committed text views, replaced by the built ones; sign-off's rebuilt check compares the two
views-update:
	@for level in tss_bank tss_top; do \
	  mkdir -p $(VIEWS_COMMITTED)/$$level; \
	  rm -f $(VIEWS_COMMITTED)/$$level/*.lef $(VIEWS_COMMITTED)/$$level/*.lib $(VIEWS_COMMITTED)/$$level/*.sdc; \
	  cp $(VIEWS_BUILD)/$$level/*.lef $(VIEWS_BUILD)/$$level/*.lib $(VIEWS_BUILD)/$$level/*.sdc $(VIEWS_COMMITTED)/$$level/ || exit 1; \
	done
	@cp $(CLOCK_TABLE_VIEW) $(VIEWS_COMMITTED)/tss_top.clock_table.rst
	@echo "views: LEF, Liberty, SDC and the clock table copied to views/"

# a written SDC that names a port the bank lacks and a period the source does not set
views-sdc-case:
	@mkdir -p $(VIEWS_WORK)/cases/sdc
	@$(call checks_readable,$(call views_inputs,tss_bank),views-sdc)
	@$(call views_sdc_environment,tss_bank) VIEWS_STEP=write VIEWS_SDC=$(CURDIR)/constraints/tss_bank.func.sdc VIEWS_OUT=$(VIEWS_WORK)/cases/sdc/source.sdc \
	  $(VIEWS_STA) $(CURDIR)/scripts/views_sdc.tcl > $(VIEWS_WORK)/cases/sdc/write.log 2>&1
	@cp $(VIEWS_WORK)/cases/sdc/source.sdc.slack $(VIEWS_WORK)/cases/sdc/views_sdc_bank.sdc.slack
	@cp $(CHECKS_CASES)/views_sdc_bank.sdc $(VIEWS_WORK)/cases/sdc/
	@! $(call views_sdc_environment,tss_bank) VIEWS_STEP=check VIEWS_SDC=$(VIEWS_WORK)/cases/sdc/views_sdc_bank.sdc \
	  $(VIEWS_STA) $(CURDIR)/scripts/views_sdc.tcl > $(VIEWS_WORK)/cases/sdc/check.log 2>&1
	@grep -E "^views-sdc: (reading .* printed|.* MISS)" $(VIEWS_WORK)/cases/sdc/check.log
	@echo "views-sdc: failed on the bad input, as expected"

# the bank's RAM cells, which the kit ships without geometry
views-gds-case:
	@mkdir -p $(VIEWS_WORK)/cases
	@! $(VIEWS_PYTHON) scripts/views_gds.py $(call views_results,tss_bank)/6_final.gds tss_bank fakeregfile_128x64 > $(VIEWS_WORK)/cases/gds.log 2>&1
	@grep "has no geometry" $(VIEWS_WORK)/cases/gds.log
	@echo "views-gds: failed on the bad input, as expected"

# clock table of the hand-off: every clock sink's arrival at SS late and at FF early
CLOCK_TABLE_ROWS = $(VIEWS_WORK)/clock_table
CLOCK_TABLE_VIEW = $(VIEWS_BUILD)/tss_top.clock_table.rst

clock-table: checks-views
	@$(call checks_readable,$(FLAT_INPUTS),clock-table)
	@test -n "$(call checks_database,tss_top)" || { echo "clock-table: no database of tss_top"; exit 1; }
	@test -n "$(call checks_database,tss_bank)" || { echo "clock-table: no database of tss_bank"; exit 1; }
	@mkdir -p $(CLOCK_TABLE_ROWS) $(VIEWS_BUILD)
	@rm -f $(CLOCK_TABLE_ROWS)/SS.tsv $(CLOCK_TABLE_ROWS)/FF.tsv
	@echo "clock-table: clk of tss_top $(FLAT_TOP_NETLIST) and four copies of tss_bank $(FLAT_BANK_NETLIST), SS late and FF early"
	@$(checks_flat_environment) FLAT_CLOCKS=propagated FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_SS) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_SS) FLAT_LIBS="$(call checks_libs,SS)" \
	  CLOCK_TABLE_SIDE=max CLOCK_TABLE_ROWS=$(CLOCK_TABLE_ROWS)/SS.tsv $(CHECKS_STA) $(CURDIR)/scripts/clock_table.tcl > $(CLOCK_TABLE_ROWS)/SS.log 2>&1 || \
	  { grep -v "^Warning\|^Found .* drivers" $(CLOCK_TABLE_ROWS)/SS.log | tail -20; exit 1; }
	@$(checks_flat_environment) FLAT_CLOCKS=propagated FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_FF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_FF) FLAT_LIBS="$(call checks_libs,FF)" \
	  CLOCK_TABLE_SIDE=min CLOCK_TABLE_ROWS=$(CLOCK_TABLE_ROWS)/FF.tsv $(CHECKS_STA) $(CURDIR)/scripts/clock_table.tcl > $(CLOCK_TABLE_ROWS)/FF.log 2>&1 || \
	  { grep -v "^Warning\|^Found .* drivers" $(CLOCK_TABLE_ROWS)/FF.log | tail -20; exit 1; }
	@$(VIEWS_PYTHON) scripts/views_report.py clock-table --late $(CLOCK_TABLE_ROWS)/SS.tsv --early $(CLOCK_TABLE_ROWS)/FF.tsv \
	  --top-database $(call checks_database,tss_top) --bank-database $(call checks_database,tss_bank) --out $(CLOCK_TABLE_VIEW) \
	  $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF) $(FLAT_BANK_SPEF_SS) $(FLAT_BANK_SPEF_FF)
	@grep -v "^Warning\|^Found .* drivers\|^clock-table: clk" $(CLOCK_TABLE_ROWS)/SS.log | sed 's/^/SS late: /'
	@grep -v "^Warning\|^Found .* drivers\|^clock-table: clk" $(CLOCK_TABLE_ROWS)/FF.log | sed 's/^/FF early: /'

# the top without a tree of the flat timing's case
clock-table-case:
	@mkdir -p $(VIEWS_WORK)/cases
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-table $(checks_flat_case) \
	  CLOCK_TABLE_ROWS=$(VIEWS_WORK)/cases/clock_table CLOCK_TABLE_VIEW=$(VIEWS_WORK)/cases/clock_table.rst \
	  > $(VIEWS_WORK)/cases/clock_table.log 2>&1
	@grep "^clock-table: no clock tree" $(VIEWS_WORK)/cases/clock_table.log
	@test ! -e $(VIEWS_WORK)/cases/clock_table.rst
	@echo "clock-table: failed on the bad input, as expected"

# partition budgets of tss_bank: the placed top with the bank's views, and the final top flat
# The placed database must be of the same pass as the final one, so both outlines are compared.
BUDGET_WORK = $(VIEWS_WORK)/budgets
BUDGET_PLACED ?= $(CHECKS_RESULTS)/tss_top/base/3_place.odb
BUDGET_BANK_SDC = $(VIEWS_COMMITTED)/tss_bank/tss_bank.func.sdc
BUDGET_BANK_LIBERTY = $(VIEWS_COMMITTED)/tss_bank/tss_bank_SS.lib
INTEGRATION_DOCUMENT = $(CURDIR)/doc/integration.rst
budget_placed = FLAT_LIBS="$(call views_libs_tss_top,$(1))" FLAT_CLOCKS=ideal BUDGET_SIDE=$(2) BUDGET_DATABASE=$(BUDGET_PLACED) \
  BUDGET_OUT=$(BUDGET_WORK)/placed_$(1).tsv $(VIEWS_OPENROAD) $(CURDIR)/scripts/budget_ports.tcl > $(BUDGET_WORK)/placed_$(1).log 2>&1
budget_final = $(checks_flat_environment) FLAT_CLOCKS=propagated FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(1)) \
  FLAT_LIBS="$(call checks_libs,$(1))" BUDGET_SIDE=$(2) BUDGET_OUT=$(BUDGET_WORK)/final_$(1).tsv \
  $(VIEWS_STA) $(CURDIR)/scripts/budget_ports.tcl > $(BUDGET_WORK)/final_$(1).log 2>&1
views_pins = VIEWS_LEVEL=$(1) VIEWS_DATABASE=$(call checks_database,$(1)) VIEWS_OUT=$(2) $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_pins.tcl

budgets: clock-table
	@$(call checks_readable,$(FLAT_INPUTS) $(BUDGET_PLACED) $(BUDGET_BANK_SDC) $(BUDGET_BANK_LIBERTY) $(VIEWS_BANK_LIB_SS) $(VIEWS_BANK_LIB_FF),budgets)
	@mkdir -p $(BUDGET_WORK)
	@rm -f $(BUDGET_WORK)/*.tsv
	@echo "budgets: tss_bank in the placed top $(BUDGET_PLACED), and flat in the final top $(FLAT_TOP_NETLIST)"
	@jobs=""; \
	( $(call budget_placed,SS,max) ) & jobs="$$jobs $$!:$(BUDGET_WORK)/placed_SS.log"; \
	( $(call budget_placed,FF,min) ) & jobs="$$jobs $$!:$(BUDGET_WORK)/placed_FF.log"; \
	( $(call budget_final,SS,max) ) & jobs="$$jobs $$!:$(BUDGET_WORK)/final_SS.log"; \
	( $(call budget_final,FF,min) ) & jobs="$$jobs $$!:$(BUDGET_WORK)/final_FF.log"; \
	$(views_wait)
	@$(call views_pins,tss_top,$(BUDGET_WORK)/final_outline.tsv) > $(BUDGET_WORK)/final_outline.log 2>&1 || { tail -5 $(BUDGET_WORK)/final_outline.log; exit 1; }
	@$(VIEWS_PYTHON) scripts/views_report.py budgets --document $(INTEGRATION_DOCUMENT) \
	  --bank-sdc $(BUDGET_BANK_SDC) --bank-liberty $(BUDGET_BANK_LIBERTY) \
	  --placed-late $(BUDGET_WORK)/placed_SS.tsv --placed-early $(BUDGET_WORK)/placed_FF.tsv \
	  --final-late $(BUDGET_WORK)/final_SS.tsv --final-early $(BUDGET_WORK)/final_FF.tsv \
	  --clock-late $(CLOCK_TABLE_ROWS)/SS.tsv --clock-early $(CLOCK_TABLE_ROWS)/FF.tsv --final-outline $(BUDGET_WORK)/final_outline.tsv \
	  --placed-database $(BUDGET_PLACED) --top-database $(call checks_database,tss_top) --bank-database $(call checks_database,tss_bank)

# the bank's own placed database in place of the top's
budgets-case: BUDGET_PLACED = $(CHECKS_RESULTS)/tss_bank/base/3_place.odb
budgets-case: BUDGET_WORK = $(VIEWS_WORK)/cases
budgets-case:
	@mkdir -p $(VIEWS_WORK)/cases
	@! $(call budget_placed,SS,max)
	@grep "^budget: .* not 4" $(VIEWS_WORK)/cases/placed_SS.log
	@echo "budgets: failed on the bad input, as expected"

# outline, pins, clocks and scan chains of the final databases, beside the budgets
INTEGRATION_WORK = $(VIEWS_WORK)/integration

integration: budgets
	@test -n "$(call checks_database,tss_top)" -a -n "$(call checks_database,tss_bank)" || { echo "integration: no database of both levels"; exit 1; }
	@mkdir -p $(INTEGRATION_WORK)
	@rm -f $(INTEGRATION_WORK)/*.tsv $(INTEGRATION_WORK)/*_chains.txt
	@for level in tss_bank tss_top; do \
	  case $$level in tss_bank) database="$(call checks_database,tss_bank)";; tss_top) database="$(call checks_database,tss_top)";; esac; \
	  VIEWS_LEVEL=$$level VIEWS_DATABASE=$$database VIEWS_OUT=$(INTEGRATION_WORK)/pins_$$level.tsv \
	    $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_pins.tcl > $(INTEGRATION_WORK)/pins_$$level.log 2>&1 || { tail -5 $(INTEGRATION_WORK)/pins_$$level.log; exit 1; }; \
	  chains=""; [ $$level = tss_top ] && chains=$(INTEGRATION_WORK)/tss_bank/tss_bank_chains.txt; \
	  SCAN_LEVEL=$$level SCAN_DESIGN=$$database SCAN_OUT=$(INTEGRATION_WORK)/$$level SCAN_BLOCK_CHAINS=$$chains \
	    $(VIEWS_OPENROAD) $(CURDIR)/scripts/scan_chains.tcl > $(INTEGRATION_WORK)/chains_$$level.log 2>&1 || { grep "^scan-shift" $(INTEGRATION_WORK)/chains_$$level.log; tail -5 $(INTEGRATION_WORK)/chains_$$level.log; exit 1; }; \
	  grep "^scan-shift: $$level," $(INTEGRATION_WORK)/chains_$$level.log; \
	done
	@$(VIEWS_PYTHON) scripts/views_report.py integration --document $(INTEGRATION_DOCUMENT) \
	  --pins $(INTEGRATION_WORK)/pins_tss_bank.tsv $(INTEGRATION_WORK)/pins_tss_top.tsv \
	  --chains $(INTEGRATION_WORK)/tss_bank/tss_bank_chains.txt $(INTEGRATION_WORK)/tss_top/tss_top_chains.txt \
	  --clock-late $(CLOCK_TABLE_ROWS)/SS.tsv --clock-early $(CLOCK_TABLE_ROWS)/FF.tsv \
	  --top-database $(call checks_database,tss_top) --bank-database $(call checks_database,tss_bank)
