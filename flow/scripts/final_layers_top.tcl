# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, and the supply straps there
# carry the top's whole current, so the drop analysis needs them. Values
# are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
