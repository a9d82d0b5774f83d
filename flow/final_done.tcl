# Figures of the final design at each corner

source [file join $::env(COWES_ROOT) flow timing_report.tcl]

# Read the extracted parasitics for each corner, so that each corner is
# timed on them as sign-off times it
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# Take the port budgets from the routed tree, as sign-off does, where the
# settings ask for it, and read the parasitics again after the SDC's loads
if {[info exists ::env(COWES_PORT_REFERENCE_REFRESH)]} {
  set ::clock_tree_built 1
  source $::env(COWES_SDC)
  set_propagated_clock [all_clocks]
  foreach scene $::env(CORNERS) {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
  }
}

cowes_stage_summary final
cowes_builder_slack final
cowes_hold_profile fast $::env(REPORTS_DIR)/hold_profile_final.txt
cowes_write_insertion core_clk $::env(REPORTS_DIR)/insertion_final.tsv
foreach scene {slow fast} {
  puts [format "final: worst hold slack at the SRAM inputs at %s %.1f ps" $scene [cowes_macro_hold $scene]]
}
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end > $::env(REPORTS_DIR)/setup_final_$scene.txt
  report_checks -path_delay max -scenes $scene -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/setup_final_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end > $::env(REPORTS_DIR)/hold_final_$scene.txt
  report_checks -path_delay min -scenes $scene >> $::env(REPORTS_DIR)/hold_final_$scene.txt
}
report_cell_usage -verbose > $::env(REPORTS_DIR)/cell_usage_final.txt
