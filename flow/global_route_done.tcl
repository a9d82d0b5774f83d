# Figures of the global route

source [file join $::env(COWES_ROOT) flow plan.tcl]
source [file join $::env(COWES_ROOT) flow timing_report.tcl]
source [file join $::env(COWES_ROOT) flow scan_enable.tcl]

# Drop the builder's reserves, which held only for repair
cowes_builder_reserve off

# Repair the scan enable tree again, since timing repair has moved the
# flops that it reaches, and route the new buffers
global_route -start_incremental
cowes_repair_scan_enable $::env(COWES_SCAN_ENABLE_SLEW_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Count the hold cells that repair after global routing added, by class
set channel [open $::env(REPORTS_DIR)/hold_cells_cts.list]
set earlier {}
foreach name [split [read $channel] \n] { dict set earlier $name 1 }
close $channel
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && ![dict exists $earlier [$inst getName]]} { lappend added $inst }
}
cowes_hold_cells_by_class $added {} $::env(REPORTS_DIR)/hold_cells_grt.txt

cowes_stage_summary grt
cowes_builder_slack grt
cowes_hold_profile fast $::env(REPORTS_DIR)/hold_profile_grt.txt
cowes_write_insertion core_clk $::env(REPORTS_DIR)/insertion_grt.tsv
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $::env(REPORTS_DIR)/setup_grt.txt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/setup_grt.txt
write_def $::env(RESULTS_DIR)/5_1_grt.def
