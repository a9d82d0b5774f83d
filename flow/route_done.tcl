# Figures of the detailed route

# Count the violation markers that the router left
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: $markers violation markers left by the router"
puts "route: [check_antennas -report_file $::env(REPORTS_DIR)/antennas_route.txt] antenna violations"
write_def $::env(RESULTS_DIR)/5_2_route.def

# Stop before fill on a route that did not close, with its DEF kept to look at
if {$markers} {
  error "route: $markers violation markers left, see $::env(REPORTS_DIR)/5_route_drc.rpt"
}
