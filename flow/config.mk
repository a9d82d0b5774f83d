# Cowes-SER layout flow settings

export DESIGN_NAME = cowes_ser
export DESIGN_NICKNAME = cowes_ser
export PLATFORM = asap7

COWES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
COWES_FLOW := $(COWES_ROOT)/flow
export COWES_ROOT

# Design
export VERILOG_FILES = $(sort $(wildcard $(COWES_ROOT)/rtl/*.sv))
export SDC_FILE = $(COWES_ROOT)/constraints/cowes_ser_func.sdc
# The flow drops SDC_FILE after synthesis; the scan swap reads it again.
export COWES_SDC = $(SDC_FILE)

# Libraries
# RVT gives the flops and clock buffers, LVT the faster logic.
export ASAP7_USE_VT = RVT LVT
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(COWES_FLOW)/layer_rc.tcl

# Floorplan size
export COWES_UTILIZATION = 0.52
# Scan flops, placement repair and the tree add to the synthesized area.
# The first placement grew it by 23% (runs, first placement).
export COWES_SCAN_TREE_REPAIR = 0.25
export COWES_ASPECT = 1.5
export COWES_DIE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(COWES_FLOW)/size_floorplan.tcl
export REMOVE_ABC_BUFFERS = 1

# Pins
export FOOTPRINT_TCL = $(COWES_FLOW)/place_pins.tcl
export COWES_PIN_LAYER_NS = M5
export COWES_PIN_LAYER_WEST = M4

# Macros
# A channel between facing macros carries their nets on the vertical layers,
# of whose tracks only a share is usable.
export MACRO_PLACEMENT_TCL = $(COWES_FLOW)/place_macros.tcl
export COWES_CHANNEL_LAYERS = M3 M5 M7
export COWES_CHANNEL_SHARE = 0.6

# Taps and power grid
export TAPCELL_TCL = $(COWES_FLOW)/tapcell.tcl
export PDN_TCL = $(COWES_FLOW)/power_grid.tcl
export POST_PDN_TCL = $(COWES_FLOW)/floorplan_done.tcl

# Scan
export POST_FLOORPLAN_TCL = $(COWES_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COWES_FLOW)/scan_stitch.tcl
export COWES_SCAN_FLOP = SDFHx1_ASAP7_75t_R
export COWES_PLAIN_FLOPS = DFFHQN*
export COWES_SCAN_EXCLUDE = u_*_reset.u_sync.*
export COWES_SYNC_FLOPS = *sync.stage*
export COWES_SCAN_CHAINS = 16
# The plan's 1,000 flops a chain cannot hold the 27,000 flops of the design
# in 15 core chains. The limit is raised to 2,000 and the miss is listed.
export COWES_SCAN_MAX_FLOPS = 2000
export COWES_SCAN_ENABLE_FANOUT = 64
export COWES_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(COWES_FLOW)/place_done.tcl

# Routing: signals on M2 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
