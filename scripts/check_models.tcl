# Timing models read back against the routed design

set step $::env(COWES_MODELS_STEP)
set folder $::env(COWES_MODELS_DIR)
set constraints $::env(COWES_MODELS_SDC)
set design_name $::env(DESIGN_NAME)

# Tolerance. A model figure may be optimistic by 2 ps, the rounding and
# interpolation of its tables, and pessimistic by 2% of its clock period,
# which costs the top margin but never a failure in silicon.
set optimistic_ps 2.0
set pessimistic_share 0.02

# Compared ports. The resets are left out, because their bound is a maximum
# delay that ignores the clock tree, and the model turns it into a setup arc
# against the tree.
set interfaces {req_* m_axi_* s_axi_* desc_* ring_in_* ring_out_* scan_in* scan_out*}
set figure_names {in {setup hold} out {max min}}

# Lines that start with one of the commands, or every line
proc constraint_lines {path commands} {
  set lines {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$commands eq "" || [lindex [split $line] 0] in $commands} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

# Each port's clock, from its delays in the model constraints
proc port_clocks {path} {
  set clocks [dict create]
  foreach line [constraint_lines $path {set_input_delay set_output_delay}] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
      dict set clocks $port $clock
    }
  }
  return $clocks
}

proc direction {port} {
  return [expr {[get_property [get_ports $port] direction] eq "input" ? "in" : "out"}]
}

# Every port gets a zero delay against its own clock, and the clocks no
# uncertainty, so that slack gives each figure against the clock port.
proc zero_port_delays {clocks} {
  set_clock_uncertainty 0 [all_clocks]
  foreach clock [lsort -unique [dict values $clocks]] {
    set ports [dict keys [dict filter $clocks value $clock]]
    set inputs [lmap port $ports {expr {[direction $port] eq "in" ? $port : [continue]}}]
    set outputs [lmap port $ports {expr {[direction $port] eq "out" ? $port : [continue]}}]
    if {$inputs ne ""} {
      set_input_delay 0 -clock $clock [get_ports $inputs]
    }
    if {$outputs ne ""} {
      set_output_delay 0 -clock $clock [get_ports $outputs]
    }
  }
}

proc ps {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return "-"
}

# Setup and hold requirement of each input, or clock-to-output at max and min
# of each output, for a rising and a falling port. A requirement is the
# period less the setup slack, or the negative hold slack.
proc measure {clocks direction {unconnected {}}} {
  set figures [dict create]
  set sign [expr {$direction eq "in" ? -1 : 1}]
  dict for {port clock} $clocks {
    if {[direction $port] ne $direction} {
      continue
    }
    set period [get_property [get_clocks $clock] period]
    set values {- - - -}
    if {$port ni $unconnected} {
      set object [get_ports $port]
      set values {}
      foreach edge {rise fall} {
        lappend values [ps [expr {$period - [get_property $object slack_max_$edge]}]]
      }
      foreach edge {rise fall} {
        lappend values [ps [expr {$sign * [get_property $object slack_min_$edge]}]]
      }
    }
    dict set figures $port [list $direction $clock [ps $period] {*}$values]
  }
  return $figures
}

proc write_figures {path figures} {
  set file [open $path w]
  puts $file [join {port direction clock period late_rise late_fall early_rise early_fall} \t]
  dict for {port fields} $figures {
    puts $file [join [list $port {*}$fields] \t]
  }
  close $file
  puts "check_models: [dict size $figures] ports written to $path"
}

proc read_figures {path} {
  set figures [dict create]
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set figures [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  return $figures
}

proc defined {values} {
  return [lsearch -all -inline -not -exact $values -]
}

# Worst late and early figure of a port: the larger requirement, the later
# clock-to-output at max and the earlier at min
proc worst {fields} {
  lassign $fields direction clock period late_rise late_fall early_rise early_fall
  set late [tcl::mathfunc::max -1e30 {*}[defined [list $late_rise $late_fall]]]
  if {$direction eq "in"} {
    set early [tcl::mathfunc::max -1e30 {*}[defined [list $early_rise $early_fall]]]
  } else {
    set early [expr {-[tcl::mathfunc::min 1e30 {*}[defined [list $early_rise $early_fall]]]}]
  }
  return [list $late $early]
}

# Ports printed: every timed scalar port, and of each bus its first, middle
# and last timed bit and its worst bit for each figure
proc shown_ports {design ports} {
  set shown {}
  set buses [dict create]
  foreach port $ports {
    if {[defined [lrange [dict get $design $port] 3 end]] eq ""} {
      continue
    }
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus]} {
      dict lappend buses $bus $port
    } else {
      lappend shown $port
    }
  }
  dict for {bus bits} $buses {
    set bits [lsort -dictionary $bits]
    lappend shown [lindex $bits 0] [lindex $bits [expr {[llength $bits] / 2}]] [lindex $bits end]
    foreach column {0 1} {
      set worst_bit [lindex $bits 0]
      foreach bit $bits {
        if {[lindex [worst [dict get $design $bit]] $column] > [lindex [worst [dict get $design $worst_bit]] $column]} {
          set worst_bit $bit
        }
      }
      lappend shown $worst_bit
    }
  }
  return [lsort -unique $shown]
}

