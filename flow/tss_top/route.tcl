# wire resistance and capacitance by layer, fitted to the last routed top's extraction
# With the platform's figures the fifth pass's estimate read -57.5 ps where the extraction read -103.5.
source $::env(TSS_FLOW)/tss_top/estimate_rc.tcl

# global route capacity by layer
# The platform takes a quarter of every layer's tracks. Above the banks the top's horizontal routes
# have only the third of M6 that each bank leaves free, and in the spine M4 and M6 carry the long
# east-west buses, so M5 to M7 keep nearly all their tracks. The placer keeps the platform's
# figures, which spread cells more. M2 and M3, which every cell pin reaches, held most of the
# detailed router's faults with 35% and 20% of them held back (43,096 after its first iteration),
# and its first three iterations took four of its five hours. On the same tree database, 60% and
# 45% held back, with 20% of M4 and 10% above, took 34% of M2's demand and 19% of M3's up to the
# higher layers for 4% more wire, and still routed with no overflow (runs/route_top.rst). M4 and
# above keep the larger share here.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05

# setup repair after global routing, with a margin for the extraction
# The routed top's worst setup path, from a bank output into the scoreboard, met timing here and
# missed by 72.8 ps once extracted.
set ::env(SETUP_SLACK_MARGIN) $::env(TSS_ROUTE_SETUP_MARGIN)

# hold repair after global routing, with a smaller margin and bound
# With the tree stage's 20 ps margin, repair here went on at two buffers an iteration with the
# total hold slack unchanged (1,641 buffers in 820 iterations, at -8.5 ps total), to the bound of
# 6% of the instances. The figure that counts is hold at FF on the extracted layout.
set ::env(HOLD_SLACK_MARGIN) $::env(TSS_ROUTE_HOLD_MARGIN)
set ::env(TSS_HOLD_BUFFER_PERCENT) $::env(TSS_ROUTE_HOLD_BUFFER_PERCENT)

source $::env(TSS_FLOW)/tss_top/repair.tcl
