# Clock tree preparation

# Price clock wires as the layer that the trunks take
set_wire_rc -clock -layer $::env(COWES_CLOCK_WIRE_LAYER)

# Move the clock gates to SLVT. Each gated branch hangs three buffer levels
# below its gate, so the gate's delay sets the insertion delay of the tree.
set gate_master [[ord::get_db] findMaster $::env(COWES_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  error "clock_tree: no master $::env(COWES_CLOCK_GATE)"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] && $master ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "clock_tree: $swapped clock gates moved to $::env(COWES_CLOCK_GATE)"
