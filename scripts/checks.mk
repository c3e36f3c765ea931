CHECKS_WORK = $(CURDIR)/build/checks
CHECKS_RESULTS = $(FLOW_WORK)/results/asap7
CHECKS_THREADS = 4
CHECKS_OPENROAD = openroad -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_IVERILOG = iverilog -g2012
CHECKS_CASES = $(CURDIR)/tests/cases
LEVEL ?= tss_bank

.PHONY: check-scan-shift check-reset-x check-flat-timing check-clock-table check-design-targets check-gate-replay check-power-drop
.PHONY: check-scan-shift-case check-reset-x-case check-flat-timing-case check-clock-table-case check-design-targets-case check-gate-replay-case check-power-drop-case
.PHONY: checks-views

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

# gate-level replay of the top
# The RTL bench records the top's ports (scripts/replay_record.sv, bound into the bench), and the
# top's synthesized and final netlists, each with the bank's netlist of the same stage, the RAM
# models and the kit's cell models, replay them in Icarus (scripts/replay_top_tb.sv). It stands in
# for signoff's gate simulation of the top, whose simulation of the synthesized netlist lost a
# combinational update (see signoff/pending, gatesim). The final netlists are those of signoff's
# run of each level when it has run, else the flow's. A test with a seed is written test/seed.
REPLAY_TESTS ?= workload latency flows ways order work ring resets reset_ports errors random/1 random/2 random/15 random/48
REPLAY_NETLISTS ?= synth final
REPLAY_JOBS ?= 4
REPLAY_TIMEOUT ?= 1h
REPLAY_LIMIT_NS ?= 0
REPLAY_WORK = $(CHECKS_WORK)/replay
REPLAY_SIGNOFF = $(CURDIR)/build/signoff
replay_final = $(firstword $(wildcard $(REPLAY_SIGNOFF)/$(1)/layout/final.v $(CHECKS_RESULTS)/$(1)/base/6_final.v))
REPLAY_NETLIST ?= $(call checks_synthesized,tss_top)
REPLAY_BANK_NETLIST ?= $(call checks_synthesized,tss_bank)
REPLAY_FINAL_NETLIST ?= $(call replay_final,tss_top)
REPLAY_FINAL_BANK_NETLIST ?= $(call replay_final,tss_bank)
REPLAY_TOP_synth = $(REPLAY_NETLIST)
REPLAY_BANK_synth = $(REPLAY_BANK_NETLIST)
REPLAY_VVP_synth = $(REPLAY_WORK)/replay.vvp
REPLAY_TOP_final = $(REPLAY_FINAL_NETLIST)
REPLAY_BANK_final = $(REPLAY_FINAL_BANK_NETLIST)
REPLAY_VVP_final = $(REPLAY_WORK)/replay_final.vvp
REPLAY_RTL = $(shell grep -o '"rtl/[^"]*"' designs/tss_top.json | tr -d '"')
REPLAY_BENCH = tb/tss_tb_if.sv tb/tss_ref_model.sv tb/tss_bench.sv tb/tss_tb.sv

$(REPLAY_WORK)/rtl/bench: $(REPLAY_RTL) $(REPLAY_BENCH) $(CHECKS_RAMS) scripts/replay_icg.sv scripts/replay_record.sv
	@mkdir -p $(REPLAY_WORK)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module tss_tb -Irtl -Itb --Mdir $(REPLAY_WORK)/rtl -o bench -j $(CHECKS_THREADS) \
	  $(REPLAY_RTL) $(CHECKS_RAMS) scripts/replay_icg.sv $(REPLAY_BENCH) scripts/replay_record.sv \
	  > $(REPLAY_WORK)/rtl_build.log 2>&1 || { tail -20 $(REPLAY_WORK)/rtl_build.log; exit 1; }

