SHELL = /bin/bash
SIGNOFF = signoff
SIGNOFF_CORES = 8
LEVELS = tss_bank tss_top

.PHONY: all ci ci-group ci-function ci-early bench coverage clean

all: bench

include flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/views.mk

# function checks of both levels
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/bench/$$level || exit 1; \
	done

ci-function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/ci/$$level || exit 1; \
	done

# line and branch coverage of both levels
coverage:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage -j $(SIGNOFF_CORES) --out build/coverage/$$level || exit 1; \
	done

# constraints of both levels before routing, on the bank that ci-flow placed and the top synthesized
# on that bank's views
ci-early: ci-top-synth
	$(SIGNOFF) run signoff/tss_bank.toml --early $(FLOW_WORK)/ci/results/asap7/tss_bank/base/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out build/ci/tss_bank.early
	$(SIGNOFF) run signoff/tss_top.toml --early $(FLOW_WORK)/ci/results/asap7/tss_top/base/1_2_yosys.v -D work=$(FLOW_WORK)/ci -j $(SIGNOFF_CORES) --out build/ci/tss_top.early

# two groups side by side, the function checks on 8 cores and the flow on 4, each with its own log
CI_FUNCTION = ci-function
CI_FLOW = ci-flow ci-early check-floorplan-case

ci-group:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-group CI_STEPS="$(CI_FUNCTION)" > build/ci/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-group CI_STEPS="$(CI_FLOW)" SIGNOFF_CORES=4 > build/ci/flow.log 2>&1; flow=$$?; \
	wait $$function; function=$$?; \
	for group in function flow; do echo "== $$group"; grep -E "^(SIGNOFF|check_floorplan:|ci step failed|[0-9]+ passed)" build/ci/$$group.log; done; \
	tail -40 build/ci/function.log; tail -40 build/ci/flow.log; \
	echo "function checks: exit $$function, flow checks: exit $$flow"; \
	[ $$function -eq 0 ] && [ $$flow -eq 0 ]

clean:
	rm -rf build/*
