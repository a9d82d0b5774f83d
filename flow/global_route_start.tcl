# Builder reserves for the repair after global routing

source [file join $::env(COWES_ROOT) flow timing_report.tcl]

cowes_builder_reserve on

# Pass the back end's hold repair options to the flow's repair after global
# routing, which calls the helper without them
rename repair_timing_helper repair_timing_stock
proc repair_timing_helper {args} {
  # Take the port budgets from the tree as the global route times it, where
  # the settings ask for it. The reference register picked after the tree
  # drifts from the mean arrival as the wires are routed.
  if {[info exists ::env(COWES_PORT_REFERENCE_REFRESH)]} {
    set ::clock_tree_built 1
    source $::env(COWES_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  repair_timing_stock {*}$args {*}$::env(COWES_HOLD_REPAIR_ARGS)
}
