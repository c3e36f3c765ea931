# wire resistance and capacitance by layer for the global route's estimate
# Fitted on the fifth pass's global-route database against the extraction of its detailed route
# before the ECO, at SS, on the 2,466 nets of the paths to 662 setup endpoints (the 200 worst and
# the queue_valid cone). Per net, capacitance then matches in the mean with 12% spread on nets over
# 1 fF, and the Elmore delay to each load with 17%. Endpoint slack reads 12.1 ps below the
# extraction on average, with 11.2 ps spread and at most 18.7 ps above it. Clock nets come out 16%
# heavy, so both clock edges arrive about 30 ps late.
set_layer_rc -layer M2 -resistance 5.07256e-02 -capacitance 1.63765e-01
set_layer_rc -layer M3 -resistance 4.06951e-02 -capacitance 1.49757e-01
set_layer_rc -layer M4 -resistance 2.60985e-02 -capacitance 2.11498e-01
set_layer_rc -layer M5 -resistance 2.08847e-02 -capacitance 1.78257e-01
set_layer_rc -layer M6 -resistance 1.18597e-02 -capacitance 2.20150e-01
set_layer_rc -layer M7 -resistance 1.25287e-02 -capacitance 1.81605e-01
