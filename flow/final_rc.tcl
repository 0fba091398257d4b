# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis
# (PSM-0021). They get the extraction rules' values, with M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
