# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: cell rails on M1 and M2, M5 straps over the rows and the macros,
# and a mesh on M8 and M9 that only power uses. The M9 straps are the pins.
# The mesh is dense because M9 is thin and the chip feeds it only at points
# 50 um apart: at 1.6 um every 20 um the drop was 3.5% on VDD and 4.0% on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set row_layer $::env(COWES_ROW_STRAP_LAYER)
add_pdn_stripe -grid core -layer $row_layer -width $::env(COWES_ROW_STRAP_WIDTH) -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.8 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $row_layer]
# Space the cuts of the stacks through M6 and M7, whose default arrays are
# too dense for the V6 spacing rule. Keep the stacks short, because a stack
# as tall as the 1.8 um M8 strap leaves an M6 pad over the 640 nm maximum
# width of M6 (rule M6.W.2), and each row of cuts takes horizontal tracks
# from the strap's column.
set stack_rows $::env(COWES_STACK_ROWS)
add_pdn_connect -grid core -layers [list $row_layer M8] -cut_pitch {0.078 0.078} -max_rows $stack_rows
# Space the M8 to M9 cuts likewise, for the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their M4 supply pins meet the M5 straps that cross them. Where
# the rows take their straps on another layer, the macros get M5 straps of
# their own, tied to M8 by stacks of their own height. A narrow macro has
# only one or two straps, which carry all of its current.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
if {$row_layer ne "M5"} {
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(COWES_MACRO_STACK_ROWS)
}
add_pdn_connect -grid macros -layers {M4 M5}
