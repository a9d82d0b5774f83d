# Page-boundary ECO on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(COWES_ECO_BASE)/6_final.odb ../$::env(COWES_ECO_BASE)/6_final.sdc
source [file join $::env(COWES_ROOT) flow plan.tcl]
source [file join $::env(COWES_ROOT) flow timing_report.tcl]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set report_lines {}
proc note {line} {
  global report_lines
  puts "eco: $line"
  lappend report_lines $line
}

# Keep the place, status and master of every instance
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set filler_masters $::env(FILL_CELLS)

# Builder slack of the base, on its own parasitics
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/../$::env(COWES_ECO_BASE)/6_final.spef
}
set base_reference [cowes_slack_from $::env(COWES_REFERENCE_REGISTERS)]
set base_select [cowes_slack_from $::env(COWES_SELECT_REGISTERS)]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Connect a pin to a net that may be under dont_touch, which stays set
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# Open the incremental route before any edit
global_route -start_incremental

# Apply the generated edits
source $::env(COWES_ECO_PATCH)
set new_cells $eco_cells
set new_flops {}
foreach entry $eco_registers {
  lassign $entry inst kind clock
  lappend new_flops [list $inst $kind $clock]
}
note "patch: [llength $new_cells] logic cells, [llength $new_flops] flops, [llength $eco_nets] nets, [llength $eco_reconnected] pins moved, [llength $eco_removed] cells removed"

# Pins that the new logic reaches in cells that stay, for the cone's middle
set anchors {}
foreach inst [concat $new_cells [lmap entry $new_flops {lindex $entry 0}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[dict exists $before [$owner getName]]} { lappend anchors [center $owner] }
    }
  }
}
foreach iterm $eco_reconnected {
  lappend anchors [center [$iterm getInst]]
}
if {![llength $anchors]} { error "eco: the new logic reaches no placed cell" }
set cone_x [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / [llength $anchors]}]
set cone_y [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / [llength $anchors]}]
note [format "cone middle at (%.1f, %.1f) um" [cowes::um $cone_x] [cowes::um $cone_y]]

# Spare clusters, nearest the cone first
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> cluster index]} continue
  dict lappend clusters $cluster $inst
}
set cluster_order {}
dict for {cluster members} $clusters {
  set points [lmap inst $members {center $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend cluster_order [list [distance [list $x $y] [list $cone_x $cone_y]] $cluster]
}
set spares {}
foreach entry [lsort -integer -index 0 $cluster_order] {
  lappend spares {*}[dict get $clusters [lindex $entry 1]]
}

# Start each new cell at the middle of the cells it connects, and refine
proc refine {cells guess passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $cells {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {$owner eq $inst} continue
          if {[dict exists $guess [$owner getName]]} {
            lappend points [dict get $guess [$owner getName]]
          } else {
            lappend points [center $owner]
          }
        }
      }
      if {![llength $points]} continue
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set guess [$inst getName] [list $x $y]
    }
  }
  return $guess
}
set new_flop_insts [lmap entry $new_flops {lindex $entry 0}]
set guess [dict create]
foreach inst [concat $new_cells $new_flop_insts] {
  dict set guess [$inst getName] [list $cone_x $cone_y]
}
set guess [refine [concat $new_cells $new_flop_insts] $guess 8]

# Take a spare of the same function and size for a new cell whose place is
# within reach of the spare, from the clusters nearest the cone first. A
# spare of another threshold takes the new cell's master, which has the
# same footprint, so its wires need no change.
proc function_size {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} name
  return $name
}
set reach [cowes::dbu $::env(COWES_ECO_SPARE_REACH)]
set used_spares {}
set resized {}
set placed_cells {}
foreach inst $new_cells {
  set wanted [[$inst getMaster] getName]
  set place [dict get $guess [$inst getName]]
  set spare ""
  foreach candidate $spares {
    if {[function_size [[$candidate getMaster] getName]] eq [function_size $wanted]
        && [distance [center $candidate] $place] <= $reach} {
      set spare $candidate
      break
    }
  }
  if {$spare eq ""} {
    lappend placed_cells $inst
    continue
  }
  set spares [lsearch -all -inline -not -exact $spares $spare]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set tie [$iterm getNet]
    if {$tie ne "NULL" && [$tie getSigType] eq "SIGNAL"} {
      lappend eco_old_nets $tie
      detach $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$spare findITerm $pin] connect $net
  }
  if {[[$spare getMaster] getName] ne $wanted} {
    $spare swapMaster [$db findMaster $wanted]
    lappend resized [$spare getName]
  }
  dict unset guess [$inst getName]
  odb::dbInst_destroy $inst
  lappend used_spares [list [$spare getName] $wanted]
}
set new_cells $placed_cells
note "spares: [llength $used_spares] used, [llength $resized] of them given another threshold"
set movable [concat $new_cells $new_flop_insts]
set guess [refine $movable $guess 4]

