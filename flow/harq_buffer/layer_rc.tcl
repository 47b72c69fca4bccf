# Resistance of the grid layers
# The platform gives M8 and M9 none, which stops the drop analysis, so they
# take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
