CHECKS_WORK = $(CURDIR)/build/checks
CHECKS_RESULTS = $(CURDIR)/build/flow/results/asap7
CHECKS_THREADS = 4
CHECKS_OPENROAD = openroad -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_IVERILOG = iverilog -g2012
CHECKS_CASES = $(CURDIR)/tests/cases
LEVEL ?= tss_bank

.PHONY: check-scan-shift check-reset-x check-scan-shift-case check-reset-x-case

# newest database of a level, from the routed one back to placement
checks_database = $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,$(CHECKS_RESULTS)/$(1)/base/$(stage).odb)))
checks_synthesized = $(firstword $(wildcard $(CHECKS_RESULTS)/$(1)/base/1_2_yosys.v $(CHECKS_RESULTS)/$(1)/base/1_synth.v))
checks_level = case "$(LEVEL)" in tss_bank|tss_top) ;; *) echo "$(1): LEVEL must be tss_bank or tss_top, not '$(LEVEL)'"; exit 1;; esac

# cell models
# The kit models only its RVT cells. LVT and SLVT cells have the same functions, so each gets a renamed copy.
CHECKS_CELLS = $(CHECKS_WORK)/cells
CHECKS_RAMS = $(CURDIR)/model/ram/fakeregfile_128x64.sv $(CURDIR)/model/ram/fakeram7_64x28.sv

$(CHECKS_CELLS)/done:
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for file in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done
	@touch $@

# scan shift through every chain
SCAN_DESIGN ?= $(call checks_database,$(LEVEL))
SCAN_BANK_DESIGN ?= $(call checks_database,tss_bank)
SCAN_WORK = $(CHECKS_WORK)/scan/$(LEVEL)

check-scan-shift: $(CHECKS_CELLS)/done
	@$(call checks_level,scan-shift)
	@test -n "$(SCAN_DESIGN)" || { echo "scan-shift: no placed database of $(LEVEL)"; exit 1; }
	@echo "scan-shift: $(LEVEL) from $(SCAN_DESIGN)"
	@rm -rf $(SCAN_WORK)
	@mkdir -p $(SCAN_WORK)
ifeq ($(LEVEL),tss_top)
	@test -n "$(SCAN_BANK_DESIGN)" || { echo "scan-shift: no placed database of tss_bank"; exit 1; }
	@SCAN_LEVEL=tss_bank SCAN_DESIGN=$(SCAN_BANK_DESIGN) SCAN_OUT=$(SCAN_WORK)/bank \
	  $(CHECKS_OPENROAD) $(CURDIR)/scripts/scan_chains.tcl > $(SCAN_WORK)/bank_chains.log 2>&1 || { tail -20 $(SCAN_WORK)/bank_chains.log; exit 1; }
	@SCAN_LEVEL=$(LEVEL) SCAN_DESIGN=$(SCAN_DESIGN) SCAN_OUT=$(SCAN_WORK) SCAN_BLOCK_CHAINS=$(SCAN_WORK)/bank/tss_bank_chains.txt \
	  $(CHECKS_OPENROAD) $(CURDIR)/scripts/scan_chains.tcl > $(SCAN_WORK)/chains.log 2>&1 || { tail -20 $(SCAN_WORK)/chains.log; exit 1; }
else
	@SCAN_LEVEL=$(LEVEL) SCAN_DESIGN=$(SCAN_DESIGN) SCAN_OUT=$(SCAN_WORK) \
	  $(CHECKS_OPENROAD) $(CURDIR)/scripts/scan_chains.tcl > $(SCAN_WORK)/chains.log 2>&1 || { tail -20 $(SCAN_WORK)/chains.log; exit 1; }
