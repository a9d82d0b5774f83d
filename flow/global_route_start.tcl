# Builder reserves for the repair after global routing

source [file join $::env(COWES_ROOT) flow timing_report.tcl]

cowes_builder_reserve on

# Pass the back end's hold repair options to the flow's repair after global
# routing, which calls the helper without them
rename repair_timing_helper repair_timing_stock
proc repair_timing_helper {args} {
  repair_timing_stock {*}$args {*}$::env(COWES_HOLD_REPAIR_ARGS)
}
