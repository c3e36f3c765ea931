# written by make rc-fit (scripts/rc_fit.tcl, scripts/rc_fit.py) from 5_1_grt.odb, 5_2_route.odb, 5_2_eco.spef, 5_1_grt.sdc, tss_bank_WC.lib
# wire resistance and capacitance by layer for the global route's estimate
# Fitted at SS on the 2,184 data nets with a global route on the paths to 662 setup endpoints of the
# extraction (the 200 worst and the queue_valid cone). Per net, capacitance then errs by +0.3% on
# average with 12.0% spread on nets over 1 fF, and the Elmore delay to each load by +0.2% with 17.0%
# spread on loads over 1 ps. Endpoint slack reads 12.0 ps below the extraction on average, with 11.2
# ps spread and at most 18.8 ps above it. Clock arrivals come out 33.3 ps late at launch and 28.0 ps
# late at capture.
set_layer_rc -layer M2 -resistance 5.07374e-02 -capacitance 1.63698e-01
set_layer_rc -layer M3 -resistance 4.06968e-02 -capacitance 1.49696e-01
set_layer_rc -layer M4 -resistance 2.61079e-02 -capacitance 2.11412e-01
set_layer_rc -layer M5 -resistance 2.08935e-02 -capacitance 1.78184e-01
set_layer_rc -layer M6 -resistance 1.18642e-02 -capacitance 2.20061e-01
set_layer_rc -layer M7 -resistance 1.25335e-02 -capacitance 1.81530e-01
