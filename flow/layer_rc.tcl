# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis.
# Take the values of the extraction rules, and keep the rules in force for
# the signal layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -fitted
set_layer_rc -layer M9 -resistance 8.9e-3 -fitted
