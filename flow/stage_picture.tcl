# Picture of a stage's DEF, with the overfilled gcells of its global route

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(COWES_PICTURE_DEF)

# Mark each overfilled gcell by a 2 um obstruction on the unused pad layer,
# so that it can be seen. The design of this session is not saved.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Pad]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set marks 0
if {[info exists ::env(COWES_PICTURE_CONGESTION)] && $::env(COWES_PICTURE_CONGESTION) ne ""} {
  set report [open $::env(COWES_PICTURE_CONGESTION)]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      odb::dbObstruction_create $block $layer [expr {round(($x - 1) * $dbu)}] [expr {round(($y - 1) * $dbu)}] \
        [expr {round(($x + 1) * $dbu)}] [expr {round(($y + 1) * $dbu)}]
      incr marks
    }
  }
  close $report
}

# Mark the cells whose names match a pattern in the same way, such as the
# delay cells of the hold margin ECO
if {[info exists ::env(COWES_PICTURE_MARK)] && $::env(COWES_PICTURE_MARK) ne ""} {
  foreach inst [$block getInsts] {
    if {![string match $::env(COWES_PICTURE_MARK) [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_create $block $layer [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]
    incr marks
  }
}

# Draw cells, macros and pins without the power grid
set width 1200
if {[info exists ::env(COWES_PICTURE_WIDTH)] && $::env(COWES_PICTURE_WIDTH) ne ""} {
  set width $::env(COWES_PICTURE_WIDTH)
}
set view [list -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]
if {[info exists ::env(COWES_PICTURE_WIRES)] && !$::env(COWES_PICTURE_WIRES)} {
  lappend view -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false}
}
if {[info exists ::env(COWES_PICTURE_AREA)] && $::env(COWES_PICTURE_AREA) ne ""} {
  lappend view -area $::env(COWES_PICTURE_AREA)
}
save_image {*}$view $::env(COWES_PICTURE_PNG)
puts "picture: $::env(COWES_PICTURE_PNG), $marks gcells or cells marked"
