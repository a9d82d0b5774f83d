# Timing figures of a stage

# Early and late arrival of the rising clock edge at a pin, at one corner
proc cowes_clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

proc cowes_is_macro {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Clock pins of the registers and SRAMs that core_clk reaches
proc cowes_clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [get_full_name [get_property $pin instance]]
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    lappend sinks [list $pin [expr {[cowes_is_macro $inst] ? "macro" : "register"}]]
  }
  return $sinks
}

# Write the arrival at every sink of a clock at every corner, and return
# the latest insertion delay with its pin. The insertion delay is the
# arrival midway between early and late, which leaves out the derates.
proc cowes_write_insertion {clock file} {
  set channel [open $file w]
  puts $channel "corner\tkind\tpin\tearly_ps\tlate_ps"
  set worst {0 ""}
  set counts {}
  foreach scene $::env(CORNERS) {
    foreach sink [cowes_clock_sinks $clock] {
      lassign $sink pin kind
      set arrival [cowes_clock_arrival $pin $scene]
      if {![llength $arrival]} {
        close $channel
        error "insertion: no arrival of $clock at [get_full_name $pin] at $scene"
      }
      lassign $arrival early late
      puts $channel [format "%s\t%s\t%s\t%.1f\t%.1f" $scene $kind [get_full_name $pin] $early $late]
      dict incr counts "$scene $kind"
      set insertion [expr {($early + $late) / 2}]
      if {$insertion > [lindex $worst 0]} {
        set worst [list $insertion "[get_full_name $pin] at $scene"]
      }
    }
  }
  close $channel
  dict for {key count} $counts {
    puts "insertion: $clock $key: $count sinks"
  }
  puts [format "insertion: %s largest insertion delay %.1f ps at %s" $clock {*}$worst]
  return $worst
}

# Input pins of the SRAMs, their clock pins left out
proc cowes_macro_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq $::env(COWES_SRAM_CLOCK_PIN) || [$iterm getNet] eq "NULL"} continue
      lappend pins $iterm
    }
  }
  return $pins
}

# Worst hold slack at the SRAM inputs at one corner
proc cowes_macro_hold {scene} {
  set names {}
  foreach iterm [cowes_macro_inputs] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  with_output_to_variable text {
    report_checks -path_delay min -scenes $scene -to [get_pins $names] -format end -group_path_count 1
  }
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> slack]} {
      return $slack
    }
  }
  error "macro_hold: no hold check found at the SRAM inputs at $scene"
}

# One line of figures per stage, also kept in a file
proc cowes_stage_summary {stage} {
  set figures [list stage $stage]
  foreach scene {slow fast} {
    lappend figures setup_wns_$scene [format %.1f [worst_slack -max -scene $scene]]
    lappend figures setup_tns_$scene [format %.1f [total_negative_slack -max -scene $scene]]
    lappend figures hold_wns_$scene [format %.1f [worst_slack -min -scene $scene]]
    lappend figures hold_tns_$scene [format %.1f [total_negative_slack -min -scene $scene]]
  }
  with_output_to_variable area {report_design_area}
  regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area utilization
  lappend figures area_um2 $cell_area utilization_pct $utilization
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { incr hold_cells }
  }
  lappend figures hold_cells $hold_cells instances [llength [[ord::get_db_block] getInsts]]
  set channel [open $::env(REPORTS_DIR)/cowes_$stage.txt w]
  foreach {name value} $figures {
    puts $channel "$name $value"
  }
  close $channel
  puts "summary: $figures"
  return $figures
}

