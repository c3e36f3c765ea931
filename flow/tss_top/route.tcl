# global route capacity by layer
# The platform takes a quarter of every layer's tracks. Above the banks the top's horizontal routes
# have only the third of M6 that each bank leaves free, and in the spine M4 and M6 carry the long
# east-west buses, so M4 to M7 keep nearly all their tracks. The placer keeps the platform's
# figures, which spread cells more.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.05

source $::env(TSS_FLOW)/tss_top/repair.tcl
