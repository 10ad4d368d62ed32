# M8 and M9 resistance
# The platform gives M8 and M9 none, which stops the power grid analysis of the
# final report. These are the extraction rules' sheet values per micron.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
