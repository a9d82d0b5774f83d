# Macro placement

source [file join $::env(COWES_ROOT) flow plan.tcl]

set plan [cowes::plan]
dict for {group width} [dict get $plan channels] {
  puts [format "place_macros: %-8s channel %.2f um (%.1f nets per um)" $group $width [cowes::nets_per_um]]
}

# Place each macro where the plan puts it, and fix it
foreach place [dict get $plan places] {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "place_macros: %-60s %-16s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [cowes::um [$box xMin]] [cowes::um [$box yMin]]]
}

cowes::check_macros
