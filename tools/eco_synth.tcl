# Synthesis of the change alone

# Arguments: result folder, SDC file, thread count, top, sources
lassign $argv result_dir sdc_file threads top
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $threads

# Read the slow corner of each threshold
puts "eco_synth: reading libraries"
foreach vt $::env(ASAP7_USE_VT) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Keep the rules of the whole design's synthesis, so that the new registers
# have the names and polarity that the revision's netlist gives them
set_dont_use $::env(SYNTH_DONT_USE)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

puts "eco_synth: reading [llength $sources] sources, top $top"
read_rtl -top $top {*}$sources
read_sdc $sdc_file

# Map for area, since every cell counts against the change's limit
puts "eco_synth: mapping"
synthesize -goal area -effort high -stages $result_dir/stages

write_netlist $result_dir/$top.v
report_cell_usage > $result_dir/cells.txt
report_checks -path_count 10 > $result_dir/paths.txt
puts "eco_synth: netlist in $result_dir/$top.v"