# Clear the fillers around each new cell, so that the legalizer finds room
set window [cowes::dbu $::env(COWES_ECO_FILL_WINDOW)]
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $filler_masters} continue
  lassign [center $inst] x y
  dict lappend fillers "[expr {$x / $window}] [expr {$y / $window}]" $inst
}
set cleared 0
proc clear_fill {x y} {
  global fillers window cleared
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
}
foreach inst $movable {
  lassign [dict get $guess [$inst getName]] x y
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  clear_fill $x $y
}
note "fill: $cleared filler cells taken out around the new cells"

# Legalize the new cells alone. Every other cell is locked for the placer
# and gets its own status back after it.
proc moved_cells {before} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[list {*}[$inst getLocation]] ne [lrange [dict get $before $name] 0 1]} { lappend moved $name }
  }
  return $moved
}

proc lock_base {before} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $statuses
}

proc unlock_base {statuses} {
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

proc legalize_new {before} {
  set statuses [lock_base $before]
  detailed_placement
  unlock_base $statuses
}

# Clock leaves: nets from a clock buffer to flops, by the port or clock gate
# that each traces back to
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc clock_port {root} {
  set inst [[ord::get_db_block] findInst $root]
  if {$inst eq "NULL"} { return $root }
  return [clock_root [[$inst findITerm CLK] getNet]]
}

set leaves [dict create]
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  dict set leaves [$net getName] [list [clock_root $net] [center [$driver getInst]] $loads]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks [center [$iterm getInst]] }
  }
  dict set leaf_sinks [$net getName] $sinks
}
set limits [dict create]
dict for {name leaf} $leaves {
  lassign $leaf root place loads
  if {![dict exists $limits $root] || $loads > [dict get $limits $root]} { dict set limits $root $loads }
}

# Each new flop goes on the leaf of its clock with the nearest sink, among
# the leaves that have fewer loads than the tree's largest leaf and have
# taken fewer than COWES_ECO_LEAF_FLOPS new flops, and is moved to within
# COWES_ECO_CLOCK_REACH of that sink. New pins far from their leaf's sinks
# broke the clock pin slew limit. Most leaves lie behind clock gates, and
# few of the free-running leaves of core_clk lie near the builder.
set clock_reach [cowes::dbu $::env(COWES_ECO_CLOCK_REACH)]
set taken [dict create]
set flop_leaf [dict create]
set flops_moved 0
set farthest 0
foreach entry $new_flops {
  lassign $entry inst kind clock
  set place [center $inst]
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf root leaf_place loads
    if {$root ne $clock || $loads >= [dict get $limits $root]} continue
    if {[dict exists $taken $name] && [dict get $taken $name] >= $::env(COWES_ECO_LEAF_FLOPS)} continue
    foreach sink [dict get $leaf_sinks $name] {
      set gap [distance $place $sink]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $name $sink] }
    }
  }
  if {$best eq ""} { error "eco: no leaf of $clock with room for [$inst getName]" }
  lassign $best gap name sink

  # Move the flop toward the sink
  if {$gap > $clock_reach} {
    set fraction [expr {double($clock_reach) / $gap}]
    set box [$inst getBBox]
    set x [expr {round([lindex $sink 0] + ([lindex $place 0] - [lindex $sink 0]) * $fraction - [$box getDX] / 2)}]
    set y [expr {round([lindex $sink 1] + ([lindex $place 1] - [lindex $sink 1]) * $fraction - [$box getDY] / 2)}]
    $inst setLocation $x $y
    clear_fill $x $y
    incr flops_moved
    set farthest [expr {max($farthest, $gap)}]
  }

  attach [$inst findITerm CLK] [$block findNet $name]
  dict incr taken $name
  dict set leaves $name [lreplace [dict get $leaves $name] 2 2 [expr {[lindex [dict get $leaves $name] 2] + 1}]]
  dict set flop_leaf [$inst getName] $name
  lappend eco_old_nets [$block findNet $name]
}
note [format "clock: %d new flops on %d leaves, %d moved toward their leaf, by up to %.1f um" \
  [llength $new_flops] [dict size $taken] $flops_moved [expr {max(0.0, [cowes::um $farthest] - $::env(COWES_ECO_CLOCK_REACH))}]]