# The kit's models start every flop and latch unknown, and the RAM models every word, where the RTL
# bench starts them at 0. The top's registers without reset and its unwritten RAM words then make
# outputs unknown through the netlist's reconvergent logic, so the replay's copies start them at 0.
$(REPLAY_WORK)/models/done: $(CHECKS_CELLS)/done $(CHECKS_RAMS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in $(CHECKS_CELLS)/*.v; do \
	  perl -0pe 's/\n(\s*)table\n/\n$$1initial q = 1\x27b0;\n$$1table\n/g' $$file > $(@D)/$$(basename $$file) || exit 1; \
	done
	@test $$(cat $(@D)/*.v | grep -c "^primitive") -eq $$(cat $(@D)/*.v | grep -c "initial q = ") \
	  || { echo "gate-replay: a primitive of the kit's models has no initial state"; exit 1; }
	@for file in $(CHECKS_RAMS); do \
	  perl -0pe 's/^(\s*)logic \[\d+:0\] memory \[(\d+)\];\n/$$&$$1initial for (int i = 0; i < $$2; i++) memory[i] = \x270;\n/m or die "gate-replay: no memory array in $$ARGV\n"' \
	    $$file > $(@D)/$$(basename $$file) || exit 1; \
	done
	@touch $@

# The netlists are not prerequisites, since the flow's own rules write them and make would run
# those. A list of their checksums, written again only when it changes, stands in for them.
.PHONY: replay-netlists
replay-netlists:

$(REPLAY_WORK)/%/netlists: replay-netlists
	@test -n "$(REPLAY_TOP_$*)" || { echo "gate-replay: no $* netlist of tss_top"; exit 1; }
	@test -n "$(REPLAY_BANK_$*)" || { echo "gate-replay: no $* netlist of tss_bank"; exit 1; }
	@mkdir -p $(@D)
	@sha1sum $(REPLAY_TOP_$*) $(REPLAY_BANK_$*) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Yosys writes the bank's local parameters as an override on its black box, which the bank's own
# netlist does not declare, so the copy under test drops it.
define replay_compile
	@perl -0pe 's/\btss_bank\s+#\((?:\s*\.\w+\([^()]*\)\s*,?)*\s*\)/tss_bank/g' $(REPLAY_TOP_$(1)) > $(REPLAY_WORK)/$(1)/netlist.v
	@$(CHECKS_IVERILOG) -s replay_top_tb -o $@ scripts/replay_top_tb.sv $(REPLAY_WORK)/$(1)/netlist.v $(REPLAY_BANK_$(1)) \
	  $(REPLAY_WORK)/models/*.v $(REPLAY_WORK)/models/*.sv > $(REPLAY_WORK)/$(1)/compile.log 2>&1 \
	  || { grep -v "sorry: ifnone" $(REPLAY_WORK)/$(1)/compile.log | tail -20; exit 1; }
endef

$(REPLAY_VVP_synth): $(REPLAY_WORK)/synth/netlists scripts/replay_top_tb.sv $(REPLAY_WORK)/models/done
	$(call replay_compile,synth)

$(REPLAY_VVP_final): $(REPLAY_WORK)/final/netlists scripts/replay_top_tb.sv $(REPLAY_WORK)/models/done
	$(call replay_compile,final)

# runs as "netlist test vvp", the test with _ for /
REPLAY_RUNS = $(foreach netlist,$(REPLAY_NETLISTS),$(foreach test,$(REPLAY_TESTS),"$(netlist) $(subst /,_,$(test)) $(REPLAY_VVP_$(netlist))"))
replay_netlists = for netlist in $(REPLAY_NETLISTS); do case $$netlist in synth|final) ;; \
  *) echo "gate-replay: REPLAY_NETLISTS takes synth and final, not '$$netlist'"; exit 1;; esac; done

# Each test is recorded on the RTL, which must pass the bench. The replays run REPLAY_JOBS at a time,
# each in about 0.45 GB on the synthesized netlist and 0.75 GB on the final one.
check-gate-replay: $(REPLAY_WORK)/rtl/bench $(foreach netlist,$(REPLAY_NETLISTS),$(REPLAY_VVP_$(netlist)))
	@$(replay_netlists)
	@$(foreach netlist,$(REPLAY_NETLISTS),echo "gate-replay: $(netlist) tss_top $(REPLAY_TOP_$(netlist)), tss_bank $(REPLAY_BANK_$(netlist))";)
	@for test in $(REPLAY_TESTS); do \
	  name=$$(echo $$test | tr / _); \
	  args="+test=$${test%%/*}"; case $$test in */*) args="$$args +seed=$${test##*/}";; esac; \
	  $(REPLAY_WORK)/rtl/bench $$args +period_ns=1.111 +replay_file=$(REPLAY_WORK)/$$name.txt > $(REPLAY_WORK)/rtl_$$name.log 2>&1; \
	  grep -q "^BENCH PASS" $(REPLAY_WORK)/rtl_$$name.log || { echo "gate-replay: the RTL bench fails $$test"; exit 1; }; \
	done
	@rm -f $(foreach netlist,$(REPLAY_NETLISTS),$(REPLAY_WORK)/$(netlist)/run_*.log)
	@start=$$(date +%s); \
	printf '%s\n' $(REPLAY_RUNS) | xargs -P $(REPLAY_JOBS) -L 1 sh -c 'begin=$$(date +%s); \
	  timeout $(REPLAY_TIMEOUT) vvp -n $$3 +replay_file=$(REPLAY_WORK)/$$2.txt +replay_limit_ns=$(REPLAY_LIMIT_NS) \
	    > $(REPLAY_WORK)/$$1/run_$$2.log 2>&1; \
	  echo "status $$? seconds $$(($$(date +%s) - begin))" >> $(REPLAY_WORK)/$$1/run_$$2.log' replay; \
	seconds=$$(($$(date +%s) - start)); \
	failed=0; runs=0; \
	for netlist in $(REPLAY_NETLISTS); do for test in $(REPLAY_TESTS); do \
	  log=$(REPLAY_WORK)/$$netlist/run_$$(echo $$test | tr / _).log; runs=$$((runs + 1)); \
	  summary=$$(grep -E "^replay: [0-9]+ lines" $$log | sed "s/^replay: //"); \
	  status=$$(sed -n "s/^status \([0-9]*\) .*/\1/p" $$log); \
	  took=$$(sed -n "s/^status .* seconds //p" $$log); \
	  if [ "$$status" = 0 ] && grep -q "^replay: PASS" $$log; then result=ok; else result=MISS; failed=$$((failed + 1)); fi; \
	  case "$$status" in 124) summary="timed out after $(REPLAY_TIMEOUT)";; 0) ;; *) summary="$${summary:-no summary}, exit $$status";; esac; \
	  echo "gate-replay: $$netlist $$test: $${summary:-no summary}, $$took s $$result"; \
	  if [ $$result = MISS ]; then grep "^replay: " $$log | grep -v "^replay: [0-9]* lines" | head -4 | sed "s/^/  /"; fi; \
	done; done; \
	echo "gate-replay: $$runs runs in $$seconds s, $(REPLAY_JOBS) at a time"; \
	if [ $$failed -ne 0 ]; then echo "gate-replay: $$failed of $$runs runs differ from the RTL"; exit 1; fi; \
	echo "gate-replay: every replayed output equals the RTL's"

