# Hold margin ECO on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(COWES_ROOT) flow plan.tcl]

set tag $::env(COWES_HOLD_ECO_TAG)
set target $::env(COWES_HOLD_ECO_TARGET)
set report_lines {}
proc note {line} {
  global report_lines
  puts "hold_eco: $line"
  lappend report_lines $line
}

# Read the routed design as the last round left it
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(COWES_HOLD_ECO_FROM)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
note "read $::env(COWES_HOLD_ECO_FROM), target $target ps"

# Endpoints under the target at any corner and mode, with the worst slack
# and the class that the timing sessions gave them
set ends [dict create]
foreach file $::env(COWES_HOLD_ECO_ENDS) {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength [set fields [split $line \t]]] != 3} continue
    lassign $fields slack name class
    if {$slack >= $target} continue
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
      dict set ends $name [list $slack $class]
    }
  }
  close $channel
}
note "[dict size $ends] endpoints under $target ps"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Keep the place of every instance
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Fillers by window, for clearing room beside a sink
set filler_masters $::env(FILL_CELLS)
set window [cowes::dbu $::env(COWES_HOLD_ECO_FILL_WINDOW)]
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $filler_masters} continue
  lassign [center $inst] x y
  dict lappend fillers "[expr {$x / $window}] [expr {$y / $window}]" $inst
}
proc clear_fill {x y} {
  global fillers window
  set cleared 0
  for {set column [expr {$x / $window - 1}]} {$column <= $x / $window + 1} {incr column} {
    for {set row [expr {$y / $window - 1}]} {$row <= $y / $window + 1} {incr row} {
      if {![dict exists $fillers "$column $row"]} continue
      foreach filler [dict get $fillers "$column $row"] {
        odb::dbInst_destroy $filler
        incr cleared
      }
      dict unset fillers "$column $row"
    }
  }
  return $cleared
}

# Open the incremental route before any edit
global_route -start_incremental

# Put one delay cell in front of each endpoint, started on its sink with
# the fillers around it taken out. A port buffer's net keeps its
# dont_touch, which is lifted only for the edit.
set added {}
set cleared 0
set sink_of [dict create]
dict for {name entry} $ends {
  set cut [string last / $name]
  set sink [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$sink eq "NULL"} { error "hold_eco: endpoint $name is not a cell pin; output ports are not repaired here" }
  set iterm [$sink findITerm [string range $name [expr {$cut + 1}] end]]
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $::env(COWES_HOLD_ECO_CELL) -load_pins [get_pins $name] \
    -buffer_name ${tag}_cell -net_name ${tag}_net
  $net setDoNotTouch $held
  set cell ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set cell [$other getInst] }
  }
  if {$cell eq "" || [dict exists $before [$cell getName]]} { error "hold_eco: no cell was put in front of $name" }
  lassign [center $sink] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr cleared [clear_fill $x $y]
  lappend added $cell
  dict set sink_of [$cell getName] [list [$sink getName] $name {*}$entry]
}
note "[llength $added] delay cells added, $cleared filler cells taken out"

# Legalize the new cells alone. Every other cell is locked for the placer
# and gets its own status back after it.
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $sink_of [$inst getName]]} continue
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getLocation] ne [dict get $before $name]} { lappend moved $name }
}
if {[llength $moved]} { error "hold_eco: cells of the routed design moved: [lrange $moved 0 4]" }

# Route again the nets that the new cells split
set reroute [dict create]
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[dict size $reroute] nets routed again"
global_route -end_incremental

# Detailed route. A pin that the router cannot reach stops it with
# DRT-1231 even on nets that were not touched, so the wires around the new
# cells are destroyed too and the route is run once more.
set drc_report $::env(REPORTS_DIR)/${tag}_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  note "detailed route stopped on an unreachable pin, routing the neighbours again"
  set nearby 0
  foreach cell $added {
    lassign [center $cell] cx cy
    foreach inst [$block getInsts] {
      lassign [center $inst] x y
      if {abs($x - $cx) > $window || abs($y - $cy) > $window} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nearby
        }
      }
    }
  }
  note "$nearby more wires destroyed"
  detailed_route -output_drc $drc_report -verbose 1
}
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.txt]
note "$markers violation markers left by the router, $antennas antenna violations"

# Fill the gaps again
filler_placement -prefix ${tag}_FILL_ $filler_masters
global_connect

# Each new cell with its endpoint, class and distance from its sink
set channel [open $::env(REPORTS_DIR)/${tag}_cells.tsv w]
puts $channel [join {cell endpoint slack_ps class distance_um} \t]
set farthest 0.0
set total 0.0
foreach cell $added {
  lassign [dict get $sink_of [$cell getName]] sink name slack class
  set gap [cowes::um [distance [center $cell] [center [$block findInst $sink]]]]
  set farthest [expr {max($farthest, $gap)}]
  set total [expr {$total + $gap}]
  puts $channel [join [list [$cell getName] $name $slack $class [format %.2f $gap]] \t]
}
close $channel
set mean [expr {[llength $added] ? $total / [llength $added] : 0.0}]
note [format "delay cells %.1f um from their sinks on average, %.1f um at most" $mean $farthest]

write_db $::env(RESULTS_DIR)/$::env(COWES_HOLD_ECO_TO).odb
write_def $::env(RESULTS_DIR)/$::env(COWES_HOLD_ECO_TO).def
write_verilog $::env(RESULTS_DIR)/$::env(COWES_HOLD_ECO_TO).v -remove_cells [find_physical_only_masters]
set channel [open $::env(REPORTS_DIR)/${tag}.txt w]
foreach line $report_lines {
  puts $channel $line
}
close $channel