# Spread the new logic by the global placer, from its first places, with
# every cell of the base and the new flops locked. Cells put at the middle
# of their pins left long wires, which repair then buffered.
if {$::env(COWES_ECO_GLOBAL_PLACE)} {
  dict for {key members} $fillers {
    foreach filler $members {
      odb::dbInst_destroy $filler
      incr cleared
    }
  }
  set fillers [dict create]
  note "fill: $cleared filler cells taken out in all"
  set statuses [lock_base $before]
  foreach inst $new_flop_insts {
    $inst setPlacementStatus FIRM
  }
  global_placement -incremental -skip_io
  foreach inst $new_flop_insts {
    $inst setPlacementStatus PLACED
  }
  unlock_base $statuses
}
legalize_new $before
note "placement: [llength [moved_cells $before]] cells of the base moved by the first legalization"

# Scan chains, traced from each scan input buffer
# Repair put buffers and inverter pairs into the chains, so the search
# goes through both, breadth first
proc scan_next {net} {
  set level [list $net]
  for {set depth 0} {$depth < 16 && [llength $level]} {incr depth} {
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && $master eq $::env(COWES_SCAN_FLOP)} {
          return $iterm
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        }
      }
    }
    set level $next
  }
  return NULL
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $::env(COWES_SCAN_CHAINS)} {incr chain} {
    set buffer [$block findInst "scan_in_${chain}_buffer"]
    if {$buffer eq "NULL"} { error "eco: no buffer at scan_in\[$chain\]" }
    set net [[$buffer findITerm Y] getNet]
    set flops {}
    while {[set si [scan_next $net]] ne "NULL"} {
      lappend flops [$si getInst]
      set net [[[$si getInst] findITerm QN] getNet]
      if {[llength $flops] > 100000} { error "eco: chain $chain loops" }
    }
    lappend chains $flops
  }
  return $chains
}

set chains [trace_chains]
note "scan: chains hold [join [lmap order $chains {llength $order}] {, }] flops before the edits"
set core_chains [expr {$::env(COWES_SCAN_CHAINS) - 1}]
set core_total 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  incr core_total [llength [lindex $chains $chain]]
}
set scan_new {}
foreach entry $new_flops {
  lassign $entry inst kind clock
  if {$kind eq "scan"} { lappend scan_new [list $inst [clock_port $clock]] }
}

# Chains that each new flop may join: the ring chain for ring_clk, else the
# core chains, which stay within one flop of each other
set core_new [llength [lsearch -all -index 1 $scan_new core_clk]]
set longest [expr {int(ceil(double($core_total + $core_new) / $core_chains))}]
set room [dict create]
set need [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [llength [lindex $chains $chain]]
  dict set room $chain [expr {$longest - $length}]
  dict set need $chain [expr {max(0, $longest - 1 - $length)}]
}
dict set room $core_chains 1000000
dict set need $core_chains 0

proc chain_distance {inst flops} {
  set place [center $inst]
  set best ""
  foreach flop $flops {
    set gap [distance $place [center $flop]]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $flop] }
  }
  return $best
}

set flop_chain [dict create]
set waiting $scan_new
# Fill the chains that must grow first, each with its nearest new flop
for {set chain 0} {$chain < $core_chains} {incr chain} {
  while {[dict get $need $chain] > 0} {
    set best ""
    foreach entry $waiting {
      lassign $entry inst port
      if {$port ne "core_clk"} continue
      set near [chain_distance $inst [lindex $chains $chain]]
      if {$best eq "" || [lindex $near 0] < [lindex $best 0]} { set best [list [lindex $near 0] $entry] }
    }
    if {$best eq ""} { error "eco: chain $chain needs [dict get $need $chain] more flops, and no new flop is left" }
    set entry [lindex $best 1]
    dict set flop_chain [[lindex $entry 0] getName] $chain
    set waiting [lsearch -all -inline -not -exact $waiting $entry]
    dict incr need $chain -1
    dict incr room $chain -1
  }
}
foreach entry $waiting {
  lassign $entry inst port
  set best ""
  for {set chain 0} {$chain < $::env(COWES_SCAN_CHAINS)} {incr chain} {
    if {($chain == $core_chains) != ($port eq "ring_clk") || [dict get $room $chain] <= 0} continue
    set near [chain_distance $inst [lindex $chains $chain]]
    if {$best eq "" || [lindex $near 0] < [lindex $best 0]} { set best [list [lindex $near 0] $chain] }
  }
  if {$best eq ""} { error "eco: no scan chain for [$inst getName] on $port" }
  dict set flop_chain [$inst getName] [lindex $best 1]
  dict incr room [lindex $best 1] -1
}

