# Placed netlists for the equivalence check

read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]
set out_dir $::env(EQUIV_DIR)
set physical $::env(EQUIV_PHYSICAL_CELLS)

# Write the placed netlist as it stands
write_verilog -remove_cells $physical $out_dir/cowes_ser_placed.v

# Drop the scan outputs, which the RTL ties low, for the proof
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $out_dir/in/net.v

# Invert req_ready for the bad case
set port [$block findBTerm req_ready]
set driver ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set driver $iterm }
}
if {$driver eq ""} {
  error "equiv_netlist: req_ready has no driver"
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(EQUIV_BAD_INVERTER)] bad_case_inverter]
set inner [odb::dbNet_create $block bad_case_net]
$driver disconnect
$driver connect $inner
[$inverter findITerm A] connect $inner
[$inverter findITerm Y] connect [$port getNet]
write_verilog -remove_cells $physical $out_dir/in/bad.v
puts "equiv_netlist: wrote the placed netlist, its proof copy and the bad case"
