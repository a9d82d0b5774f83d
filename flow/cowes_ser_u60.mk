# Cowes-SER compact derivative settings

# Floorplan
# The core holds the base's routed content (18,959 um2 of cells and taps,
# 20,269 um2 of macros, run 16) at 60%, at 3:2 in whole rows and sites.
export COWES_UTILIZATION = 0.60
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 317.412 213.030
export CORE_AREA = 2.160 2.160 315.252 210.870

# Pins, in the base's order on this outline
export COWES_PIN_ORDER = $(COWES_FLOW)/pin_order_u60.tsv

# Power grid
# The rows take their straps on M3, joined to the M2 rails by single cuts,
# so that no stack crosses M4 at every row. The base's M5 straps took a
# horizontal track on M4 at each row of their columns, and their stacks to
# M8 most of M6 in a gcell, which overflowed the global route by 122 tracks
# at 60%. Stacks to M8 keep one row of cuts.
export COWES_ROW_STRAP_LAYER = M3
export COWES_ROW_STRAP_WIDTH = 0.09
export COWES_STACK_ROWS = 1

# Placement
# The cells fill 45% of the free core at placement.
export PLACE_DENSITY = 0.50

# Hold, repaired against the routed wires as in the speed grade
export COWES_PORT_REFERENCE_REFRESH = 1
export COWES_ROUTED_HOLD_MARGIN = 10
