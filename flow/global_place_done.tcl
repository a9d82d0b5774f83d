# After the first global placement

source [file join $::env(COWES_ROOT) flow scan_stitch.tcl]
source [file join $::env(COWES_ROOT) flow spare_cells.tcl]
