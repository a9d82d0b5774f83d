# SRAM clocks and timing repair after the tree

source [file join $::env(COWES_ROOT) flow plan.tcl]
source [file join $::env(COWES_ROOT) flow timing_report.tcl]
source [file join $::env(COWES_ROOT) flow scan_enable.tcl]

set block [ord::get_db_block]
set lead $::env(COWES_SRAM_CLOCK_LEAD)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the core_clk registers whose paths end at the given pins
# SRAMs and the ring_clk side of the crossing FIFO are left out.
proc writers_of {pins} {
  set writers {}
  foreach pin [get_fanin -to $pins -startpoints_only] {
    if {![get_property $pin is_register_clock]} continue
    if {[cowes_is_macro [get_full_name [get_property $pin instance]]]} continue
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    lappend writers $pin
  }
  return $writers
}

proc sram_inputs {inst} {
  set name [$inst getName]
  set pins {}
  foreach iterm [cowes_macro_inputs] {
    if {[$iterm getInst] eq $inst} {
      lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc sram_leaf {inst index} {
  set block [ord::get_db_block]
  set clock_iterm [$inst findITerm $::env(COWES_SRAM_CLOCK_PIN)]
  set net [$clock_iterm getNet]
  set leaf [tree_driver $net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    error "sram_clocks: [$inst getName] is not driven by a tree buffer"
  }
  if {[llength [$net getITerms]] == 2} { return $leaf }
  set copy [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$index"]
  set own [odb::dbNet_create $block "sram_clock_$index"]
  $own setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  $clock_iterm disconnect
  $clock_iterm connect $own
  [$copy findITerm Y] connect $own
  lassign [$leaf getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}

# Lift each SRAM's leaf buffer up the tree, one level at a time, to the net
# that puts the SRAM nearest the lead ahead of its writers' mean at the fast
# corner. The tree builder balances the SRAM clock pins with the registers
# and gives each SRAM a leaf of its own. A leaf that also drives registers
# first gets a copy for the SRAM alone.
set tolerance $::env(COWES_SRAM_CLOCK_TOLERANCE)
set report [open $::env(REPORTS_DIR)/sram_clocks.txt w]
puts $report [format "%-52s %7s %9s %9s %9s %7s" macro writers target_ps before_ps after_ps levels]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set writers [writers_of [sram_inputs $inst]]
  if {![llength $writers]} {
    error "sram_clocks: $name has no core_clk register ahead of it"
  }
  set target [expr {[mean [lmap pin $writers {lindex [cowes_clock_arrival $pin fast] 1}]] - $lead}]
  set clock_pin [get_pins "$name/$::env(COWES_SRAM_CLOCK_PIN)"]
  set leaf [sram_leaf $inst $index]
  incr index
  set input [$leaf findITerm A]
  set start [lindex [cowes_clock_arrival $clock_pin fast] 1]
  set best [list [expr {abs($start - $target)}] [$input getNet] $start 0]
  set net [$input getNet]
  set levels 0
  while {[lindex $best 0] > $tolerance} {
    set driver [tree_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    incr levels
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set clock [lindex [cowes_clock_arrival $clock_pin fast] 1]
    if {abs($clock - $target) < [lindex $best 0]} {
      set best [list [expr {abs($clock - $target)}] $net $clock $levels]
    }
    if {$clock < $target} break
  }
  lassign $best off net clock levels
  $input disconnect
  $input connect $net
  puts $report [format "%-52s %7d %9.1f %9.1f %9.1f %7d" $name [llength $writers] $target $start $clock $levels]
}
close $report
global_connect
detailed_placement
estimate_parasitics -placement
puts "sram_clocks: $index SRAM clock pins lifted up the register tree"

# Repair and keep the scan enable tree
cowes_repair_scan_enable $::env(COWES_SCAN_ENABLE_SLEW_MARGIN)
detailed_placement
estimate_parasitics -placement

# Order each scan chain by clock arrival, now that the tree is built
source [file join $::env(COWES_ROOT) flow scan_restitch.tcl]
estimate_parasitics -placement

# Keep the buffer at each port. Timing repair takes out buffers that do not
# pay, which left req_valid driving logic straight from the pin.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr ports
    }
  }
}
puts "ports: $ports port buffers kept"

# Take the port budgets from the built tree
set ::clock_tree_built 1
source $::env(COWES_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the lead of each SRAM clock over its writers at both corners
proc report_leads {file} {
  set channel [open $file w]
  puts $channel [format "%-52s %10s %10s %10s %10s" macro lead_fast lead_slow clock_fast clock_slow]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set writers [writers_of [sram_inputs $inst]]
    set clock_pin [get_pins "$name/$::env(COWES_SRAM_CLOCK_PIN)"]
    set line [list $name]
    set clocks {}
    foreach scene {fast slow} {
      set writers_mean [mean [lmap pin $writers {lindex [cowes_clock_arrival $pin $scene] 1}]]
      set clock [lindex [cowes_clock_arrival $clock_pin $scene] 1]
      lappend line [format %.1f [expr {$writers_mean - $clock}]]
      lappend clocks [format %.1f $clock]
    }
    puts $channel [format "%-52s %10s %10s %10s %10s" {*}$line {*}$clocks]
  }
  close $channel
}
report_leads $::env(REPORTS_DIR)/sram_leads_cts.txt
cowes_stage_summary cts_tree
cowes_hold_profile fast $::env(REPORTS_DIR)/hold_profile_cts.txt

# Repair setup with the builder's reserves held, then hold, counting the
# cells that hold repair adds
cowes_builder_reserve on
repair_timing_helper -setup
cowes_builder_reserve off
detailed_placement
estimate_parasitics -placement

cowes_hold_classes fast 0 $::env(REPORTS_DIR)/hold_classes_cts.txt
cowes_hold_classes slow 0 $::env(REPORTS_DIR)/hold_classes_cts_slow.txt
# Hold repair works to its margin at both corners, so its cells are counted
# against the endpoints under the margin at either
set owner [dict merge \
  [cowes_hold_classes slow $::env(HOLD_SLACK_MARGIN) $::env(REPORTS_DIR)/hold_classes_cts_margin_slow.txt] \
  [cowes_hold_classes fast $::env(HOLD_SLACK_MARGIN) $::env(REPORTS_DIR)/hold_classes_cts_margin.txt]]
set leakage_before [cowes_leakage]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing_helper -hold {*}$::env(COWES_HOLD_REPAIR_ARGS)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
detailed_placement
estimate_parasitics -placement
cowes_hold_cells_by_class $added $owner $::env(REPORTS_DIR)/hold_cells_cts.txt

# Keep the names of the hold cells, so that the next stage counts its own
set channel [open $::env(REPORTS_DIR)/hold_cells_cts.list w]
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { puts $channel [$inst getName] }
}
close $channel
puts [format "hold: leakage %.4f mW before hold repair, %.4f mW after" $leakage_before [cowes_leakage]]

# Count the hold cells in front of the SRAMs, each new cell on a chain that
# ends at an SRAM input
set new_cells {}
foreach inst $added { dict set new_cells [$inst getName] 1 }
set into_srams {}
foreach iterm [cowes_macro_inputs] {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![dict exists $new_cells [$driver getName]]} break
    dict set into_srams [$driver getName] 1
    set net NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
  }
}

set channel [open $::env(REPORTS_DIR)/hold_cts.txt w]
foreach {label value} [list \
  "hold cells added" [llength $added] \
  "hold cells before the SRAMs" [dict size $into_srams] \
  "worst hold slack at the SRAM inputs, fast (ps)" [cowes_macro_hold fast] \
  "worst hold slack at the SRAM inputs, slow (ps)" [cowes_macro_hold slow]] {
  puts [format "hold: %-48s %s" $label $value]
  puts $channel [format "%-48s %s" $label $value]
}
close $channel

report_leads $::env(REPORTS_DIR)/sram_leads_repaired.txt
cowes_stage_summary cts
cowes_builder_slack cts
cowes_write_insertion core_clk $::env(REPORTS_DIR)/insertion_cts.tsv
write_def $::env(RESULTS_DIR)/4_cts.def
