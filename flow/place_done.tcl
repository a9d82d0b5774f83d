# Checks at the end of placement

source [file join $::env(COWES_ROOT) flow plan.tcl]
source [file join $::env(COWES_ROOT) flow checks.tcl]

cowes::check_macros
cowes_check_constraints place
cowes_check_tree scan_en $::env(COWES_SCAN_ENABLE_FANOUT)
cowes_check_supplies
write_def $::env(RESULTS_DIR)/3_place.def
