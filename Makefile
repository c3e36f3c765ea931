SHELL = /bin/bash
SIGNOFF = signoff
SIGNOFF_CORES = 8
LEVELS = tss_bank tss_top

.PHONY: all ci ci-function ci-early model bench signoff clean

all: bench

include flow.mk
-include model/model.mk

# function checks of both levels
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/bench/$$level || exit 1; \
	done

ci-function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/ci/$$level || exit 1; \
	done

ci: ci-function ci-flow ci-early check-floorplan

clean:
	rm -rf build/*