# the latency test's recording with one output sample changed: add_ready at the first sample after
# 100 ns is flipped, so the replay of each netlist must report it
check-gate-replay-case: $(REPLAY_WORK)/rtl/bench $(foreach netlist,$(REPLAY_NETLISTS),$(REPLAY_VVP_$(netlist)))
	@$(replay_netlists)
	@$(REPLAY_WORK)/rtl/bench +test=latency +period_ns=1.111 +replay_file=$(REPLAY_WORK)/case.txt > $(REPLAY_WORK)/rtl_case.log 2>&1
	@awk '!done && $$1 == "O" && $$2 > 100000 { $$4 = 1 - $$4; done = 1 } { print }' $(REPLAY_WORK)/case.txt > $(REPLAY_WORK)/case_bad.txt
	@$(foreach netlist,$(REPLAY_NETLISTS),\
	  vvp -n $(REPLAY_VVP_$(netlist)) +replay_file=$(REPLAY_WORK)/case_bad.txt +replay_limit_ns=400 > $(REPLAY_WORK)/$(netlist)/case.log 2>&1; \
	  grep -q "^replay: FAIL" $(REPLAY_WORK)/$(netlist)/case.log || { echo "gate-replay: the $(netlist) netlist did not fail on the bad input"; exit 1; }; \
	  grep -E "add_ready recorded" $(REPLAY_WORK)/$(netlist)/case.log | sed "s/^replay:/gate-replay: $(netlist)/";)
	@echo "gate-replay: failed on the bad input on every netlist, as expected"

