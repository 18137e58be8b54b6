# Port budgets against the extracted tree
#
# The constraints go in ahead of any wires, so the register that at_mean_arrival takes as the
# budgets' reference was picked on a tree without them. Sign-off picks it on its extraction, and
# on the grade's top the two picks moved an engine input's hold by over 10 ps. With
# PORT_REFERENCE_ON_WIRES set, the constraints are read again once extracted wires are loaded.
proc budgets_on_wires {tag} {
  if {![info exists ::env(PORT_REFERENCE_ON_WIRES)] || !$::env(PORT_REFERENCE_ON_WIRES)} {
    return
  }
  read_sdc $::env(STAGE_SDC)
  set outside [at_mean_arrival $::env(CLOCK_PORT)]
  set at [lsearch -exact $outside -reference_pin]
  if {$at < 0} {
    error "$tag: no reference pin for the port budgets on the extracted tree"
  }
  puts "$tag: port budgets from [get_full_name [lindex $outside $at+1]]"
}
