MODEL_BUILD = build/model
MODEL_THREADS = 4
MODEL_NAMES = tss_messages tss_pipeline

# MODEL_PROPOSED=1 also turns on ADMIT_IN_ORDER, the one proposed change
# that the specification did not adopt
MODEL_PROPOSED ?= 0
MODEL_CHANGES = FREED_SKIPS_RETRY QUEUE_ORDERED_JOINS ADMIT_IN_ORDER GRANT_ORDER_FREE
ifeq ($(MODEL_PROPOSED),1)
MODEL_EDIT = $(foreach change,$(MODEL_CHANGES),-e 's/^\(  $(change):\) false;/\1 true;/')
else
MODEL_EDIT = -e ''
endif

.PHONY: model model-mutants $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_NAMES:%=model-%): model-%:
	mkdir -p $(MODEL_BUILD)
	sed $(MODEL_EDIT) model/$*.m > $(MODEL_BUILD)/$*.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	cd $(MODEL_BUILD) && /usr/bin/time -f '$* %e s %M kB' ./$* > $*.log 2>&1; status=$$?; \
	  grep -E 'failed|error\(s\) found|No error found|states, ' $*.log; tail -n 1 $*.log; exit $$status

# each line of model/mutants (model, rumur options, message, sed edit)
# breaks one model on purpose, and the model must then fail with the message
model-mutants:
	mkdir -p $(MODEL_BUILD)/mutants
	@failed=0; number=0; \
	while IFS='|' read -r name flags message edit; do \
	  number=$$((number + 1)); \
	  base=$(MODEL_BUILD)/mutants/$$name.m; \
	  mutant=$(MODEL_BUILD)/mutants/$$name.$$number; \
	  sed $(foreach change,$(MODEL_CHANGES),-e 's/^\(  $(change):\) false;/\1 true;/') model/$$name.m > $$base; \
	  sed -e "$$edit" $$base > $$mutant.m; \
	  if cmp -s $$mutant.m $$base; then echo "mutant $$number ($$name): edit matches nothing"; failed=1; continue; fi; \
	  rumur --threads $(MODEL_THREADS) $$flags --output $$mutant.c $$mutant.m && cc -O2 -mcx16 -o $$mutant $$mutant.c -lpthread || { failed=1; continue; }; \
	  $$mutant > $$mutant.log 2>&1; \
	  if grep -q -F "$$message" $$mutant.log; then echo "mutant $$number ($$name): caught, $$message"; \
	  else echo "mutant $$number ($$name): not caught"; failed=1; fi; \
	done < model/mutants; \
	exit $$failed
