SHELL = /bin/bash
SIGNOFF = signoff
SIGNOFF_CORES = 8
LEVELS = tss_bank tss_top

.PHONY: all ci ci-function ci-early bench coverage clean

all: bench

include flow.mk
include model/model.mk
include scripts/checks.mk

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

CI_STEPS = ci-function ci-flow ci-early check-floorplan-case

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/*
