# Cowes-SER compact derivative settings

# Floorplan
# The core holds the base's routed content (18,959 um2 of cells and taps,
# 20,269 um2 of macros, run 16) at 60%, at 3:2 in whole rows and sites.
export COWES_UTILIZATION = 0.60
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 317.412 213.030
export CORE_AREA = 2.160 2.160 315.252 210.870

# Macros
# Placement repair split 8 of the nets that the length store pair shares,
# which left its channel 0.16 um short of the rule (run 17). Each channel
# is sized for twice that many more nets.
export COWES_CHANNEL_SPLIT_NETS = 16

# Pins, in the base's order on this outline
export COWES_PIN_ORDER = $(COWES_FLOW)/pin_order_u60.tsv

# Power grid
# The base's grid. Row straps on M3 and shorter stacks to M8 took the
# global route from 106 tracks of overflow to between 9 and 46, but raised
# the static drop on VSS to between 3.09% and 8.02% at the length store
# (run 17).

# Placement
# The cells fill 40% of the free core at placement, and up to 46% of the
# band north of the staging buffer.
export PLACE_DENSITY = 0.50

# Hold, repaired against the routed wires as in the speed grade
export COWES_PORT_REFERENCE_REFRESH = 1
export COWES_ROUTED_HOLD_MARGIN = 10
