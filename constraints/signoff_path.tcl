# Sign-off helper path

# The sign-off command's SDC helpers, at their default install unless
# COWES_SIGNOFF_SDC names another copy
if {[info exists ::env(COWES_SIGNOFF_SDC)]} {
  set cowes_signoff_sdc $::env(COWES_SIGNOFF_SDC)
} else {
  set cowes_signoff_sdc /opt/signoff/sdc.tcl
}
