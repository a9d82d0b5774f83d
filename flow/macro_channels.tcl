# Macro spacing, and placement blockages at the pin edges and channel mouths

source [file join $::env(COWES_ROOT) flow plan.tcl]

set block [ord::get_db_block]
set mouth $::env(COWES_CHANNEL_MOUTH)
set least_gap $::env(COWES_MACRO_GAP)

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [cowes::um [$box xMin]] [cowes::um [$box yMin]] [cowes::um [$box xMax]] [cowes::um [$box yMax]]]
}

proc move_macro {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [cowes::dbu $dx]}] [expr {$y + [cowes::dbu $dy]}]
  $inst setPlacementStatus FIRM
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Open the slivers between macros set back to back or stacked. Widths are
# rounded up to whole sites, which leaves 10 to 20 nm between neighbours,
# and the router flags the spacing of their obstructions there. Stacked
# macros leave no room for a wire to their end pins. The macros west of a
# sliver move west by whole sites, and those above one move up by whole M4
# tracks, so that no channel changes.
set site [cowes::um [[[lindex [$block getRows] 0] getSite] getWidth]]
set track [cowes::um [[[ord::get_db_tech] findLayer M4] getPitch]]
set moved 0
foreach first $macros {
  lassign [box_um $first] ax0 ay0 ax1 ay1
  foreach second $macros {
    if {$first eq $second} continue
    lassign [box_um $second] bx0 by0 bx1 by1
    set beside [expr {$by0 < $ay1 && $ay0 < $by1}]
    set above [expr {$bx0 < $ax1 && $ax0 < $bx1}]
    if {$beside && $bx0 >= $ax1 - 1e-6 && $bx0 - $ax1 < $least_gap} {
      set shift [expr {ceil(($least_gap - ($bx0 - $ax1)) / $site - 1e-6) * $site}]
      foreach other $macros {
        lassign [box_um $other] ox0 oy0 ox1 oy1
        if {$ox1 <= $ax1 + 1e-6 && $oy0 < $ay1 && $ay0 < $oy1} {
          move_macro $other [expr {-$shift}] 0
          incr moved
        }
      }
      lassign [box_um $first] ax0 ay0 ax1 ay1
    } elseif {$above && $by0 >= $ay1 - 1e-6 && $by0 - $ay1 < $least_gap} {
      set shift [expr {ceil(($least_gap - ($by0 - $ay1)) / $track - 1e-6) * $track}]
      foreach other $macros {
        lassign [box_um $other] ox0 oy0 ox1 oy1
        if {$oy0 >= $by0 - 1e-6 && $ox0 < $bx1 && $bx0 < $ox1} {
          move_macro $other 0 $shift
          incr moved
        }
      }
    }
  }
}
puts "macro_channels: $moved macro moves to open slivers under $least_gap um"
cowes::check_macros

# Keep the global placer out of a rectangle, clipped to the core. The
# blockage is soft, so that legalizing may still use it and the taps under
# it stay legal.
proc keep_clear {x0 y0 x1 y1} {
  lassign [cowes::core] core_x0 core_y0 core_x1 core_y1
  set x0 [expr {max($x0, $core_x0)}]
  set y0 [expr {max($y0, $core_y0)}]
  set x1 [expr {min($x1, $core_x1)}]
  set y1 [expr {min($y1, $core_y1)}]
  if {$x1 <= $x0 || $y1 <= $y0} return
  set blockage [odb::dbBlockage_create [ord::get_db_block] [cowes::dbu $x0] [cowes::dbu $y0] \
    [cowes::dbu $x1] [cowes::dbu $y1]]
  $blockage setSoft
}

# Find each channel: a macro in MY, whose pins face east, and the nearest
# macro east of it that overlaps it in height, no further than a channel.
# A macro's signal pins are on its west edge in R0 and on its east edge in MY.
set widest $::env(COWES_CHANNEL_WIDEST)
set channels {}
set facing {}
foreach west $macros {
  if {[$west getOrient] ne "MY"} continue
  lassign [box_um $west] wx0 wy0 wx1 wy1
  set east ""
  foreach other $macros {
    lassign [box_um $other] ox0 oy0 ox1 oy1
    if {$ox0 < $wx1 || $oy0 >= $wy1 || $oy1 <= $wy0} continue
    if {$east eq "" || $ox0 < [lindex [box_um $east] 0]} { set east $other }
  }
  if {$east eq "" || [lindex [box_um $east] 0] - $wx1 > $widest} continue
  lappend channels [list $west $east]
  dict set facing [$west getName] 1
  if {[$east getOrient] eq "R0"} { dict set facing [$east getName] 1 }
}

# Output nets of the macros stacked above a macro in its column, on the same
# pin edge. They run down past it to the read band under the block.
proc passing_nets {inst macros} {
  lassign [box_um $inst] x0 y0 x1 y1
  set count 0
  foreach other $macros {
    if {$other eq $inst || [$other getOrient] ne [$inst getOrient]} continue
    lassign [box_um $other] ox0 oy0 ox1 oy1
    if {abs($ox0 - $x0) > 1e-3 || $oy0 < $y1} continue
    foreach iterm [$other getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr count }
    }
  }
  return $count
}

# Keep cells off every pin edge, so that the M4 pins have room to leave. A
# pin edge that faces open logic rather than a channel also gets room for
# the read data of the macros above it, which otherwise ran over the macro's
# edge and overflowed on M6 there (runs, channel congestion).
foreach inst $macros {
  lassign [box_um $inst] x0 y0 x1 y1
  set strip $::env(COWES_PIN_EDGE_STRIP)
  if {![dict exists $facing [$inst getName]]} {
    set strip [expr {max($strip, [passing_nets $inst $macros] / [cowes::nets_per_um])}]
  }
  puts [format "macro_channels: %-60s pin edge strip %.1f um" [$inst getName] $strip]
  if {[$inst getOrient] eq "MY"} {
    keep_clear $x1 $y0 [expr {$x1 + $strip}] $y1
  } else {
    keep_clear [expr {$x0 - $strip}] $y0 $x0 $y1
  }
}

# Keep the mouths of each channel clear too, where its buses turn in
foreach pair $channels {
  lassign $pair west east
  lassign [box_um $west] wx0 wy0 wx1 wy1
  lassign [box_um $east] ex0 ey0 ex1 ey1
  set y0 [expr {min($wy0, $ey0)}]
  set y1 [expr {max($wy1, $ey1)}]
  keep_clear $wx1 [expr {$y0 - $mouth}] $ex0 $y0
  keep_clear $wx1 $y1 $ex0 [expr {$y1 + $mouth}]
}
puts "macro_channels: [llength $macros] pin edges and the mouths of [llength $channels] channels kept clear"
