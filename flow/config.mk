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
# RVT gives the flops, LVT the faster logic and SLVT the clock tree.
export ASAP7_USE_VT = RVT LVT SLVT
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# The final report adds the typical corner, for the insertion delay there.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(COWES_FLOW)/layer_rc.tcl

# Floorplan size
export COWES_UTILIZATION = 0.52
# Scan flops, repair, the tree and hold repair add to the synthesized area.
# The first routed design grew it by 30% (runs, first full pass).
export COWES_SCAN_TREE_REPAIR = 0.30
export COWES_ASPECT = 1.5
export COWES_DIE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(COWES_FLOW)/size_floorplan.tcl
export REMOVE_ABC_BUFFERS = 1

# Pins
export FOOTPRINT_TCL = $(COWES_FLOW)/place_pins.tcl
export COWES_PIN_ORDER = $(COWES_FLOW)/pin_order.tsv
export COWES_PIN_LAYER_NS = M5
export COWES_PIN_LAYER_WEST = M4

# Macros
# A channel between facing macros carries their nets on the vertical layers,
# of whose tracks only a share is usable.
export MACRO_PLACEMENT_TCL = $(COWES_FLOW)/place_macros.tcl
export COWES_CHANNEL_LAYERS = M3 M5 M7
export COWES_CHANNEL_SHARE = 0.6
export COWES_CHANNEL_SPLIT_NETS = 0
# After macro placement, macros closer than COWES_MACRO_GAP (um) are moved
# apart, because the router flags the 10 to 20 nm slivers that widths in
# whole sites leave between macros set back to back. The global placer is
# then kept off the pin edges and the mouths of the channels (um), which
# overflowed the first global route along the west staging column (run 02).
export POST_MACRO_PLACE_TCL = $(COWES_FLOW)/macro_channels.tcl
export COWES_MACRO_GAP = 0.5
export COWES_PIN_EDGE_STRIP = 3
export COWES_CHANNEL_MOUTH = 6
# A gap between macros wider than this (um) is open logic, not a channel.
export COWES_CHANNEL_WIDEST = 40

# Taps and power grid
export TAPCELL_TCL = $(COWES_FLOW)/tapcell.tcl
export PDN_TCL = $(COWES_FLOW)/power_grid.tcl
# Layer of the straps over the rows, and rows of cuts in each stack from
# them to the M8 mesh
export COWES_ROW_STRAP_LAYER = M5
export COWES_ROW_STRAP_WIDTH = 0.12
export COWES_STACK_ROWS = 7
# Rows of cuts in the stacks from the macros' own M5 straps, where the rows'
# straps are on another layer
export COWES_MACRO_STACK_ROWS = 7
export POST_PDN_TCL = $(COWES_FLOW)/floorplan_done.tcl

# Scan
export POST_FLOORPLAN_TCL = $(COWES_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COWES_FLOW)/global_place_done.tcl
export COWES_SCAN_FLOP = SDFHx1_ASAP7_75t_R
export COWES_PLAIN_FLOPS = DFFHQN*
export COWES_SCAN_EXCLUDE = u_*_reset.u_sync.*
export COWES_SYNC_FLOPS = *sync.stage*
export COWES_SCAN_CHAINS = 16
# The stitcher stops above this many flops in a chain. The floorplan check
# holds the core chains to ceil(core scan flops / 15), within one flop.
export COWES_SCAN_MAX_FLOPS = 2000
# After the tree, each chain is ordered by clock arrival in steps of this
# much (ps), within which shift hold still holds without delay cells.
export COWES_SCAN_ARRIVAL_STEP = 5
export COWES_SCAN_ENABLE_FANOUT = 64
export COWES_SCAN_ENABLE_SLEW_MARGIN = 20
export COWES_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Spare gates for the page-boundary change: four clusters among the
# builder's cells and one in each channel between facing descriptor banks,
# placed with the scan chains after the first global placement
export COWES_SPARE_NEAR = u_emitter.u_builder.*
export COWES_SPARE_BUILDER_CLUSTERS = 4
export COWES_SPARE_CELLS = INVx1 4 NAND2x1 5 NOR2x1 5 AO22x1 4 XOR2x1 3 BUFx2 3
export COWES_SPARE_TIE_FANOUT = 24
export COWES_SPARE_VT = R
# Setup slack (ps) that the builder's reference stage and bank write select
# keep at the slow corner for that change
export COWES_REFERENCE_SLACK = 300
export COWES_SELECT_SLACK = 150
export COWES_REFERENCE_REGISTERS = u_emitter.u_builder.g_entry*.ref_addr_q* u_emitter.u_builder.g_entry*.ref_bytes_q*
export COWES_SELECT_REGISTERS = u_emitter.u_builder.read_ptr_q* u_emitter.u_builder.entry_valid_q* \
  u_emitter.u_builder.g_entry*.queue_q*