# libraries of a corner, every threshold voltage and both RAM views
CHECKS_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
checks_libs = $(foreach vt,LVT RVT SLVT,$(patsubst %,$(CHECKS_NLDM)/asap7sc7p5t_%,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(CHECKS_NLDM)/fakeregfile_128x64.lib $(CHECKS_NLDM)/fakeram7_64x28.lib

# views of both levels: signoff's netlist and extracted parasitics once it has run a level, else the
# flow's final netlist and extraction, else the netlist and placement parasitics of its newest database
CHECKS_SIGNOFF = $(CURDIR)/build/signoff
CHECKS_RUN_tss_bank = $(CHECKS_SIGNOFF)/tss_bank
CHECKS_RUN_tss_top = $(CHECKS_SIGNOFF)/tss_top
CHECKS_VIEWS = $(CHECKS_WORK)/views
checks_signed = $(wildcard $(CHECKS_RUN_$(1))/layout/final.v)
checks_final = $(wildcard $(CHECKS_RESULTS)/$(1)/base/6_final.spef)
checks_netlist = $(if $(call checks_signed,$(1)),$(CHECKS_RUN_$(1))/layout/final.v,$(if $(call checks_final,$(1)),$(CHECKS_RESULTS)/$(1)/base/6_final.v,$(CHECKS_VIEWS)/$(1).v))
checks_spef = $(if $(call checks_signed,$(1)),$(firstword $(wildcard $(foreach corner,$(2),$(CHECKS_RUN_$(1))/parasitics/$(corner).spef)) \
  $(CHECKS_RUN_$(1))/parasitics/$(firstword $(2)).spef),$(if $(call checks_final,$(1)),$(call checks_final,$(1)),$(CHECKS_VIEWS)/$(1).spef))
FLAT_TOP_NETLIST ?= $(call checks_netlist,tss_top)
FLAT_BANK_NETLIST ?= $(call checks_netlist,tss_bank)
FLAT_TOP_SPEF_SS ?= $(call checks_spef,tss_top,SS WC)
FLAT_TOP_SPEF_FF ?= $(call checks_spef,tss_top,FF BC)
FLAT_BANK_SPEF_SS ?= $(call checks_spef,tss_bank,SS WC)
FLAT_BANK_SPEF_FF ?= $(call checks_spef,tss_bank,FF BC)
checks_placed = $(filter %/3_place.odb,$(foreach level,tss_bank tss_top,$(if $(call checks_signed,$(level))$(call checks_final,$(level)),,$(call checks_database,$(level)))))
FLAT_CLOCKS ?= $(if $(checks_placed),ideal,propagated)
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF) $(FLAT_BANK_SPEF_SS) $(FLAT_BANK_SPEF_FF)
CHECKS_STA = sta -no_splash -threads $(CHECKS_THREADS) -exit

# flow views are written again whenever the database is newer
checks-views:
	@for level in tss_bank tss_top; do \
	  case " $(FLAT_INPUTS) " in *" $(CHECKS_VIEWS)/$$level."*) ;; *) continue;; esac; \
	  case $$level in tss_bank) database="$(call checks_database,tss_bank)";; tss_top) database="$(call checks_database,tss_top)";; esac; \
	  test -n "$$database" || { echo "views: no placed database of $$level"; exit 1; }; \
	  test "$(CHECKS_VIEWS)/$$level.spef" -nt "$$database" && continue; \
	  mkdir -p $(CHECKS_VIEWS); \
	  VIEWS_LEVEL=$$level VIEWS_DESIGN=$$database VIEWS_OUT=$(CHECKS_VIEWS)/$$level VIEWS_LIBS="$(call checks_libs,SS)" \
	    $(CHECKS_OPENROAD) $(CURDIR)/scripts/level_views.tcl > $(CHECKS_VIEWS)/$$level.log 2>&1 || { tail -20 $(CHECKS_VIEWS)/$$level.log; rm -f $(CHECKS_VIEWS)/$$level.spef; exit 1; }; \
	  echo "views: $$level netlist and placement parasitics from $$database"; \
	done

checks_flat_environment = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_CLOCKS=$(FLAT_CLOCKS)
checks_readable = for file in $(1); do test -r $$file || { echo "$(2): cannot read $$file"; exit 1; }; done

