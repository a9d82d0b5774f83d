# Insertion delay of a routed revision at every corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join $::env(COWES_ROOT) flow timing_report.tcl]

# Time each corner on the revision's own extracted parasitics
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# The core clock unless the caller names another
set clock core_clk
if {[info exists ::env(COWES_INSERTION_CLOCK)]} {
  set clock $::env(COWES_INSERTION_CLOCK)
}
cowes_write_insertion $clock $::env(COWES_INSERTION_REPORT)
