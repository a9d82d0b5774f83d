# Checks at the end of the floorplan

source [file join $::env(COWES_ROOT) flow plan.tcl]
source [file join $::env(COWES_ROOT) flow checks.tcl]

cowes::check_macros
cowes_check_supplies -floorplanning
write_def $::env(RESULTS_DIR)/2_floorplan.def