# flat timing across both levels: setup and hold at SS, hold at FF
FLAT_WORK = $(CHECKS_WORK)/flat

check-flat-timing: checks-views
	@$(call checks_readable,$(FLAT_INPUTS),flat-timing)
	@mkdir -p $(FLAT_WORK)
	@echo "flat-timing: tss_top $(FLAT_TOP_NETLIST), four copies of tss_bank $(FLAT_BANK_NETLIST), mode func, clocks $(FLAT_CLOCKS)"
	@status=0; \
	$(checks_flat_environment) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_SS) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_SS) FLAT_CORNER=SS FLAT_CHECKS="setup hold" \
	  FLAT_LIBS="$(call checks_libs,SS)" $(CHECKS_STA) $(CURDIR)/scripts/flat_timing.tcl > $(FLAT_WORK)/SS.log 2>&1 || status=1; \
	$(checks_flat_environment) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_FF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_FF) FLAT_CORNER=FF FLAT_CHECKS="hold" \
	  FLAT_LIBS="$(call checks_libs,FF)" $(CHECKS_STA) $(CURDIR)/scripts/flat_timing.tcl > $(FLAT_WORK)/FF.log 2>&1 || status=1; \
	printf "%-6s %-6s %10s %11s %10s  %s\n" corner check "worst (ps)" "total (ps)" endpoints result; \
	for corner in SS FF; do \
	  grep "^flat-timing-row " $(FLAT_WORK)/$$corner.log | cut -d" " -f2-; \
	  grep -q "^flat-timing-row " $(FLAT_WORK)/$$corner.log || { echo "$$corner: no figures"; grep -v "Warning" $(FLAT_WORK)/$$corner.log | tail -5; status=1; }; \
	done; \
	echo "flat-timing: paths and logs in $(FLAT_WORK)"; \
	exit $$status

# the case: a top without a tree, whose wire into bank 0 is loaded far past the cycle
checks_flat_case = FLAT_CLOCKS=propagated FLAT_TOP_NETLIST=$(CHECKS_CASES)/checks_flat_top.v FLAT_BANK_NETLIST=$(CHECKS_CASES)/checks_flat_bank.v \
  FLAT_TOP_SPEF_SS=$(CHECKS_CASES)/checks_flat_top.spef FLAT_TOP_SPEF_FF=$(CHECKS_CASES)/checks_flat_top.spef \
  FLAT_BANK_SPEF_SS=$(CHECKS_CASES)/checks_flat_bank.spef FLAT_BANK_SPEF_FF=$(CHECKS_CASES)/checks_flat_bank.spef

check-flat-timing-case:
	@mkdir -p $(CHECKS_WORK)
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing $(checks_flat_case) \
	  FLAT_WORK=$(CHECKS_WORK)/cases/flat_timing > $(CHECKS_WORK)/flat_timing_case.log 2>&1
	@grep -E "^SS +setup .* MISS" $(CHECKS_WORK)/flat_timing_case.log
	@echo "flat-timing: failed on the bad input, as expected"

# insertion delay from clk to every clock pin of both levels, at SS
CLOCK_TABLE_WORK = $(CHECKS_WORK)/clock_table

check-clock-table: checks-views
	@$(call checks_readable,$(FLAT_INPUTS),clock-table)
	@mkdir -p $(CLOCK_TABLE_WORK)
	@echo "clock-table: clk of tss_top $(FLAT_TOP_NETLIST) and four copies of tss_bank $(FLAT_BANK_NETLIST), SS, late arrival, derated"
	@$(checks_flat_environment) FLAT_CLOCKS=propagated FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_SS) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_SS) FLAT_LIBS="$(call checks_libs,SS)" \
	  $(CHECKS_STA) $(CURDIR)/scripts/clock_table.tcl > $(CLOCK_TABLE_WORK)/SS.log 2>&1; \
	status=$$?; \
	grep -v "^Warning\|^Found .* drivers" $(CLOCK_TABLE_WORK)/SS.log | tail -40; \
	exit $$status

