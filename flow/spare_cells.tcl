# Spare gate clusters beside the descriptor builder

source [file join $::env(COWES_ROOT) flow plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set vt $::env(COWES_SPARE_VT)
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]

# Builder cells, by height, in as many groups as there are builder clusters
set builder {}
foreach inst [$block getInsts] {
  if {[string match $::env(COWES_SPARE_NEAR) [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend builder [list [cowes::um $x] [cowes::um $y]]
  }
}
if {[llength $builder] < $::env(COWES_SPARE_BUILDER_CLUSTERS)} {
  error "spare_cells: [llength $builder] cells match $::env(COWES_SPARE_NEAR)"
}
set builder [lsort -real -index 1 $builder]
set sites {}
set groups $::env(COWES_SPARE_BUILDER_CLUSTERS)
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $builder [expr {$group * [llength $builder] / $groups}] \
    [expr {($group + 1) * [llength $builder] / $groups - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  lappend sites [list $x $y]
}

# Middle of each channel between facing descriptor banks. A bank's pins are
# on its west edge in R0 and its east edge when mirrored.
foreach bank [cowes::macros fakeram_256x128] {
  if {[$bank getOrient] ne "MY"} continue
  set box [$bank getBBox]
  set edge [cowes::um [$box xMax]]
  set y [cowes::um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set facing ""
  foreach other [cowes::macros fakeram_256x128] {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$other_box xMin] >= [$box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      if {$facing eq "" || [$other_box xMin] < [[$facing getBBox] xMin]} { set facing $other }
    }
  }
  if {$facing eq ""} { error "spare_cells: [$bank getName] faces no bank" }
  set x [expr {($edge + [cowes::um [[$facing getBBox] xMin]]) / 2}]
  lappend sites [list $x $y]
}

# One cluster at each site, its inputs tied low. The cells are kept from
# repair and sizing, and the detailed placer legalizes them near the site.
set row_height [cowes::um [[[lindex [$block getRows] 0] getSite] getHeight]]
set count 0
set cluster 0
set tie_nets {}
foreach site $sites {
  lassign $site x y
  set tie ""
  set tie_pins 0
  set index 0
  foreach {kind number} $::env(COWES_SPARE_CELLS) {
    set master [$db findMaster ${kind}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "spare_cells: no cell ${kind}_ASAP7_75t_$vt" }
    for {set copy 0} {$copy < $number} {incr copy} {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${index}"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$tie eq "" || $tie_pins >= $::env(COWES_SPARE_TIE_FANOUT)} {
          set tie_cell [odb::dbInst_create $block $tie_master "spare_${cluster}_tie$index"]
          set tie [odb::dbNet_create $block "spare_${cluster}_low$index"]
          [$tie_cell findITerm L] connect $tie
          $tie_cell setLocation [cowes::dbu $x] [cowes::dbu [expr {$y + 3 * $row_height}]]
          $tie_cell setPlacementStatus PLACED
          $tie_cell setDoNotTouch 1
          lappend tie_nets $tie
          set tie_pins 0
        }
        $iterm connect $tie
        incr tie_pins
      }
      set column [expr {$index % 6}]
      set row [expr {$index / 6}]
      $inst setLocation [cowes::dbu [expr {$x + 1.5 * $column}]] [cowes::dbu [expr {$y + $row * $row_height}]]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr index
      incr count
    }
  }
  puts [format "spare_cells: cluster %d of %d cells at (%.1f, %.1f) um" $cluster $index $x $y]
  incr cluster
}
puts "spare_cells: $count spare cells in $cluster clusters"

# Keep the tie nets once every pin is on them
foreach net $tie_nets {
  $net setDoNotTouch 1
}

global_connect
