# Figures of the detailed route

# Repair hold on the routed wires where the settings ask for it
if {[info exists ::env(COWES_ROUTED_HOLD_MARGIN)]} {
  source [file join $::env(COWES_ROOT) flow routed_hold.tcl]
}

# Count the violation markers that the router left
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: $markers violation markers left by the router"
puts "route: [check_antennas -report_file $::env(REPORTS_DIR)/antennas_route.txt] antenna violations"

# Count the SRAM signal pins on nets, each of which must be routed, and
# check that the wiring has no open, so that every pin is reached by metal
set sram_pins 0
set unrouted {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    # An output that nothing reads needs no wire.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr sram_pins
    if {[$net getWire] eq "NULL"} { lappend unrouted "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
set wiring_faults [check_wiring]
set channel [open $::env(REPORTS_DIR)/sram_pins.txt w]
puts $channel "sram_signal_pins $sram_pins"
puts $channel "sram_pins_unrouted [llength $unrouted]"
puts $channel "wiring_faults $wiring_faults"
close $channel
puts "route: $sram_pins SRAM signal pins, [llength $unrouted] on nets without wires, $wiring_faults wiring faults"
write_def $::env(RESULTS_DIR)/5_2_route.def

# Stop before fill on a route that did not close, with its DEF kept to look at
if {$markers} {
  error "route: $markers violation markers left, see $::env(REPORTS_DIR)/5_route_drc.rpt"
}
if {[llength $unrouted] || $wiring_faults} {
  error "route: [llength $unrouted] SRAM pins unrouted, such as [lindex $unrouted 0], and $wiring_faults wiring faults"
}
