# M8 and M9 resistance
# The platform gives the top's supply layers no resistance, which stops the flow's drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