# Stitch each new flop in ahead of the nearest flop of its chain, and join
# its scan enable to that flop's
set scan_enable_of [dict create]
foreach entry $scan_new {
  set inst [lindex $entry 0]
  set chain [dict get $flop_chain [$inst getName]]
  set next [lindex [chain_distance $inst [lindex $chains $chain]] 1]
  set next_si [$next findITerm SI]
  set previous [$next_si getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[string map {\\ {} [ _ ] {} . _ $ {}} [$inst getName]]_scan"]
    [$inst findITerm QN] connect $output
  }
  detach $next_si
  attach [$inst findITerm SI] $previous
  attach $next_si $output
  lappend eco_old_nets $previous $output
  set enable [[$next findITerm SE] getNet]
  if {$enable eq "NULL"} { set enable [dict get $scan_enable_of [$next getName]] }
  dict set scan_enable_of [$inst getName] $enable
  set chains [lreplace $chains $chain $chain [linsert [lindex $chains $chain] [lsearch -exact [lindex $chains $chain] $next] $inst]]
}

# Drive the new flops' scan enable from buffers of their own, a few flops
# each, fed from the enable of the nearest chain flop. Joined straight to
# the chains' enable nets, they broke its slew limit.
set scan_enable_buffers {}
set waiting [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} \
  [lmap entry $scan_new {lindex $entry 0}]]
set group_size $::env(COWES_ECO_SCAN_ENABLE_FANOUT)
for {set first 0} {$first < [llength $waiting]} {incr first $group_size} {
  set group [lrange $waiting $first [expr {$first + $group_size - 1}]]
  set points [lmap inst $group {center $inst}]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
  set index [llength $scan_enable_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(COWES_ECO_SCAN_ENABLE_BUFFER)] eco_scan_enable_$index]
  set net [odb::dbNet_create $block eco_scan_enable_net_$index]
  set source [dict get $scan_enable_of [[lindex $group 0] getName]]
  attach [$buffer findITerm A] $source
  [$buffer findITerm Y] connect $net
  foreach inst $group {
    attach [$inst findITerm SE] $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  clear_fill $x $y
  lappend eco_old_nets $source
  lappend scan_enable_buffers $buffer
}
note "scan: [llength $scan_enable_buffers] scan enable buffers for [llength $waiting] new flops"
legalize_new $before

# Let the placer improve the new cells' places for wire length and timing,
# with the base locked
if {$::env(COWES_ECO_IMPROVE_EFFORT) > 0} {
  estimate_parasitics -placement
  set statuses [lock_base $before]
  improve_placement -effort $::env(COWES_ECO_IMPROVE_EFFORT)
  unlock_base $statuses
  note "placement: [llength [moved_cells $before]] cells of the base moved by the improvement"
}

# Write the chains as they stand now
set chains [trace_chains]
set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $::env(COWES_SCAN_CHAINS)} {incr chain} {
  set order [lindex $chains $chain]
  set line [format "chain %2d %-8s %4d flops, first %s, last %s" $chain \
    [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $channel $line
}
close $channel
set core_lengths [lmap order [lrange $chains 0 [expr {$core_chains - 1}]] {llength $order}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  error "eco: core chains hold [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}
note "scan: core chains hold [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"

# Cells that the edits touch, and the endpoints that they reach
set touched [dict create]
foreach inst [concat $new_cells $new_flop_insts] {
  dict set touched [$inst getName] 1
}
foreach entry $used_spares {
  dict set touched [lindex $entry 0] 1
}
foreach iterm $eco_reconnected {
  dict set touched [[$iterm getInst] getName] 1
}
set endpoints {}
dict for {name flag} $touched {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "$name/[$mterm getName]"]
    if {[$iterm isOutputSignal]} {
      lappend endpoints {*}[get_fanout -from $pin -endpoints_only]
    } elseif {[$inst isBlock] || [$inst findITerm CLK] ne "NULL"} {
      lappend endpoints $pin
    }
  }
}
set endpoints [lsort -unique $endpoints]
note "timing: [llength $endpoints] endpoints in the fan-out of the edits"

# Worst slack over a list of endpoints at one corner
proc endpoint_slack {endpoints delay scene} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -to $endpoints -format end -group_path_count 1
  }
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> slack]} {
      return $slack
    }
  }
  return ""
}