endif
	@grep "^scan-shift:" $(SCAN_WORK)/chains.log
	@$(CHECKS_IVERILOG) -s scan_shift_tb -I $(SCAN_WORK) -o $(SCAN_WORK)/shift.vvp $(CURDIR)/scripts/scan_shift_tb.sv \
	  $(SCAN_WORK)/$(LEVEL).v $(if $(filter tss_top,$(LEVEL)),$(SCAN_WORK)/bank/tss_bank.v) $(CHECKS_RAMS) $(CHECKS_CELLS)/*.v \
	  > $(SCAN_WORK)/compile.log 2>&1 || { grep -v "sorry: ifnone" $(SCAN_WORK)/compile.log | tail -20; exit 1; }
	@timeout 4h vvp -n $(SCAN_WORK)/shift.vvp

# a bank whose third flop never shifts: its chain is connected, but delivers nothing
check-scan-shift-case:
	@mkdir -p $(CHECKS_WORK)
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-shift LEVEL=tss_bank SCAN_DESIGN=$(CHECKS_CASES)/checks_scan_shift_bank.v \
	  SCAN_WORK=$(CHECKS_WORK)/cases/scan_shift > $(CHECKS_WORK)/scan_shift_case.log 2>&1
	@grep -E "^0 .* none .* MISS" $(CHECKS_WORK)/scan_shift_case.log
	@echo "scan-shift: failed on the bad input, as expected"

# no control output unknown after reset, on the synthesized netlist
RESET_X_NETLIST ?= $(call checks_synthesized,$(LEVEL))
RESET_X_BANK_NETLIST ?= $(call checks_synthesized,tss_bank)
RESET_X_WORK = $(CHECKS_WORK)/reset_x/$(LEVEL)

# Yosys writes the bank's local parameters as an override on its black box, which the bank's own
# netlist does not declare, so the copy under test drops it.
check-reset-x: $(CHECKS_CELLS)/done
	@$(call checks_level,reset-x)
	@test -n "$(RESET_X_NETLIST)" || { echo "reset-x: no synthesized netlist of $(LEVEL)"; exit 1; }
	@echo "reset-x: $(LEVEL) from $(RESET_X_NETLIST)"
	@rm -rf $(RESET_X_WORK)
	@mkdir -p $(RESET_X_WORK)
ifeq ($(LEVEL),tss_top)
	@test -n "$(RESET_X_BANK_NETLIST)" || { echo "reset-x: no synthesized netlist of tss_bank"; exit 1; }
	@perl -0pe 's/\btss_bank\s+#\((?:\s*\.\w+\([^()]*\)\s*,?)*\s*\)/tss_bank/g' $(RESET_X_NETLIST) > $(RESET_X_WORK)/netlist.v
	@$(CHECKS_IVERILOG) -s reset_x_top_tb -o $(RESET_X_WORK)/reset.vvp $(CURDIR)/scripts/reset_x_top_tb.sv \
	  $(RESET_X_WORK)/netlist.v $(RESET_X_BANK_NETLIST) $(CHECKS_RAMS) $(CHECKS_CELLS)/*.v \
	  > $(RESET_X_WORK)/compile.log 2>&1 || { grep -v "sorry: ifnone" $(RESET_X_WORK)/compile.log | tail -20; exit 1; }
else
	@$(CHECKS_IVERILOG) -s reset_x_bank_tb -o $(RESET_X_WORK)/reset.vvp $(CURDIR)/scripts/reset_x_bank_tb.sv \
	  $(RESET_X_NETLIST) $(CHECKS_RAMS) $(CHECKS_CELLS)/*.v \
	  > $(RESET_X_WORK)/compile.log 2>&1 || { grep -v "sorry: ifnone" $(RESET_X_WORK)/compile.log | tail -20; exit 1; }
endif
	@timeout 1h vvp -n $(RESET_X_WORK)/reset.vvp

# a bank whose stat_ready flop has no reset
check-reset-x-case:
	@mkdir -p $(CHECKS_WORK)
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x LEVEL=tss_bank RESET_X_NETLIST=$(CHECKS_CASES)/checks_reset_x_bank.v \
	  RESET_X_WORK=$(CHECKS_WORK)/cases/reset_x > $(CHECKS_WORK)/reset_x_case.log 2>&1
	@grep -E "^stat_ready .* MISS" $(CHECKS_WORK)/reset_x_case.log
	@echo "reset-x: failed on the bad input, as expected"
