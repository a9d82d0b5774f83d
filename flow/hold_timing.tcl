# Hold and setup of a routed design at one corner in one mode

source [file join $::env(COWES_ROOT) flow plan.tcl]
source [file join $::env(COWES_ROOT) flow timing_report.tcl]

set start [clock seconds]
set scene $::env(COWES_TIMING_CORNER)
set mode $::env(COWES_TIMING_MODE)
set target $::env(COWES_HOLD_ECO_TARGET)
set out $::env(COWES_TIMING_OUT)
puts "hold_timing: $::env(COWES_TIMING_DEF) at $scene in $mode"

# Read the kit's and the SRAMs' abstracts, the routed design and the
# corner's Liberty
foreach lef $::env(COWES_TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(COWES_TIMING_DEF)
define_corners $scene
foreach lib $::env(COWES_TIMING_LIBERTY) {
  read_liberty -corner $scene $lib
}

# Extract with the platform's rules, the cuts at its via resistance
foreach {layer ohms} $::env(COWES_VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(COWES_TIMING_RULES)
write_spef $out.spef
puts "hold_timing: extracted in [expr {[clock seconds] - $start}] s"

# Source the mode's constraints on the extracted wires, so that the port
# budgets count from the register nearest this corner's mean arrival, and
# read the wires again after the SDC's loads
read_spef -corner $scene $out.spef
set ::clock_tree_built 1
source $::env(COWES_TIMING_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef -corner $scene $out.spef

# Worst slack and the reference registers
set setup [worst_slack -max -scene $scene]
set hold [worst_slack -min -scene $scene]
puts [format "hold_timing: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
set references {}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lappend references [lindex [split $name ,] 0]:[lindex [split $name ,] 1]
  puts "hold_timing: port budgets count from $name"
}

# Hold endpoints under a limit, as a dict of endpoint and slack, for the
# paths that the options select. The report goes through a file, since
# openroad's reports do not reach with_output_to_variable.
proc hold_ends {limit args} {
  global scene out
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit {*}$args > $out.report
  set channel [open $out.report]
  set text [read $channel]
  close $channel
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> endpoint slack]} {
      dict set found $endpoint $slack
    }
  }
  file delete $out.report
  return $found
}

# Classes of the endpoints under twice the target: output ports, SRAM
# inputs, paths from input ports (scan inputs among them), shift paths
# between registers, and register to register
set limit [expr {2 * $target}]
set ends [hold_ends $limit]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] "^([join $clock_ports |])\$"]
set macro_pins [dict create]
foreach iterm [cowes_macro_inputs] {
  dict set macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
set from_inputs [hold_ends $limit -from [get_ports $inputs]]
set owner [dict create]
dict for {name slack} $ends {
  if {[string first / $name] < 0} {
    set class output_port
  } elseif {[dict exists $macro_pins $name]} {
    set class sram_pin
  } elseif {[dict exists $from_inputs $name] && [dict get $from_inputs $name] <= $slack + 0.05} {
    set class input_port
  } elseif {[string match */SI $name]} {
    set class shift_path
  } else {
    set class register
  }
  dict set owner $name $class
}

# Endpoints under twice the target, worst first, with their class, and
# each class's count and worst under the target
set listed {}
dict for {name slack} $ends {
  lappend listed [list $slack $name [dict get $owner $name]]
}
set under 0
set counts [dict create]
set worst [dict create]
set channel [open $out.ends w]
foreach entry [lsort -real -index 0 $listed] {
  lassign $entry slack name class
  puts $channel [format "%.2f\t%s\t%s" $slack $name $class]
  if {$slack >= $target} continue
  incr under
  dict incr counts $class
  if {![dict exists $worst $class]} { dict set worst $class $slack }
}
close $channel
set channel [open $out.classes w]
puts $channel [join {corner mode class under_target worst_ps} \t]
foreach class {input_port output_port shift_path register sram_pin} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set shown [expr {[dict exists $worst $class] ? [dict get $worst $class] : "-"}]
  puts $channel [join [list $scene $mode $class $count $shown] \t]
  puts "hold_timing: $class $count endpoints under $target ps, worst $shown ps"
}
close $channel

# Setup slack at the ends that are under the hold target
set tight_setup ""
set tight [lmap entry $listed {expr {[lindex $entry 0] < $target ? [lindex $entry 1] : [continue]}}]
if {[llength $tight]} {
  report_checks -path_delay max -scenes $scene -to [get_pins $tight] -format end -group_path_count 1 > $out.report
  set channel [open $out.report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\S+\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> slack]} {
      set tight_setup $slack
      break
    }
  }
  close $channel
  file delete $out.report
}

# Setup and hold slack at each endpoint that the stage repaired, where the
# caller names the rounds' cell lists
if {[info exists ::env(COWES_TIMING_WATCH)] && [llength $::env(COWES_TIMING_WATCH)]} {
  set watched {}
  foreach file $::env(COWES_TIMING_WATCH) {
    set channel [open $file]
    foreach line [lrange [split [read $channel] \n] 1 end] {
      if {[llength [set fields [split $line \t]]] >= 2} { lappend watched [lindex $fields 1] }
    }
    close $channel
  }
  set watched [lsort -unique $watched]
  set found [dict create]
  foreach {delay key} {max setup min hold} {
    report_checks -path_delay $delay -scenes $scene -to [get_pins $watched] -format end \
      -group_path_count 1000000 -endpoint_path_count 1 > $out.report
    set channel [open $out.report]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> endpoint slack]} {
        dict set found $endpoint $key $slack
      }
    }
    close $channel
    file delete $out.report
  }
  set channel [open $out.watch w]
  puts $channel [join {endpoint setup_ps hold_ps} \t]
  foreach name $watched {
    if {![dict exists $found $name setup] || ![dict exists $found $name hold]} { error "hold_timing: no path to $name" }
    puts $channel [join [list $name [dict get $found $name setup] [dict get $found $name hold]] \t]
  }
  close $channel
  puts "hold_timing: slack at [llength $watched] repaired endpoints written"
}

# One line of figures
set channel [open $out.tsv w]
puts $channel [join {corner mode setup_ps hold_ps under_target setup_at_those_ps references} \t]
puts $channel [join [list $scene $mode [format %.1f $setup] [format %.1f $hold] $under \
  [expr {$tight_setup eq "" ? "-" : $tight_setup}] [join $references " "]] \t]
close $channel
report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $out.hold.rpt
report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded -digits 1 > $out.setup.rpt
puts "hold_timing: $under endpoints under $target ps, done in [expr {[clock seconds] - $start}] s"
