# Cowes-SER 1.1 GHz grade, functional mode

# Stop on a pattern that matches nothing, so that a renamed register cannot
# silently drop its constraint.
proc cowes_match {command patterns args} {
  set found {}
  foreach pattern $patterns {
    set objects [$command {*}$args $pattern]
    if {[llength $objects] == 0} {
      error "cowes_ser_1100_func.sdc: $command $pattern matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get 10%.
set_timing_derate -cell_delay -early 0.90 [cowes_match get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [cowes_match get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [cowes_match get_ports req_ready]

# Port budgets count from the mean clock arrival at the registers.
source [file join [file dirname [info script]] signoff_path.tcl]
source $cowes_signoff_sdc
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

proc cowes_inputs {pattern} {
  cowes_match get_ports $pattern -filter "direction == input"
}
proc cowes_outputs {pattern} {
  cowes_match get_ports $pattern -filter "direction == output"
}

# AXI4 read master
set_input_delay {*}$core -max 400 [cowes_inputs m_axi_*]
set_input_delay {*}$core -min 0 [cowes_inputs m_axi_*]
set_output_delay {*}$core -max 400 [cowes_outputs m_axi_*]
set_output_delay {*}$core -min 0 [cowes_outputs m_axi_*]

# AXI4 read slave and descriptor stream
set_input_delay {*}$core -max 450 [cowes_inputs s_axi_*]
set_input_delay {*}$core -min 0 [cowes_inputs s_axi_*]
set_output_delay {*}$core -max 450 [cowes_outputs s_axi_*]
set_output_delay {*}$core -min 0 [cowes_outputs s_axi_*]
set_input_delay {*}$core -max 450 [cowes_inputs desc_*]
set_input_delay {*}$core -min 0 [cowes_inputs desc_*]
set_output_delay {*}$core -max 450 [cowes_outputs desc_*]
set_output_delay {*}$core -min 0 [cowes_outputs desc_*]

# Work requests
set_input_delay {*}$core -max 550 [cowes_inputs req_*]
set_input_delay {*}$core -min 0 [cowes_inputs req_*]
set_output_delay {*}$core -max 550 [cowes_outputs req_*]
set_output_delay {*}$core -min 0 [cowes_outputs req_*]

# Register ring
set_input_delay {*}$ring -max 5000 [cowes_inputs ring_in_*]
set_input_delay {*}$ring -min 0 [cowes_inputs ring_in_*]
set_output_delay {*}$ring -max 5000 [cowes_outputs ring_out_*]
set_output_delay {*}$ring -min 0 [cowes_outputs ring_out_*]

# Scan ports carry no functional data. Chain 15 is on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [cowes_match get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [cowes_match get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [cowes_match get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [cowes_match get_ports $core_scan_out]
set_input_delay {*}$ring -max 5000 [cowes_match get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [cowes_match get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 5000 [cowes_match get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [cowes_match get_ports {scan_out[15]}]

# Asynchronous resets. Each port reaches only the first stage of a two-flop
# synchronizer in its own domain, so the path needs a bound on its length
# and no hold check. The delay of 0 only gives the port a clock.
set_input_delay -clock core_clk 0 [cowes_match get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [cowes_match get_ports ring_rst_n]
# Bound the reset ports to one core_clk period.
set_max_delay 909 -ignore_clock_latency -from [cowes_match get_ports {core_rst_n ring_rst_n}]
# The synchronizers take the reset at any time.
set_false_path -hold -from [cowes_match get_ports {core_rst_n ring_rst_n}]

# Ring-to-core crossing. Gray pointers and the synchronized resets cross
# through two-flop synchronizers, and the FIFO entries are held in ring_clk
# registers until the read pointer that selects them has crossed. Each path
# is bounded to the smaller period and has no hold check.
set ring_sync_inputs [cowes_match get_pins {u_ring.u_fifo.u_rd_gray_sync.stage1_q*/D u_ring.u_fifo.u_core_rst_sync.stage1_q*/D}]
set core_sync_inputs [cowes_match get_pins {u_ring.u_fifo.u_wr_gray_sync.stage1_q*/D u_ring.u_fifo.u_ring_rst_sync.stage1_q*/D}]
set fifo_entries [cowes_match get_cells {u_ring.u_fifo.g_entry*entry_q*}]
# Read pointer and core reset into the ring domain
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_sync_inputs
# Write pointer and ring reset into the core domain
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync_inputs
# FIFO entries read through the head mux
set_max_delay 909 -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
# Synchronizer inputs may change at any time.
set_false_path -hold -from [get_clocks core_clk] -to $ring_sync_inputs
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync_inputs
# The entries are stable while the head mux reads them.
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]