check-clock-table-case:
	@mkdir -p $(CHECKS_WORK)
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-table $(checks_flat_case) \
	  CLOCK_TABLE_WORK=$(CHECKS_WORK)/cases/clock_table > $(CHECKS_WORK)/clock_table_case.log 2>&1
	@grep "^clock-table: no clock tree" $(CHECKS_WORK)/clock_table_case.log
	@echo "clock-table: failed on the bad input, as expected"

# design targets that signoff does not judge, on the newest database of a level
TARGETS_DESIGN ?= $(call checks_database,$(LEVEL))
CHECKS_HOLD_PREFIX = hold

check-design-targets:
	@$(call checks_level,design-targets)
	@test -n "$(TARGETS_DESIGN)" || { echo "design-targets: no placed database of $(LEVEL)"; exit 1; }
	@mkdir -p $(CHECKS_WORK)/design_targets
	@TARGETS_LEVEL=$(LEVEL) TARGETS_DESIGN=$(TARGETS_DESIGN) TARGETS_HOLD_PREFIX=$(CHECKS_HOLD_PREFIX) \
	  TARGETS_RUN_tss_bank=$(CHECKS_RUN_tss_bank) TARGETS_RUN_tss_top=$(CHECKS_RUN_tss_top) \
	  TARGETS_ROOT=$(CURDIR) $(CHECKS_OPENROAD) $(CURDIR)/scripts/design_targets.tcl \
	  > $(CHECKS_WORK)/design_targets/$(LEVEL).log 2>&1; \
	status=$$?; \
	sed -n '/^design-targets:/,$$p' $(CHECKS_WORK)/design_targets/$(LEVEL).log; \
	grep -q "^design-targets: " $(CHECKS_WORK)/design_targets/$(LEVEL).log || tail -20 $(CHECKS_WORK)/design_targets/$(LEVEL).log; \
	exit $$status

# a bank far off every target, with no signoff run
check-design-targets-case:
	@mkdir -p $(CHECKS_WORK)
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-design-targets LEVEL=tss_bank \
	  TARGETS_DESIGN=$(CHECKS_CASES)/checks_design_targets_bank.def \
	  CHECKS_RUN_tss_bank=$(CHECKS_WORK)/cases/no_signoff CHECKS_RUN_tss_top=$(CHECKS_WORK)/cases/no_signoff \
	  > $(CHECKS_WORK)/design_targets_case.log 2>&1
	@grep -E "^(utilization|aspect|SLVT|hold|IR drop).* MISS" $(CHECKS_WORK)/design_targets_case.log
	@echo "design-targets: failed on the bad input, as expected"

# a square top over the die area goal, with no bank copies and no signoff run
.PHONY: check-design-targets-top-case

check-design-targets-top-case:
	@mkdir -p $(CHECKS_WORK)
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-design-targets LEVEL=tss_top \
	  TARGETS_DESIGN=$(CHECKS_CASES)/checks_design_targets_top.def CHECKS_WORK=$(CHECKS_WORK)/cases/design_targets_top \
	  CHECKS_RUN_tss_bank=$(CHECKS_WORK)/cases/no_signoff CHECKS_RUN_tss_top=$(CHECKS_WORK)/cases/no_signoff \
	  > $(CHECKS_WORK)/design_targets_top_case.log 2>&1
	@grep -E "^aspect.* MISS" $(CHECKS_WORK)/design_targets_top_case.log
	@grep -E "^die area.* MISS" $(CHECKS_WORK)/design_targets_top_case.log
	@echo "design-targets: failed on the bad top, as expected"