# Bus bits in ranges, as req_data[0:5,75:127]
proc compact {ports} {
  set buses [dict create]
  set names {}
  foreach port $ports {
    if {[regexp {^(.+)\[([0-9]+)\]$} $port -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      lappend names $port
    }
  }
  dict for {bus bits} $buses {
    set ranges {}
    set first ""
    foreach bit [lsort -integer $bits] {
      if {$first ne "" && $bit == $last + 1} {
        set last $bit
        continue
      }
      if {$first ne ""} {
        lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
      }
      set first $bit
      set last $bit
    }
    lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
    lappend names "$bus\[[join $ranges ,]\]"
  }
  return [join [lsort -dictionary $names] " "]
}

switch $step {
  design {
    set corner $::env(COWES_MODELS_CORNER)
    set start [clock seconds]

    # Libraries of this corner only, and the routed design
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    foreach library $::env([string toupper $::env(CORNERS)]_LIB_FILES) {
      read_liberty $library
    }
    read_def $::env(COWES_MODELS_DEF)
    read_spef $::env(COWES_MODELS_SPEF)

    # Constraints as the views were written, but without port delays, which
    # write_timing_model sets aside as well. Unsetting a delay that has a
    # reference pin crashed openroad's next timing update.
    set timing $folder/design_$corner.sdc
    set file [open $timing w]
    foreach line [constraint_lines $constraints {}] {
      if {[lindex [split $line] 0] ni {set_input_delay set_output_delay}} {
        puts $file $line
      }
    }
    close $file
    read_sdc $timing
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    set clocks [port_clocks $constraints]
    zero_port_delays $clocks

    # openroad gives a port that reaches no cell a slack of zero, not an
    # infinite one, so such ports are taken from the database.
    set unconnected {}
    foreach term [[ord::get_db_block] getBTerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getITerms] eq ""} {
        lappend unconnected [$term getName]
      }
    }

    # The models' checks carry the constraints' derates, but their
    # clock-to-output arcs leave them out, because the top derates the arcs
    # of a cell itself. Inputs are therefore measured with the derates and
    # outputs without.
    set figures [measure $clocks in $unconnected]
    unset_timing_derate
    set figures [dict merge $figures [measure $clocks out $unconnected]]
    write_figures $folder/design_$corner.tsv $figures
    puts "check_models: design at $corner timed in [expr {[clock seconds] - $start}] s"
  }

  model {
    set corner $::env(COWES_MODELS_CORNER)
    set library $::env(COWES_MODELS_LIBRARY)

    # Model alone, in a top with the same ports
    read_liberty $library
    if {[llength [get_lib_cells -quiet */$design_name]] != 1} {
      puts "check_models: $library has no cell $design_name"
      exit 1
    }
    set bits [dict create]
    foreach pin [get_lib_pins */$design_name/*] {
      if {[$pin is_bus_bit]} {
        regexp {^(.+)\[([0-9]+)\]$} [get_name $pin] -> bus bit
        dict lappend bits $bus $bit
      }
    }
    set names {}
    set declarations {}
    set connections {}
    foreach pin [get_lib_pins */$design_name/*] {
      set name [get_name $pin]
      if {[$pin is_bus_bit]} {
        continue
      }
      set range ""
      if {[$pin is_bus]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
      }
      lappend names $name
      lappend declarations "  [get_property $pin direction] $range$name;"
      lappend connections "    .$name\($name\)"
    }
    set wrapper $folder/model_$corner.v
    set file [open $wrapper w]
    puts $file "module model_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $design_name block (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design model_top

    # Clocks and port loads of the model constraints
    foreach line [constraint_lines $constraints {create_clock set_load}] {
      eval $line
    }
    set_propagated_clock [all_clocks]

    set clocks [port_clocks $constraints]
    dict for {port clock} $clocks {
      if {[get_ports -quiet $port] eq ""} {
        puts "check_models: the model has no port $port"
        exit 1
      }
    }
    zero_port_delays $clocks
    write_figures $folder/model_$corner.tsv [dict merge [measure $clocks in] [measure $clocks out]]
  }

  compare {
    set failures 0
    foreach corner $::env(COWES_MODELS_CORNERS) {
      set design [read_figures $folder/design_$corner.tsv]
      set model [read_figures $folder/model_$corner.tsv]
      set ports {}
      foreach port [lsort -dictionary [dict keys $design]] {
        foreach pattern $interfaces {
          if {[string match $pattern $port]} {
            lappend ports $port
            break
          }
        }
      }
      set shown [shown_ports $design $ports]
      foreach pattern $interfaces {
        if {[lsearch -glob $shown $pattern] < 0} {
          puts "check_models: $corner: no timed port matches $pattern"
          incr failures
        }
      }

      puts [format "%-3s %-22s %-3s  %-5s %s %8s %8s %7s  %-5s %s %8s %8s %7s" \
        "" port dir late e model design diff early e model design diff]
      set optimistic {0.0 ""}
      set pessimistic {0.0 ""}
      set compared 0
      set untimed {}
      foreach port $ports {
        if {![dict exists $model $port]} {
          puts [format "%-3s %-22s FAIL: not in the model" $corner $port]
          incr failures
          continue
        }
        lassign [dict get $design $port] direction clock period
        set design_values [lrange [dict get $design $port] 3 end]
        set model_values [lrange [dict get $model $port] 3 end]
        if {[defined [concat $design_values $model_values]] eq ""} {
          lappend untimed $port
          continue
        }
        incr compared
        set line [format "%-3s %-22s %-3s" $corner $port $direction]
        set faults {}
        foreach name [dict get $figure_names $direction] columns {{0 1} {2 3}} {
          set shown_values {}
          set shown_difference -1
          foreach column $columns edge {rise fall} {
            set design_value [lindex $design_values $column]
            set model_value [lindex $model_values $column]
            if {$design_value eq "-" && $model_value eq "-"} {
              continue
            }
            if {$design_value eq "-" || $model_value eq "-"} {
              lappend faults "no $name $edge arc in the [expr {$design_value eq "-" ? "design" : "model"}]"
              continue
            }

            # Optimism: a smaller requirement or maximum, or a larger minimum
            set difference [expr {$model_value - $design_value}]
            set optimism [expr {$name eq "min" ? $difference : -$difference}]
            set where "$port $name $edge"
            if {$optimism > $optimistic_ps} {
              lappend faults [format "%s %s optimistic by %.2f ps" $name $edge $optimism]
            } elseif {-$optimism > $pessimistic_share * $period} {
              lappend faults [format "%s %s pessimistic by %.2f ps" $name $edge [expr {-$optimism}]]
            }
            if {$optimism > [lindex $optimistic 0]} {
              set optimistic [list $optimism $where]
            }
            if {-$optimism > [lindex $pessimistic 0]} {
              set pessimistic [list [expr {-$optimism}] $where]
            }
            if {abs($difference) > $shown_difference} {
              set shown_difference [expr {abs($difference)}]
              set shown_values [list [string index $edge 0] $model_value $design_value $difference]
            }
          }
          if {$shown_values eq ""} {
            append line [format "  %-5s %-28s" $name "-"]
          } else {
            append line [format "  %-5s %s %8.2f %8.2f %+7.2f" $name {*}$shown_values]
          }
        }
        if {$faults ne ""} {
          incr failures
          puts "$line  FAIL: [join $faults {, }]"
        } elseif {$port in $shown} {
          puts $line
        }
      }
      puts [format "check_models: %s: %d ports compared, most optimistic %.2f ps (%s), most pessimistic %.2f ps (%s)" \
        $corner $compared {*}$optimistic {*}$pessimistic]
      if {$untimed ne ""} {
        puts "check_models: $corner: no arc in the design or the model: [compact $untimed]"
      }
    }
    if {$failures > 0} {
      puts "check_models: FAIL, $failures failures"
      exit 1
    }
    puts "check_models: PASS"
  }

  default {
    puts "check_models: unknown step $step"
    exit 1
  }
}
