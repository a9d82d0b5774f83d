# Cowes-SER 1.1 GHz grade settings

export SDC_FILE = $(COWES_ROOT)/constraints/cowes_ser_1100_func.sdc
export COWES_SDC = $(SDC_FILE)

# Floorplan
# Die and core are the base's (run 08). Sized from this grade's own netlist,
# they would move the macros, the pins and the grid.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 342.954 230.040
export CORE_AREA = 2.160 2.160 340.794 227.880

# Hold
# The port budgets' reference register is picked again before the hold
# repair after global routing and in the final report, because the one
# picked after the tree drifts 3 to 10 ps from the mean arrival as the wires
# are routed, and sign-off picks its own on the routed tree. Hold is then
# repaired once more on the extracted routed wires, to 10 ps at both
# corners, because sign-off's extraction and its own pick read up to 3.7 ps
# less than the flow on the worst ends (runs 14 and 15).
export COWES_PORT_REFERENCE_REFRESH = 1
export COWES_ROUTED_HOLD_MARGIN = 10
