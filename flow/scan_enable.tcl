# Scan enable tree

# Nets and cells of the tree from scan_en through buffers and inverters
proc cowes_scan_enable_tree {} {
  set nets {}
  set cells {}
  set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} continue
      lappend cells $inst
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  return [list $nets $cells]
}

# Repair the tree for slew, with a share of each limit in hand, and keep it
# from then on. scan_en is a constant in both modes, which hides its nets
# from repair, so the case analysis is lifted while repair runs. Timing
# repair would strip the tree's buffers, which left nets of 80 loads and
# more for the shift mode.
proc cowes_repair_scan_enable {margin} {
  lassign [cowes_scan_enable_tree] nets cells
  foreach net $nets { $net setDoNotTouch 0 }
  foreach inst $cells { $inst setDoNotTouch 0 }
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports scan_en]
  lassign [cowes_scan_enable_tree] nets cells
  foreach net $nets { $net setDoNotTouch 1 }
  foreach inst $cells { $inst setDoNotTouch 1 }
  puts "scan_enable: [llength $nets] nets and [llength $cells] cells of the tree kept as they are"
}
