# Checks that stop the flow

# Stop on gaps in the constraints: unconstrained endpoints, ports without a
# delay, unclocked registers, loops
proc cowes_check_constraints {stage} {
  set file $::env(REPORTS_DIR)/check_setup_$stage.txt
  report_worst_slack -max > $::env(REPORTS_DIR)/worst_slack_$stage.txt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -generated_clocks -loops > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set gaps [regexp -all -inline -line {^Warning: There (?:is|are) .*$} $text]
  if {[llength $gaps]} {
    puts [join $gaps \n]
    error "check_constraints: the constraints have gaps at $stage, see $file"
  }
  puts "check_constraints: no gaps at $stage"
}

# Stop on a supply net that does not reach every cell and macro
proc cowes_check_supplies {args} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$loose < 10} { puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        incr loose
      }
    }
  }
  if {$loose} {
    error "check_supplies: $loose supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
  }
  puts "check_supplies: every supply pin is connected, and the grid reaches it"
}

# Stop on a port whose net, or a net of its buffer tree, drives more than
# the limit
proc cowes_check_tree {port limit} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set widest 0
  set nets 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {$widest > $limit} {
    error "check_tree: a net of $port drives $widest pins, over $limit"
  }
  puts "check_tree: $port drives at most $widest pins a net over $nets nets"
}
