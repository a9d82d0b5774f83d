# Scan chain order by clock arrival

# Each chain keeps its flops, in a new order: leaves of the clock tree by
# falling arrival at the fast corner, in steps of COWES_SCAN_ARRIVAL_STEP,
# and the flops of one step in their order along the chain. A flop then
# never feeds a flop whose clock comes later by more than a step, so
# shift hold needs no delay cells where neighbours sit on different leaves.

set block [ord::get_db_block]
set step $::env(COWES_SCAN_ARRIVAL_STEP)

# The scan input pin that a net reaches, directly or through buffers
proc scan_load {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] getName] eq $::env(COWES_SCAN_FLOP)} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return NULL
}

# Take a buffer out of the chain's old links once it drives nothing
proc drop_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set arrival_of {}
set chains 0
set links 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $::env(COWES_SCAN_CHAINS)} {incr chain} {
  # Trace the chain from its scan input
  set buffer [$block findInst "scan_in_${chain}_buffer"]
  if {$buffer eq "NULL"} { error "scan_restitch: no buffer at scan_in\[$chain\]" }
  set head [[$buffer findITerm Y] getNet]
  set flops {}
  set net $head
  while {[set si [scan_load $net]] ne "NULL"} {
    set flop [$si getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} { error "scan_restitch: chain $chain loops" }
  }
  set tail [[[$block findInst "scan_out_${chain}_buffer"] findITerm A] getNet]
  set reached $net
  for {set depth 0} {$depth < 16 && $reached ne $tail} {incr depth} {
    set next NULL
    foreach iterm [$reached getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set reached $next
  }
  if {![llength $flops] || $reached ne $tail} {
    error "scan_restitch: chain $chain does not reach scan_out\[$chain\] ([llength $flops] flops traced)"
  }

  # Sort by clock step, then by place along the old chain
  set keyed {}
  set index 0
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {![dict exists $arrival_of [$leaf getName]]} {
      set pin [get_pins "[$flop getName]/CLK"]
      dict set arrival_of [$leaf getName] [lindex [cowes_clock_arrival $pin fast] 1]
    }
    set bin [expr {int(floor([dict get $arrival_of [$leaf getName]] / $step))}]
    lappend keyed [list $bin $index $flop]
    incr index
  }
  set order [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # Never end on a synchronizer
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $::env(COWES_SYNC_FLOPS) [[lindex $order $last] getName]]} break
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Join the flops again in the new order
  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_buffer_pin [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
  $out_buffer_pin disconnect
  $out_buffer_pin connect $previous
  lappend old_nets $tail
  foreach net $old_nets { drop_idle_buffers $net }

  set line [format "chain %2d %-8s %4d flops, first %s, last %s" $chain \
    [expr {$chain < $::env(COWES_SCAN_CHAINS) - 1 ? "core_clk" : "ring_clk"}] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "scan_restitch: $line"
  puts $report $line
  incr chains
}
close $report
puts "scan_restitch: $chains chains ordered by clock arrival over [dict size $arrival_of] leaves"
