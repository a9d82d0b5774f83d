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

# Worst setup slack at the slow corner from one group of registers
proc cowes_slack_from {patterns} {
  set cells {}
  foreach pattern $patterns {
    lappend cells {*}[get_cells $pattern]
  }
  if {![llength $cells]} {
    error "slack_from: no register matches $patterns"
  }
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -from $cells -format end -group_path_count 1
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
  set reference [cowes_slack_from {u_emitter.u_builder.g_entry*.ref_addr_q* u_emitter.u_builder.g_entry*.ref_bytes_q*}]
  set select [cowes_slack_from {u_emitter.u_builder.read_ptr_q* u_emitter.u_builder.entry_valid_q* u_emitter.u_builder.g_entry*.queue_q*}]
  puts [format "%s: builder reference stage setup slack %.1f ps (plan %d)" $stage $reference $::env(COWES_REFERENCE_SLACK)]
  puts [format "%s: builder bank write select setup slack %.1f ps (plan %d)" $stage $select $::env(COWES_SELECT_SLACK)]
  set channel [open $::env(REPORTS_DIR)/builder_slack_$stage.txt w]
  puts $channel "reference_stage_ps $reference"
  puts $channel "write_select_ps $select"
  close $channel
}
