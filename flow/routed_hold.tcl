# Hold repair on the routed design

source [file join $::env(COWES_ROOT) flow plan.tcl]
source [file join $::env(COWES_ROOT) flow timing_report.tcl]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set margin $::env(COWES_ROUTED_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef

# Extract the routed wires and time each corner on them
proc time_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene $::env(CORNERS) {
    read_spef -corner $scene $spef
  }
}

# Take the port budgets from the routed tree, as sign-off does, and read
# the parasitics again, since the SDC's loads came after them
time_routed $spef
set ::clock_tree_built 1
source $::env(COWES_SDC)
set_propagated_clock [all_clocks]
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $spef
}
foreach scene {slow fast} {
  puts [format "routed_hold: before repair, %s setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Sort the ends under the margin by class, at both corners
set owner [dict merge \
  [cowes_hold_classes slow $margin $::env(REPORTS_DIR)/hold_classes_routed_slow.txt] \
  [cowes_hold_classes fast $margin $::env(REPORTS_DIR)/hold_classes_routed.txt]]

# Repair with every routed cell locked, so that only the new cells are
# placed and only their nets are routed again
set before {}
set statuses {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
repair_timing -hold -setup_margin 0 -hold_margin $margin {*}$::env(COWES_HOLD_REPAIR_ARGS)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
cowes_hold_cells_by_class $added $owner $::env(REPORTS_DIR)/hold_cells_routed.txt
puts "routed_hold: [llength $added] cells added"

# Route the nets of the new cells again
set reroute {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "routed_hold: [dict size $reroute] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# Time the result on its own wires
time_routed $spef
foreach scene {slow fast} {
  puts [format "routed_hold: after repair, %s setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
