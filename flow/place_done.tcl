# Checks at the end of placement

source [file join $::env(COWES_ROOT) flow plan.tcl]
source [file join $::env(COWES_ROOT) flow checks.tcl]

# Give every switching port a buffer of its own. Timing repair during
# placement can take the port buffer away, which left m_axi_rvalid driving
# logic straight from the pin.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match TIE* $master]} { set buffered 1 }
  }
  if {$buffered || ![llength [$net getITerms]]} continue
  set label [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(COWES_PORT_BUFFER) \
    -buffer_name ${label}_port_buffer -net_name ${label}_port_net
  incr added
}
if {$added} {
  detailed_placement
}
puts "place: $added port buffers added"

cowes::check_macros
cowes_check_constraints place
cowes_check_tree scan_en $::env(COWES_SCAN_ENABLE_FANOUT)
cowes_check_supplies
write_def $::env(RESULTS_DIR)/3_place.def
