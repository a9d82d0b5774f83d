# Core and die size from the synthesized netlist

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the cells after scan, clock tree and repair
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set planned_cells [expr {$cell_area * (1 + $::env(COWES_SCAN_TREE_REPAIR))}]
set core_area [expr {($planned_cells + $macro_area) / $::env(COWES_UTILIZATION)}]
set core_height [expr {ceil(sqrt($core_area / $::env(COWES_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $::env(COWES_ASPECT) / $site_width) * $site_width}]

# Round the margin up to whole rows and sites, so that rows and tracks start
# on the die's grid.
set margin $::env(COWES_DIE_MARGIN)
while {abs($margin / $row_height - round($margin / $row_height)) > 1e-6
       || abs($margin / $site_width - round($margin / $site_width)) > 1e-6} {
  set margin [expr {round(($margin + 0.001) * 1000) / 1000.0}]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
foreach {label value} [list \
  "standard cells (um2)" [format %.1f $cell_area] \
  "allowance for scan, tree and repair" $::env(COWES_SCAN_TREE_REPAIR) \
  "macros (um2)" [format %.1f $macro_area] \
  "target utilization" $::env(COWES_UTILIZATION) \
  "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
  "core area (um2)" [format %.1f [expr {$core_width * $core_height}]] \
  "die margin (um)" [format %.3f $margin] \
  "die (um)" [format "%.3f x %.3f" $die_width $die_height]] {
  puts [format "floorplan: %-38s %s" $label $value]
  puts $report [format "%-38s %s" $label $value]
}
close $report
