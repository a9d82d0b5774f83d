# Figures of the global route

source [file join $::env(COWES_ROOT) flow timing_report.tcl]
source [file join $::env(COWES_ROOT) flow scan_enable.tcl]

# Repair the scan enable tree again, since timing repair has moved the
# flops that it reaches, and route the new buffers
global_route -start_incremental
cowes_repair_scan_enable $::env(COWES_SCAN_ENABLE_SLEW_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

cowes_stage_summary grt
cowes_builder_slack grt
cowes_hold_profile fast $::env(REPORTS_DIR)/hold_profile_grt.txt
cowes_write_insertion core_clk $::env(REPORTS_DIR)/insertion_grt.tsv
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $::env(REPORTS_DIR)/setup_grt.txt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/setup_grt.txt
write_def $::env(RESULTS_DIR)/5_1_grt.def
