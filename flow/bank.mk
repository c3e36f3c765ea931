# bank: clock tree, routing, views and GDS
.PHONY: bank-cts bank-route bank-final bank-final-run bank-route-picture

bank-cts: bank-place
	$(FLOW_BANK) cts

bank-route: bank-cts
	$(FLOW_BANK) route

# The bank's flow runs again only when the content of its inputs or its settings changes: the
# platform's own steps follow file dates, and a checkout laid anew, or a touched file of the top's
# RTL, would otherwise take the bank from synthesis to GDS again, with a new GDS and new views for
# the top. The stamp holds the inputs' checksums and is written after the GDS.
BANK_STAMP = $(FLOW_WORK)/stamps/tss_bank/final
include flow/tss_bank/rtl.mk
BANK_INPUTS = $(sort $(addprefix rtl/,$(TSS_BANK_RTL)) constraints/tss_bank.func.sdc flow/common.mk flow/bank.mk \
  $(wildcard flow/tss_bank/*) flow/scan_swap.tcl flow/scan_stitch.tcl)
BANK_OUTPUTS = $(addprefix $(FLOW_BANK_RESULTS)/,6_final.odb 6_final.spef 6_final.v 6_final.gds 6_final.sdc 1_2_yosys.v)

bank-final:
	@sums=$$(sha1sum $(BANK_INPUTS)) || exit 1; \
	sum=$$(echo "$$sums $(FLOW_DONT_USE)" | sha1sum | cut -d" " -f1); \
	if [ "$$sum" = "$$(cat $(BANK_STAMP) 2>/dev/null)" ] && ls $(BANK_OUTPUTS) > /dev/null 2>&1; then \
	  echo "bank: up to date"; \
	else \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-final-run && mkdir -p $(dir $(BANK_STAMP)) && echo $$sum > $(BANK_STAMP); \
	fi

# The platform merges the GDS on every call of its finish target, which would give the top a new
# bank GDS each time: it is merged here only when the final DEF is newer.
bank-final-run: bank-route
	$(FLOW_BANK) $(FLOW_WORK)/logs/asap7/tss_bank/base/6_report.log $(FLOW_BANK_RESULTS)/6_final.sdc
	test $(FLOW_BANK_RESULTS)/6_final.gds -nt $(FLOW_BANK_RESULTS)/6_final.def || $(FLOW_BANK) do-gds

# layout picture of the routed bank, before fill
bank-route-picture:
	$(FLOW_BANK) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=route_picture TSS_PICTURE_SOURCE=5_2_route TSS_PICTURE=$(CURDIR)/runs/pictures/tss_bank_route.png
