# global route capacity by layer
# The platform takes a quarter of every layer's tracks. Above the banks the top's horizontal routes
# have only the third of M6 that each bank leaves free, and in the spine M4 and M6 carry the long
# east-west buses, so M4 to M7 keep nearly all their tracks. The placer keeps the platform's
# figures, which spread cells more. M2, the first layer that every cell pin reaches, held most of
# the detailed router's faults at 0.25 (runs/route_top.rst), so the global route leaves more of it
# to pin access.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.05

# hold repair after global routing, with a smaller margin and bound
# With the tree stage's 20 ps margin, repair here went on at two buffers an iteration with the
# total hold slack unchanged (1,641 buffers in 820 iterations, at -8.5 ps total), to the bound of
# 6% of the instances. The figure that counts is hold at FF on the extracted layout.
set ::env(HOLD_SLACK_MARGIN) $::env(TSS_ROUTE_HOLD_MARGIN)
set ::env(TSS_HOLD_BUFFER_PERCENT) $::env(TSS_ROUTE_HOLD_BUFFER_PERCENT)

source $::env(TSS_FLOW)/tss_top/repair.tcl
