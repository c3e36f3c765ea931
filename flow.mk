FLOW_WORK = $(CURDIR)/build/flow
FLOW_CORES = 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"
BANK = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tss_bank/config.mk
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tss_top/config.mk
BANK_RESULTS = $(FLOW_WORK)/results/asap7/tss_bank/base
TOP_RESULTS = $(FLOW_WORK)/results/asap7/tss_top/base

.PHONY: bank-synth bank-floorplan bank-place bank-abstract top-synth top-floorplan top-place

bank-synth:
	$(BANK) synth

bank-floorplan: bank-synth
	$(BANK) floorplan

bank-place: bank-floorplan
	$(BANK) place