# Setup repair holds both stages to their reserves and this much more (ps),
# because their slack moves by up to 30 ps between the tree, the global
# route and the routed design (run 07: the select had 68, 70 and 92 ps).
export COWES_RESERVE_MARGIN = 40
export PRE_GLOBAL_ROUTE_TCL = $(COWES_FLOW)/global_route_start.tcl

# Placement. The logic north of the staging buffer carries the aligner's
# buses west over every M5 strap column. At 0.55 its cells packed tight
# enough to overflow the global route there by about 50 tracks, at 0.40 by
# about 20 (runs, channel congestion).
export PLACE_DENSITY = 0.40
export POST_DETAIL_PLACE_TCL = $(COWES_FLOW)/place_done.tcl

# Routing: signals on M2 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# The clock tree is built of SLVT BUFx12 from the west edge and priced as
# M5 wires. Its skew is bounded, because the tree builder otherwise spends
# it on timing. In RVT the tree reached 580 ps at the slow corner.
export PRE_CTS_TCL = $(COWES_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(COWES_FLOW)/clock_tree_done.tcl
export COWES_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
export COWES_CLOCK_GATE = ICGx1_ASAP7_75t_SL
export COWES_CLOCK_WIRE_LAYER = M5
export COWES_CLOCK_MAX_SKEW = 30
export CTS_ARGS = -buf_list $(COWES_CLOCK_BUFFER) -root_buf $(COWES_CLOCK_BUFFER) \
  -sink_clustering_enable -repair_clock_nets $(COWES_CTS_TOOL_ARGS)
# SRAM clock pins are lifted up the register tree to about this far (ps)
# ahead of the registers that write them, for the 50 ps macro hold at the
# fast corner.
export COWES_SRAM_CLOCK_PIN = clk
export COWES_SRAM_CLOCK_LEAD = 40
export COWES_SRAM_CLOCK_TOLERANCE = 8
export COWES_INSERTION_LIMIT = 350
# SLVT cells, the clock tree's among them, stay at or below this share.
export COWES_SLVT_SHARE = 0.35

# Timing repair after the tree, with the port budgets taken from it. Hold
# is repaired to 8 ps, and only ends under it are padded. The routed design
# loses about 5 ps of that at FF, so at 5 ps it kept only 0.9 ps.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 8

# Global route, repaired and judged before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(COWES_FLOW)/global_route_done.tcl

# Detailed route, filler cells and the final reports
export POST_DETAIL_ROUTE_TCL = $(COWES_FLOW)/route_done.tcl
export POST_FILLCELL_TCL = $(COWES_FLOW)/fill_done.tcl
export POST_FINAL_REPORT_TCL = $(COWES_FLOW)/final_done.tcl

# A speed grade's or a derivative's own settings, over the base's above
COWES_LEVEL ?= cowes_ser
ifneq ($(COWES_LEVEL),cowes_ser)
include $(COWES_FLOW)/$(COWES_LEVEL).mk
endif
