# Floorplan plan shared by the pin and macro scripts

namespace eval cowes {
  # Space between the logic's edge and the north-band macros
  variable band_gap 10.0
  # Height of the band under the staging block for its read mux
  variable read_band 10.0
  # Gap between the two rows of descriptor banks. The builder's write bus
  # and the read data cross between the two bank channels here, because
  # over the banks only M6 runs east to west. At 5.4 um the global routes
  # overflowed on M6 over the inner banks (runs, channel congestion).
  variable bank_gap 16.2
  # Gap between the staging buffer's two banks, for the wires between its
  # channel and the aligner east of it
  variable stage_gap 10.8
}

proc cowes::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc cowes::dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc cowes::core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc cowes::die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Sort names with their indexes read as numbers, so that bank 10 follows
# bank 9, and with a low half before its high half
proc cowes::natural_key {name} {
  regsub -all {_low\M} $name {_0low} name
  regsub -all {_high\M} $name {_1high} name
  set key ""
  foreach token [regexp -all -inline {\d+|\D+} $name] {
    if {[string is digit $token]} {
      append key [format %06d [scan $token %d]]
    } else {
      append key $token
    }
  }
  return $key
}

# Macro instances of one master, in natural order of their names
proc cowes::macros {master_name {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name
        && [string match $name_pattern [$inst getName]]} {
      lappend found [list [natural_key [$inst getName]] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

proc cowes::expect {insts count what} {
  if {[llength $insts] != $count} {
    error "floorplan: expected $count $what macros, found [llength $insts]"
  }
  return $insts
}

# Nets per micron of channel width: the tracks of the vertical layers, of
# which only a share is usable
proc cowes::nets_per_um {} {
  set tracks 0.0
  foreach name $::env(COWES_CHANNEL_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $name]
    set tracks [expr {$tracks + 1.0 / [um [$layer getPitch]]}]
  }
  return [expr {$tracks * $::env(COWES_CHANNEL_SHARE)}]
}

# Signal nets at the pins of a facing pair; they all cross its channel
proc cowes::pair_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      # The clock comes from the tree, not through the channel.
      if {[[$iterm getMTerm] getName] eq "clk"} continue
      dict set nets [$net getName] 1
    }
  }
  return [dict size $nets]
}

# Channel width for a facing pair, rounded up to whole placement sites. The
# allowance covers nets that both macros of a pair share and that placement
# repair later splits in two.
proc cowes::channel_width {insts} {
  set site [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  set nets [expr {[pair_nets $insts] + $::env(COWES_CHANNEL_SPLIT_NETS)}]
  set width [expr {$nets / [nets_per_um]}]
  return [expr {ceil($width / $site) * $site}]
}

# Width rounded up to whole sites, so that macros set side by side stay on
# the site grid, and height
proc cowes::size {inst} {
  set master [$inst getMaster]
  return [list [snap_x [um [$master getWidth]] up] [um [$master getHeight]]]
}

# Snap a macro corner down or up to the placement sites in x, and in y to
# the M4 tracks, so that the macro's M4 pins lie on tracks
proc cowes::snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {round($steps * $step * 1000) / 1000.0}]
}

