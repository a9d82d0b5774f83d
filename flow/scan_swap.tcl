# Scan flop swap

source [file join $::env(COWES_ROOT) flow checks.tcl]

# Check the constraints on the netlist as synthesized
cowes_check_constraints synth

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(COWES_SCAN_FLOP)]
if {$scan_master eq "NULL"} {
  error "scan_swap: no master $::env(COWES_SCAN_FLOP)"
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop but the reset synchronizers for the scan flop. The
# masters differ in their pins, so each flop is made anew under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![string match $::env(COWES_PLAIN_FLOPS) [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match $::env(COWES_SCAN_EXCLUDE) $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped for $::env(COWES_SCAN_FLOP)"
puts "scan_swap: [llength $kept] reset synchronizer flops kept out: [join $kept {, }]"
if {![llength $kept]} {
  error "scan_swap: no reset synchronizer matches $::env(COWES_SCAN_EXCLUDE)"
}

# Read the constraints again, since those on the old flops' pins were dropped
read_sdc $::env(COWES_SDC)
