# Scan chain stitching by location

set block [ord::get_db_block]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Sort the flops of each clock
set chains_of [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(COWES_SCAN_FLOP)} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_of $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend chains_of $port [list $inst $x $y]
}

# Order one group of flops: west to east along its lower half, back along
# its upper half, and never end on a synchronizer
proc snake {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  set order [lmap flop [concat $lower $upper] {lindex $flop 0}]
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $::env(COWES_SYNC_FLOPS) [[lindex $order $last] getName]]} break
  }
  if {$last < 0} { error "scan_stitch: a chain holds only synchronizers" }
  return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# Split the core flops into horizontal bands of equal count, one a chain
set core_chains [expr {$::env(COWES_SCAN_CHAINS) - 1}]
set core_flops [lsort -integer -index 2 [dict get $chains_of core_clk]]
set ring_flops [dict get $chains_of ring_clk]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
if {$per_chain > $::env(COWES_SCAN_MAX_FLOPS) || [llength $ring_flops] > $::env(COWES_SCAN_MAX_FLOPS)} {
  error "scan_stitch: $per_chain flops a core chain and [llength $ring_flops] in the ring chain exceed $::env(COWES_SCAN_MAX_FLOPS)"
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set next [expr {($chain + 1) * [llength $core_flops] / $core_chains}]
  lappend chains [snake [lrange $core_flops $first [expr {$next - 1}]]]
}
lappend chains [snake $ring_flops]

# Join a pin to the net of a port, making the net if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] ne "NULL"} { return [$bterm getNet] }
  set net [odb::dbNet_create $block "${name}_net"]
  $bterm connect $net
  return $net
}

proc output_net {flop name} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# Put a buffer between a port and its pins, at the port
proc buffer_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set outer [$bterm getNet]
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(COWES_PORT_BUFFER)] "${label}_buffer"]
  set inner [odb::dbNet_create $block "${label}_buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Remove the buffers and tie cells left driving nothing
proc drop_dangling {net} {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {TIE*} [[$inst getMaster] getName]]} {
      lappend drivers $inst
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_dangling $input }
  }
}

# Stitch: scan_in to SI, each QN to the next SI, the last QN to scan_out.
# The scan outputs leave their tie cells.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach order $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set index 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop "scan_chain_${chain}_$index"]
    incr index
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out getNet]
  if {$tie_net ne "NULL"} {
    $out disconnect
    drop_dangling $tie_net
  }
  $out connect $previous
  buffer_port "scan_in\[$chain\]"
  buffer_port "scan_out\[$chain\]"
  set clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set line [format "chain %2d %-8s %4d flops, first %s, last %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "scan_stitch: $line"
  puts $report $line
  incr chain
}
close $report

# The scan enable gets its own input buffer, ahead of the tree that repair builds
buffer_port scan_en

# Join the new buffers to the supplies
global_connect