# Hold misses at one corner, counted by the kind of endpoint
proc cowes_hold_profile {scene file} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1000000 -slack_max 0
  }
  set kinds {}
  set endpoints {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> endpoint slack]} continue
    lappend endpoints [list $slack $endpoint]
    if {![string match */* $endpoint]} {
      set kind port
    } else {
      set inst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
      set pin [string range $endpoint [expr {[string last / $endpoint] + 1}] end]
      set kind [expr {[cowes_is_macro [string map {\\ {}} $inst]] ? "macro" : $pin}]
    }
    dict incr counts $kind
    if {![dict exists $kinds $kind] || $slack < [dict get $kinds $kind]} {
      dict set kinds $kind $slack
    }
  }
  set channel [open $file w]
  puts $channel [format "%-12s %8s %10s" endpoint misses worst_ps]
  dict for {kind worst} $kinds {
    puts $channel [format "%-12s %8d %10.1f" $kind [dict get $counts $kind] $worst]
    puts [format "hold_profile: %s %-12s %8d misses, worst %.1f ps" $scene $kind [dict get $counts $kind] $worst]
  }
  puts $channel "\nworst endpoints"
  foreach entry [lrange [lsort -real -index 0 $endpoints] 0 29] {
    puts $channel [format "%10.1f %s" {*}$entry]
  }
  close $channel
}

# Worst setup slack at the slow corner from one group of registers to the
# registers and SRAMs that they feed. A scan output that a chain ends on is
# left out, since its budget is the scan port's.
proc cowes_slack_from {patterns} {
  set cells {}
  foreach pattern $patterns {
    lappend cells {*}[get_cells $pattern]
  }
  if {![llength $cells]} {
    error "slack_from: no register matches $patterns"
  }
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -from $cells -to [all_registers -data_pins] -format end -group_path_count 1
  }
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> slack]} {
      return $slack
    }
  }
  error "slack_from: no path from $patterns"
}

# Setup slack kept for the page-boundary change: the builder's reference
# stage and its bank write select
proc cowes_builder_slack {stage} {
  set reference [cowes_slack_from $::env(COWES_REFERENCE_REGISTERS)]
  set select [cowes_slack_from $::env(COWES_SELECT_REGISTERS)]
  puts [format "%s: builder reference stage setup slack %.1f ps (plan %d)" $stage $reference $::env(COWES_REFERENCE_SLACK)]
  puts [format "%s: builder bank write select setup slack %.1f ps (plan %d)" $stage $select $::env(COWES_SELECT_SLACK)]
  set channel [open $::env(REPORTS_DIR)/builder_slack_$stage.txt w]
  puts $channel "reference_stage_ps $reference"
  puts $channel "write_select_ps $select"
  close $channel
}

# Hold the builder's two stages to their reserves during setup repair. The
# paths from their registers get a maximum delay that leaves the reserve
# and a repair margin short of the period, and lose it again before hold
# repair and before the constraints are written. The sign-off constraints
# never hold it.
proc cowes_builder_reserve {state} {
  set period [get_property [get_clocks core_clk] period]
  foreach {patterns reserve} [list $::env(COWES_REFERENCE_REGISTERS) $::env(COWES_REFERENCE_SLACK) \
      $::env(COWES_SELECT_REGISTERS) $::env(COWES_SELECT_SLACK)] {
    set cells {}
    foreach pattern $patterns {
      lappend cells {*}[get_cells $pattern]
    }
    if {![llength $cells]} {
      error "builder_reserve: no register matches $patterns"
    }
    if {$state eq "on"} {
      set limit [expr {$period - $reserve - $::env(COWES_RESERVE_MARGIN)}]
      set_max_delay $limit -from $cells -to [all_registers -data_pins]
      puts [format "builder_reserve: %d registers held to %.0f ps" [llength $cells] $limit]
    } else {
      unset_path_exceptions -setup -from $cells -to [all_registers -data_pins]
    }
  }
}

# Hold endpoints at one corner with slack under a limit, as a dict of
# endpoint and slack, for paths that the report_checks options select
proc cowes_hold_endpoints {scene limit args} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit {*}$args
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> endpoint slack]} {
      dict set found $endpoint $slack
    }
  }
  return $found
}

# Sort the hold endpoints under a limit into classes by their worst path:
# input ports, scan shift (scan inputs and SI pins), SRAM inputs, SRAM
# outputs, the ring_clk and core_clk crossing, and register to register.
# Returns a dict of endpoint and class, and writes each class's count and
# worst slack.
proc cowes_hold_classes {scene limit file} {
  set scan_ports [get_ports {scan_in* scan_en}]
  set clock_ports [lmap clock [all_clocks] {lindex [get_property $clock sources] 0}]
  set inputs {}
  foreach port [all_inputs] {
    if {$port in $clock_ports || $port in $scan_ports} continue
    lappend inputs $port
  }
  set macro_clocks {}
  set macro_inputs {}
  foreach iterm [cowes_macro_inputs] {
    lappend macro_inputs [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clocks [get_pins "[$inst getName]/$::env(COWES_SRAM_CLOCK_PIN)"]
    }
  }
  set scan_pins [get_pins -hierarchical */SI]

  set all [cowes_hold_endpoints $scene $limit]
  set classes [dict create \
    crossing [dict merge \
      [cowes_hold_endpoints $scene $limit -from [get_clocks ring_clk] -to [get_clocks core_clk]] \
      [cowes_hold_endpoints $scene $limit -from [get_clocks core_clk] -to [get_clocks ring_clk]]] \
    input_port [cowes_hold_endpoints $scene $limit -from $inputs] \
    scan_shift [dict merge [cowes_hold_endpoints $scene $limit -from $scan_ports] \
      [cowes_hold_endpoints $scene $limit -to $scan_pins]] \
    sram_input [cowes_hold_endpoints $scene $limit -to $macro_inputs] \
    sram_output [cowes_hold_endpoints $scene $limit -from $macro_clocks]]

  # Give each endpoint the class of its worst path
  set owner {}
  dict for {endpoint slack} $all {
    set class register
    dict for {name found} $classes {
      if {[dict exists $found $endpoint] && [dict get $found $endpoint] <= $slack + 0.05} {
        set class $name
        break
      }
    }
    dict set owner $endpoint $class
  }

  set worst_of {}
  set channel [open $file w]
  puts $channel [format "%-12s %8s %10s" class endpoints worst_ps]
  foreach class {input_port scan_shift register sram_input sram_output crossing} {
    set count 0
    set worst ""
    dict for {endpoint name} $owner {
      if {$name ne $class} continue
      incr count
      set slack [dict get $all $endpoint]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set shown [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    puts $channel [format "%-12s %8d %10s" $class $count $shown]
    dict set worst_of $class $worst
    puts [format "hold_classes: %s %-12s %6d endpoints under %.1f ps, worst %s ps" $scene $class $count $limit $shown]
  }
  puts $channel "\nworst endpoints of each class"
  foreach class {input_port scan_shift register sram_input sram_output crossing} {
    set listed {}
    dict for {endpoint name} $owner {
      if {$name eq $class} { lappend listed [list [dict get $all $endpoint] $endpoint] }
    }
    foreach entry [lrange [lsort -real -index 0 $listed] 0 4] {
      puts $channel [format "%-12s %8.1f %s" $class {*}$entry]
    }
  }
  close $channel
  return $owner
}

# Class of an endpoint by its kind and the startpoints of its paths, for a
# cell whose endpoints were not under the margin when the classes were taken
proc cowes_endpoint_class {pin} {
  set inst [get_full_name [get_property $pin instance]]
  set port [get_property $pin lib_pin_name]
  if {[cowes_is_macro [string map {\\ {}} $inst]]} { return sram_input }
  if {$port eq "SI"} { return scan_shift }
  set clocks {}
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_property $start direction] eq "input" && ![string match */* [get_full_name $start]]} {
      if {![string match scan_* [get_full_name $start]]} { return input_port }
      return scan_shift
    }
    if {[cowes_is_macro [string map {\\ {}} [get_full_name [get_property $start instance]]]]} { return sram_output }
  }
  return register
}

# Count the cells that hold repair added by the class of the endpoints that
# each one reaches, with their area
proc cowes_hold_cells_by_class {added owner file} {
  set examples {}
  set counts {}
  set areas {}
  foreach inst $added {
    set class other
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set endpoints [get_fanout -from $pin -endpoints_only]
      foreach endpoint $endpoints {
        set name [string map {\\ {}} [get_full_name $endpoint]]
        if {[dict exists $owner $name]} {
          set class [dict get $owner $name]
          break
        }
      }
      if {$class eq "other" && [llength $endpoints]} {
        set class [cowes_endpoint_class [lindex $endpoints 0]]
      }
    }
    if {$class eq "other" && [llength $examples] < 20} {
      lappend examples "[$inst getName] reaches [llength $endpoints] endpoints, [lrange [lmap pin $endpoints {get_full_name $pin}] 0 2]"
    }
    dict incr counts $class
    set master [$inst getMaster]
    set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    dict set areas $class [expr {$area + [cowes::um [$master getWidth]] * [cowes::um [$master getHeight]]}]
  }
  set channel [open $file w]
  puts $channel [format "%-12s %8s %10s" class cells area_um2]
  foreach class {input_port scan_shift register sram_input sram_output crossing other} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    puts $channel [format "%-12s %8d %10.1f" $class $count $area]
    puts [format "hold_cells: %-12s %6d cells, %.1f um2" $class $count $area]
  }
  puts $channel "\ncells that reach no classified endpoint, for example"
  foreach line $examples {
    puts $channel $line
  }
  close $channel
}

# Total leakage power (mW) at the typical corner if loaded, else the slow one
proc cowes_leakage {} {
  set scene [expr {"typ" in $::env(CORNERS) ? "typ" : "slow"}]
  with_output_to_variable text {report_power -scene $scene}
  foreach line [split $text \n] {
    if {[regexp {^Total\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> internal switching leakage total]} {
      return [expr {$leakage * 1000.0}]
    }
  }
  error "leakage: no total in the power report"
}
