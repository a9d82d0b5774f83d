# Cowes-SER synthesis

# Arguments: result folder, SDC file, thread count, sources
lassign $argv result_dir sdc_file threads
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $threads

# Read the slow corner of each threshold, macros last
puts "synth: reading libraries"
foreach vt $::env(ASAP7_USE_VT) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Bar the cells that the layout cannot use or scan cannot replace.
# Every flop must have an SDFHx1 twin, so only DFFHQN may be mapped, in RVT.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as written, for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n ring_rst_n}

puts "synth: reading [llength $sources] sources"
read_rtl -top cowes_ser {*}$sources
source [file join [file dirname [info script]] .. constraints signoff_path.tcl]
read_sdc -read_dir [file dirname $cowes_signoff_sdc] $sdc_file

# Map, keeping the inner stages that guide the equivalence check
puts "synth: mapping"
synthesize -stages $result_dir/stages

# Write the netlist and reports
write_netlist $result_dir/cowes_ser.v
report_results > $result_dir/synth_results.txt
report_cell_usage > $result_dir/synth_cells.txt
report_estimate > $result_dir/synth_estimate.txt
report_checks -path_count 20 > $result_dir/synth_paths.txt
report_memories > $result_dir/synth_memories.txt
puts "synth: netlist in $result_dir/cowes_ser.v"
