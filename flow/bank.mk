# bank: clock tree, routing, views and GDS
.PHONY: bank-cts bank-route bank-final bank-route-picture

bank-cts: bank-place
	$(FLOW_BANK) cts

bank-route: bank-cts
	$(FLOW_BANK) route

# The platform merges the GDS on every call of its finish target, which would give the top a new
# bank GDS each time: it is merged here only when the final DEF is newer.
bank-final: bank-route
	$(FLOW_BANK) $(FLOW_WORK)/logs/asap7/tss_bank/base/6_report.log $(FLOW_BANK_RESULTS)/6_final.sdc
	test $(FLOW_BANK_RESULTS)/6_final.gds -nt $(FLOW_BANK_RESULTS)/6_final.def || $(FLOW_BANK) do-gds

# layout picture of the routed bank, before fill
bank-route-picture:
	$(FLOW_BANK) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=route_picture TSS_PICTURE_SOURCE=5_2_route TSS_PICTURE=$(CURDIR)/runs/pictures/tss_bank_route.png