# Repair setup and hold on the touched cones. Every other cell and net is
# kept from repair by dont_touch, which is cleared again afterwards, so
# that repair cannot resize or rebuffer the rest of the routed design.
estimate_parasitics -placement
set free_nets [dict create]
dict for {name flag} $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE}} continue
    if {[dict exists $leaves [$net getName]]} continue
    dict set free_nets [$net getName] 1
  }
}
foreach pin $endpoints {
  set name [get_full_name $pin]
  set cut [string last / $name]
  if {$cut < 0} continue
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
  if {$net ne "NULL"} { dict set free_nets [$net getName] 1 }
}
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [dict exists $free_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [dict exists $touched [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach scene {slow fast} {
  note [format "timing before repair: %s setup %s ps, hold %s ps" $scene \
    [endpoint_slack $endpoints max $scene] [endpoint_slack $endpoints min $scene]]
}
report_checks -path_delay max -scenes slow -to $endpoints -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/eco_setup_placed.txt
set statuses [lock_base $before]
repair_timing -setup -skip_last_gasp -setup_margin 0 {*}$::env(COWES_ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(COWES_ECO_HOLD_MARGIN) {*}$::env(COWES_ECO_REPAIR_ARGS) {*}$::env(COWES_HOLD_REPAIR_ARGS)

# Mend the hold misses that repair leaves with buffers at the pins
set mended 0
foreach {pin slack} [cowes_hold_endpoints fast 0 -to $endpoints] {
  if {$mended >= $::env(COWES_ECO_HOLD_MENDS)} break
  insert_buffer -buffer_cell $::env(COWES_ECO_HOLD_BUFFER) -load_pins [get_pins $pin] \
    -buffer_name eco_hold_buffer -net_name eco_hold_net
  incr mended
}
unlock_base $statuses
foreach object $held {
  $object setDoNotTouch 0
}
set moved [moved_cells $before]
note "placement: [llength $moved] cells of the base moved by repair, such as [lrange $moved 0 2]"
foreach scene {slow fast} {
  note [format "timing after repair: %s setup %s ps, hold %s ps" $scene \
    [endpoint_slack $endpoints max $scene] [endpoint_slack $endpoints min $scene]]
}
legalize_new $before

# Count the cells added and moved, and stop above the limit
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] x y status master
  if {[list {*}[$inst getLocation]] ne [list $x $y]} { lappend moved $name }
}
set repair_cells [llength [lsearch -all -inline -not -regexp [lmap inst $added {$inst getName}] {^eco_\d+$}]]
set total [expr {[llength $added] + [llength $moved]}]
note "cells: [llength $added] added ([llength $new_cells] logic, [llength $new_flops] flops, [expr {[llength $added] - [llength $new_cells] - [llength $new_flops]}] from repair), [llength $moved] moved"
# Over the limit the revision is still written, so that sign-off's goal on
# the added and moved cells judges it with every other target
if {$total > $::env(COWES_ECO_CELL_LIMIT)} {
  note "cells: $total added or moved, over the limit of $::env(COWES_ECO_CELL_LIMIT)"
}
if {[llength $moved]} {
  error "eco: cells of the base moved: [lrange $moved 0 4]"
}

# Route again every net whose pins changed or moved
set reroute [dict create]
foreach net $eco_old_nets {
  dict set reroute [$net getName] 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}
dict for {name flag} $touched {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
set emptied 0
dict for {name flag} $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr emptied
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "routing: $rerouted nets routed again, $emptied empty nets removed"
global_route -end_incremental

# Detailed route. A pin that the router cannot reach stops it with
# DRT-1231 even on nets that were not touched, so the wires around the new
# cells are destroyed too and the route is run once more.
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  note "routing: detailed route stopped on an unreachable pin, routing the neighbours again"
  set window [cowes::dbu $::env(COWES_ECO_FILL_WINDOW)]
  set nearby 0
  foreach inst [$block getInsts] {
    lassign [center $inst] x y
    foreach other $added {
      lassign [center $other] ox oy
      if {abs($x - $ox) > $window || abs($y - $oy) > $window} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nearby
        }
      }
      break
    }
  }
  note "routing: $nearby more wires destroyed"
  detailed_route -output_drc $drc_report -verbose 1
}
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
note "routing: $markers violation markers left by the router"
note "routing: [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt] antenna violations"

