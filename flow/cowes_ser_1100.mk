# Cowes-SER 1.1 GHz grade settings

export SDC_FILE = $(COWES_ROOT)/constraints/cowes_ser_1100_func.sdc
export COWES_SDC = $(SDC_FILE)

# Floorplan
# Die and core are the base's (run 08). Sized from this grade's own netlist,
# they would move the macros, the pins and the grid.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 342.954 230.040
export CORE_AREA = 2.160 2.160 340.794 227.880
