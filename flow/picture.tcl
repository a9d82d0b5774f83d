# Layout pictures

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_1_groute.def

# Draw the macros, rows and pins without the power grid
set view {-width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
set picture $::env(REPORTS_DIR)/cowes_ser_placement.png
save_image {*}$view $picture
puts "picture: $picture"

# Mark each gcell that the first global route overfilled. The marks are
# obstructions on the unused pad layer, made 2 um wide to be seen, and
# this session's design is not saved.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Pad]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_1_groute_congestion.rpt]
set marks 0
while {[gets $report line] >= 0} {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    odb::dbObstruction_create $block $layer [expr {round(($x - 1) * $dbu)}] [expr {round(($y - 1) * $dbu)}] \
      [expr {round(($x + 1) * $dbu)}] [expr {round(($y + 1) * $dbu)}]
    incr marks
  }
}
close $report
set picture $::env(REPORTS_DIR)/cowes_ser_congestion.png
save_image {*}$view $picture
puts "picture: $picture, $marks overfilled gcells"
