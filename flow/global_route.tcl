# First global route of the placed design, before the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route with overflow allowed, so that the congestion map shows where
set congestion $::env(REPORTS_DIR)/5_1_groute_congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Timing at the slow corner on the routes' parasitics, clocks still ideal
estimate_parasitics -global_routing
set timing $::env(REPORTS_DIR)/5_1_groute_timing.rpt
puts "groute: timing in $timing"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $timing
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} >> $timing
report_worst_slack -max > $::env(REPORTS_DIR)/5_1_groute_slack.rpt
report_tns -max >> $::env(REPORTS_DIR)/5_1_groute_slack.rpt
report_design_area >> $::env(REPORTS_DIR)/5_1_groute_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 1 -format end

write_db $::env(RESULTS_DIR)/5_1_groute.odb
write_def $::env(RESULTS_DIR)/5_1_groute.def
