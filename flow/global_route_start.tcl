# Builder reserves for the repair after global routing

source [file join $::env(COWES_ROOT) flow timing_report.tcl]

cowes_builder_reserve on