# Fill the gaps again
filler_placement -prefix ECO_FILL_ $filler_masters
global_connect

# Extract, time and write the revision
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set reference [cowes_slack_from $::env(COWES_REFERENCE_REGISTERS)]
set select [cowes_slack_from $::env(COWES_SELECT_REGISTERS)]
cowes_write_insertion core_clk $::env(REPORTS_DIR)/insertion_final.tsv
foreach scene {slow fast} {
  note [format "timing routed: %s setup %s ps, hold %s ps at the endpoints of the edits" $scene \
    [endpoint_slack $endpoints max $scene] [endpoint_slack $endpoints min $scene]]
  note [format "timing routed: %s design setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
# Clock pin slew of the new flops against the base's flops, worst over the
# corners
set base_slew 0.0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set base_slew [expr {max($base_slew, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
}
set new_slew 0.0
set new_slew_pin ""
foreach inst $new_flop_insts {
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
  if {$slew > $new_slew} {
    set new_slew $slew
    set new_slew_pin [$inst getName]/CLK
  }
}
note [format "clock: pin slew of the new flops at most %.1f ps (%s), of the base's flops %.1f ps" $new_slew $new_slew_pin $base_slew]

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# Report
set removed_count [llength $eco_removed]
set channel [open $::env(REPORTS_DIR)/eco.txt w]
puts $channel "Page-boundary ECO on the routed base\n"
puts $channel [format "%-34s %6d" "cells added" [llength $added]]
puts $channel [format "%-34s %6d" "  new logic cells" [llength $new_cells]]
puts $channel [format "%-34s %6d" "  new flops" [llength $new_flops]]
puts $channel [format "%-34s %6d" "  repair buffers" [expr {[llength $added] - [llength $new_cells] - [llength $new_flops]}]]
puts $channel [format "%-34s %6d" "cells moved" [llength $moved]]
puts $channel [format "%-34s %6d" "cells resized (spares)" [llength $resized]]
puts $channel [format "%-34s %6d" "cells removed" $removed_count]
puts $channel [format "%-34s %6d" "spare gates used" [llength $used_spares]]
puts $channel [format "%-34s %6d" "pins moved" [llength $eco_reconnected]]
puts $channel [format "%-34s %6d" "nets routed again" $rerouted]
puts $channel [format "%-34s %6d" "router violation markers" $markers]
puts $channel [format "%-34s %6d" "added or moved, against the limit" $total]
puts $channel [format "%-34s %6d" "limit" $::env(COWES_ECO_CELL_LIMIT)]
puts $channel "\nBuilder setup slack at the slow corner (ps)\n"
puts $channel [format "%-28s %10s %10s" stage base revision]
puts $channel [format "%-28s %10.1f %10.1f" "reference stage" $base_reference $reference]
puts $channel [format "%-28s %10.1f %10.1f" "bank write select" $base_select $select]
puts $channel "\nNew flops\n"
puts $channel [format "%-56s %-24s %s" flop "clock leaf" chain]
foreach entry $new_flops {
  set name [[lindex $entry 0] getName]
  set chain [expr {[dict exists $flop_chain $name] ? [dict get $flop_chain $name] : "-"}]
  puts $channel [format "%-56s %-24s %s" $name [dict get $flop_leaf $name] $chain]
}
puts $channel "\nSpare gates used\n"
foreach entry $used_spares {
  puts $channel [format "%-24s %s" {*}$entry]
}
puts $channel "\nCells removed\n"
foreach entry $eco_removed {
  puts $channel [format "%-40s %s" {*}$entry]
}
puts $channel "\nSteps\n"
foreach line $report_lines {
  puts $channel $line
}
close $channel
puts [format "eco: builder reference stage setup slack %.1f ps, bank write select %.1f ps" $reference $select]
puts "eco: report in $::env(REPORTS_DIR)/eco.txt"
