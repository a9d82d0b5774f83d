# Clock gate lift on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(COWES_ROOT) flow plan.tcl]
source [file join $::env(COWES_ROOT) flow timing_report.tcl]

set late_limit $::env(COWES_CLOCK_ECO_LATE)
set scene slow
set report_lines {}
proc note {line} {
  global report_lines
  puts "clock_eco: $line"
  lappend report_lines $line
}

# Routed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(COWES_CLOCK_ECO_FROM)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Extracted wires, the cuts at the platform's via resistance, with the
# port budgets taken from the built tree
foreach {layer ohms} $::env(COWES_VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::env(COWES_TIMING_RULES)
  write_spef $spef
  read_spef -corner $::scene $spef
  set ::clock_tree_built 1
  source $::env(COWES_CLOCK_ECO_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef -corner $::scene $spef
}

proc midpoint {pin} {
  lassign [cowes_clock_arrival $pin $::scene] early late
  return [expr {($early + $late) / 2.0}]
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Registers on port paths, as sign-off counts them: those that the core
# clock's budgeted inputs or an SRAM's outputs reach, and those that reach
# a budgeted output or an SRAM's inputs
proc port_registers {} {
  set names [dict create]
  set inputs {}
  set outputs {}
  foreach port [get_ports $::env(COWES_CLOCK_ECO_PORTS)] {
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input"} { lappend outputs $pin } else { lappend inputs $pin }
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_sequential]} { dict set names [get_full_name $inst] 1 }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {![get_property $pin is_register_clock]} continue
    dict set names [get_full_name [get_property $pin instance]] 1
  }
  return $names
}

# Mean arrival at the core_clk registers, and the port registers furthest
# from it
proc port_spread {ports} {
  set arrivals [dict create]
  set total 0.0
  foreach sink [cowes_clock_sinks core_clk] {
    lassign $sink pin kind
    if {$kind ne "register"} continue
    set arrival [midpoint $pin]
    dict set arrivals [get_full_name [get_property $pin instance]] [list $pin $arrival]
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set late {}
  set worst 0.0
  dict for {name entry} $arrivals {
    if {![dict exists $ports $name]} continue
    lassign $entry pin arrival
    set worst [expr {max($worst, abs($arrival - $mean))}]
    lappend late [list $pin [expr {$arrival - $mean}]]
  }
  return [list $mean $worst $late]
}

extract_and_time $::env(REPORTS_DIR)/clock_eco_before.spef
set ports [port_registers]
lassign [port_spread $ports] mean worst spread
note [format "%d port registers, mean arrival %.1f ps at SS, worst %.1f ps from it" [dict size $ports] $mean $worst]

# The clock gate above each port register later than the limit. A gate
# drives its own buffers, so the late branch is lifted as a whole.
set gates [dict create]
foreach entry $spread {
  lassign $entry pin offset
  if {$offset <= $late_limit} continue
  set net [[$block findInst [get_full_name [get_property $pin instance]]] findITerm CLK]
  set gate ""
  for {set level 0} {$level < 4} {incr level} {
    set driver [tree_driver [$net getNet]]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { set gate $inst; break }
    set net [$inst findITerm A]
    if {$net eq "NULL"} break
  }
  if {$gate eq ""} { error "clock_eco: no clock gate above [get_full_name $pin]" }
  dict lappend gates [$gate getName] [format %.1f $offset]
}
note "[dict size $gates] clock gates above port registers more than $late_limit ps after the mean"

global_route -start_incremental

# Move each gate's clock input one level up the tree, onto the net that
# feeds its present tree buffer
set reroute [dict create]
dict for {name offsets} $gates {
  set gate [$block findInst $name]
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  set buffer [[tree_driver $net] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { error "clock_eco: $name is not fed by a tree buffer" }
  set upper [[$buffer findITerm A] getNet]
  $clock disconnect
  $clock connect $upper
  dict set reroute [$net getName] $net
  dict set reroute [$upper getName] $upper
  note [format "%s: %d late port registers, up to %s ps; clock from %s to %s" $name [llength $offsets] \
    [lindex [lsort -real -decreasing $offsets] 0] [$net getName] [$upper getName]]
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/clock_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
note "[dict size $reroute] clock nets routed again, $markers violation markers left by the router"

# The port registers' spread on the new wires
extract_and_time $::env(REPORTS_DIR)/clock_eco_after.spef
lassign [port_spread $ports] mean worst spread
note [format "after: mean arrival %.1f ps at SS, worst port register %.1f ps from it" $mean $worst]
foreach entry [lrange [lsort -real -decreasing -index 1 [lmap entry $spread {list [get_full_name [lindex $entry 0]] [expr {abs([lindex $entry 1])}] [lindex $entry 1]}]] 0 4] {
  note [format "after: %s %+.1f ps" [lindex $entry 0] [lindex $entry 2]]
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
set channel [open $::env(REPORTS_DIR)/clock_eco.txt w]
foreach line $report_lines {
  puts $channel $line
}
close $channel
