# Pin placement

source [file join $::env(COWES_ROOT) flow plan.tcl]

set plan [cowes::plan]
lassign [cowes::core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan banks] bank_x0
lassign [dict get $plan staging] stage_x0 stage_y0 stage_x1

# Ports of each pattern, bus bits in ascending order
proc ports {args} {
  set found {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [list [cowes::natural_key [$bterm getName]] [$bterm getName]]
      }
    }
    if {![llength $group]} {
      error "place_pins: no port matches $pattern"
    }
    lappend found {*}[lmap entry [lsort -index 0 $group] {lindex $entry 1}]
  }
  return $found
}

# Spread pins evenly along one edge, between two points
proc spread {names edge from to} {
  lassign [cowes::die] die_x0 die_y0 die_x1 die_y1
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set layer [expr {$edge in {north south} ? $::env(COWES_PIN_LAYER_NS) : $::env(COWES_PIN_LAYER_WEST)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_y1] }
      south { set location [list $along $die_y0] }
      west  { set location [list $die_x0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "place_pins: $count pins on the $edge edge from [format %.1f $from] to [format %.1f $to] um"
}

# North: the AXI4 read master, read data in bit order across the west and centre
spread [ports m_axi_ar* m_axi_r*valid m_axi_rready m_axi_rresp* m_axi_rlast m_axi_rdata*] \
  north [expr {$core_x0 + 5}] [expr {$bank_x0 - 5}]

# South: the read slave under the staging block, the descriptor stream under the banks
spread [ports s_axi_ar* s_axi_rdata* s_axi_rresp* s_axi_rlast s_axi_rid* s_axi_rvalid s_axi_rready] \
  south [expr {$stage_x0 - 10}] [expr {$stage_x1 + 10}]
spread [ports desc_*] south [expr {$bank_x0 + 2}] [expr {$core_x1 - 2}]

# West: requests above the clocks at mid-height, the ring and scan below
set middle [expr {($core_y0 + $core_y1) / 2}]
spread [ports req_*] west [expr {$middle + 4}] [expr {$core_y1 - 2}]
spread [ports core_clk core_rst_n ring_clk ring_rst_n] west [expr {$middle - 2}] [expr {$middle + 2}]
spread [ports ring_in_* ring_out_*] west [expr {$core_y0 + 30}] [expr {$middle - 4}]
spread [ports scan_en scan_in* scan_out*] west [expr {$core_y0 + 2}] [expr {$core_y0 + 28}]

# Every port must be placed
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "place_pins: port [$bterm getName] has no place"
  }
}