proc cowes::snap_x {x direction} {
  set site [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  return [snap $x $site $direction]
}

proc cowes::snap_y {y direction} {
  set pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
  return [snap $y $pitch $direction]
}

# The plan: each macro's lower-left corner and orientation, and the regions
# that the pins follow. Pin edges face the channel of their pair: a macro's
# signal pins are on its west edge in R0 and on its east edge in MY.
proc cowes::plan {} {
  variable band_gap
  variable read_band
  variable bank_gap
  variable stage_gap
  lassign [core] x0 y0 x1 y1
  set places {}

  # Descriptor banks: two rows of two facing pairs at the east end, queues
  # 0 to 3 in the south row and 4 to 7 in the north row
  set banks [expect [macros fakeram_256x128] 8 "descriptor bank"]
  lassign [size [lindex $banks 0]] bank_w bank_h
  set bank_channel 0.0
  foreach {west east} $banks {
    set bank_channel [expr {max($bank_channel, [channel_width [list $west $east]])}]
  }
  set bank_block_w [expr {4 * $bank_w + 2 * $bank_channel}]
  set bank_x0 [snap_x [expr {$x1 - $bank_block_w}] down]
  set row_gap [snap_y $bank_gap up]
  set bank_y0 [snap_y [expr {$y0 + (($y1 - $y0) - 2 * $bank_h - $row_gap) / 2}] up]
  foreach row {0 1} {
    set y [expr {$bank_y0 + $row * ($bank_h + $row_gap)}]
    set x $bank_x0
    foreach pair {0 1} {
      set west [lindex $banks [expr {4 * $row + 2 * $pair}]]
      set east [lindex $banks [expr {4 * $row + 2 * $pair + 1}]]
      lappend places [list $west $x $y MY]
      set x [expr {$x + $bank_w + $bank_channel}]
      lappend places [list $east $x $y R0]
      set x [expr {$x + $bank_w}]
    }
  }

  # Staging buffer: even bank above odd bank, centred in the logic west of
  # the banks and above the read mux band, with a gap between the banks.
  # Both columns face east. The low halves face the channel, and the high
  # halves face the aligner, which is placed east and north of the block.
  # Facing west, the high halves drew the aligner's beat bus over the
  # macros on M6, the only horizontal layer there, and the first global
  # routes overflowed over them (runs, channel congestion). The channel
  # keeps the width of a facing pair's nets, so that it also holds the low
  # halves' write slots and read mux. The gap carries the wires between
  # the channel and the aligner that would otherwise cross the macros.
  set staging [expect [macros fakeram7_64x256] 4 "staging"]
  lassign [size [lindex $staging 0]] stage_w stage_h
  set stage_channel [expr {max([channel_width [lrange $staging 0 1]], [channel_width [lrange $staging 2 3]])}]
  set stage_block_w [expr {2 * $stage_w + $stage_channel}]
  set stage_x0 [snap_x [expr {($x0 + $bank_x0 - $stage_block_w) / 2}] up]
  set stage_y0 [snap_y [expr {$y0 + $read_band}] up]
  set row_step [expr {$stage_h + [snap_y $stage_gap up]}]
  foreach {row first} {1 0 0 2} {
    set y [expr {$stage_y0 + $row * $row_step}]
    lappend places [list [lindex $staging $first] $stage_x0 $y MY]
    lappend places [list [lindex $staging [expr {$first + 1}]] [expr {$stage_x0 + $stage_w + $stage_channel}] $y MY]
  }

  # North band: the schema table at the west end, the length store next
  # to the banks, both flush with the north edge
  set schema [expect [macros fakeram_256x64] 2 "schema"]
  lassign [size [lindex $schema 0]] schema_w schema_h
  set schema_channel [channel_width $schema]
  set x [snap_x [expr {$x0 + $band_gap}] up]
  set y [snap_y [expr {$y1 - $schema_h}] down]
  lappend places [list [lindex $schema 0] $x $y MY]
  lappend places [list [lindex $schema 1] [expr {$x + $schema_w + $schema_channel}] $y R0]

  set lengths [expect [macros fakeram7_256x32] 4 "length store"]
  lassign [size [lindex $lengths 0]] length_w length_h
  set length_channel [expr {max([channel_width [lrange $lengths 0 1]], [channel_width [lrange $lengths 2 3]])}]
  set x [snap_x [expr {$bank_x0 - $band_gap - 4 * $length_w - 2 * $length_channel}] down]
  set y [snap_y [expr {$y1 - $length_h}] down]
  foreach {west east} $lengths {
    lappend places [list $west $x $y MY]
    set x [expr {$x + $length_w + $length_channel}]
    lappend places [list $east $x $y R0]
    set x [expr {$x + $length_w}]
  }

  return [dict create places $places \
    channels [dict create bank $bank_channel staging $stage_channel schema $schema_channel length $length_channel] \
    banks [list $bank_x0 $bank_y0 $x1 [expr {$bank_y0 + 2 * $bank_h + $row_gap}]] \
    staging [list $stage_x0 $stage_y0 [expr {$stage_x0 + $stage_block_w}] [expr {$stage_y0 + $row_step + $stage_h}]]]
}

# Stop on a macro that is unplaced, turned, outside the core, off the
# manufacturing grid or overlapping another one
proc cowes::check_macros {} {
  lassign [core] x0 y0 x1 y1
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is [$inst getOrient], not R0 or MY"
    }
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] lx ly ux uy
    if {$lx < $x0 - 1e-6 || $ly < $y0 - 1e-6 || $ux > $x1 + 1e-6 || $uy > $y1 + 1e-6} {
      lappend faults "$name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$lx < $ox1 - 1e-6 && $ox0 < $ux - 1e-6 && $ly < $oy1 - 1e-6 && $oy0 < $uy - 1e-6} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
  }
  if {[llength $faults]} {
    foreach fault $faults { puts "check_macros: $fault" }
    error "check_macros: [llength $faults] illegal macro placements"
  }
  puts "check_macros: [llength $boxes] macros placed legally"
}