# power and static drop of the top at TT
# Stands in for signoff's power and ir checks of the top, whose activity run fails like its gate
# simulation (pending row tss_top:power). The activity is the gate replay's dump of the
# synthesized netlist over a window of the workload test's sustained traffic. Each bank takes the
# logic power of its own sign-off run, and each RAM, in the banks and at the top, the
# specification's figure.
POWER_DESIGN ?= $(call checks_database,tss_top)
POWER_SPEF ?= $(wildcard $(basename $(POWER_DESIGN)).spef)
POWER_CONFIG ?= signoff/tss_top.toml
POWER_BANK_REPORT ?= $(CHECKS_RUN_tss_bank)/report.json
POWER_BANK_LIB ?= $(CHECKS_RESULTS)/tss_bank/base/tss_bank_TC.lib
POWER_BANK_NETLIST ?= $(call checks_netlist,tss_bank)
POWER_WORK = $(CHECKS_WORK)/power_drop
POWER_OUT ?= $(POWER_WORK)
# the TT supply, and the width of the M9 straps that each bump feeds
POWER_VOLTS = 0.70
POWER_BUMP_UM = 1.9
# The workload test sustains its traffic from about cycle 400 to 4,800, so the window starts after
# 1,000 cycles. Its 2,000 cycles dump 280 MB in about 3 minutes.
POWER_VCD_FROM = 1000
POWER_VCD_CYCLES = 2000
POWER_VCD ?= $(POWER_WORK)/workload_$(POWER_VCD_FROM)_$(POWER_VCD_CYCLES).vcd
# share of the register outputs that must take their activity from the dump, in percent
POWER_ANNOTATED_FLOOR = 95

$(POWER_WORK)/workload_%.vcd: $(REPLAY_WORK)/rtl/bench $(REPLAY_WORK)/replay.vvp
	@mkdir -p $(@D)
	@rm -f $(@D)/workload_*.vcd
	@$(REPLAY_WORK)/rtl/bench +test=workload +period_ns=1.111 +replay_file=$(@D)/workload.txt > $(@D)/rtl_workload.log 2>&1; \
	  grep -q "^BENCH PASS" $(@D)/rtl_workload.log || { echo "power-drop: the RTL bench fails workload"; exit 1; }
	@timeout 1h vvp -n $(REPLAY_WORK)/replay.vvp +replay_file=$(@D)/workload.txt +vcd_file=$@.part \
	  +vcd_from_cycle=$(POWER_VCD_FROM) +vcd_cycles=$(POWER_VCD_CYCLES) > $(@D)/replay_workload.log 2>&1; \
	  grep -q "^replay: PASS" $(@D)/replay_workload.log || { grep "^replay: " $(@D)/replay_workload.log | tail -5; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep "^replay: activity" $(@D)/replay_workload.log

check-power-drop: $(POWER_VCD)
	@test -n "$(POWER_DESIGN)" || { echo "power-drop: no placed database of tss_top"; exit 1; }
	@$(call checks_readable,$(POWER_DESIGN) $(POWER_SPEF) $(POWER_BANK_LIB) $(POWER_BANK_NETLIST) $(POWER_VCD),power-drop)
	@mkdir -p $(POWER_OUT)
	@python3 scripts/power_inputs.py $(POWER_CONFIG) $(POWER_BANK_REPORT) $(POWER_BANK_NETLIST) $(POWER_VOLTS) $(POWER_BUMP_UM) $(POWER_OUT)
	@POWER_DESIGN=$(POWER_DESIGN) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_OUT) POWER_VCD=$(POWER_VCD) \
	  POWER_LIBS="$(call checks_libs,TT) $(POWER_BANK_LIB)" POWER_ANNOTATED_FLOOR=$(POWER_ANNOTATED_FLOOR) \
	  $(CHECKS_OPENROAD) $(CURDIR)/scripts/power_drop.tcl > $(POWER_OUT)/power_drop.log 2>&1; \
	status=$$?; \
	if grep -q "^figure " $(POWER_OUT)/power_drop.log; then \
	  grep "^power-drop: tss_top from" $(POWER_OUT)/power_drop.log; \
	  sed -n '/^figure /,$$p' $(POWER_OUT)/power_drop.log; \
	else \
	  grep "^power-drop: " $(POWER_OUT)/power_drop.log || tail -20 $(POWER_OUT)/power_drop.log; \
	  status=1; \
	fi; \
	exit $$status

# the top's grid fed by one bump a rail, VDD at the lower left corner and VSS at the upper right
check-power-drop-case:
	@mkdir -p $(CHECKS_WORK)
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-power-drop POWER_CONFIG=$(CHECKS_CASES)/power_drop_corner.toml \
	  POWER_OUT=$(CHECKS_WORK)/cases/power_drop > $(CHECKS_WORK)/power_drop_case.log 2>&1
	@grep -E "^VDD worst drop .* MISS" $(CHECKS_WORK)/power_drop_case.log
	@echo "power-drop: failed on the bad input, as expected"
