# Shift mode at both corners on the trimmed design and its extraction

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/open_corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_OUT)/$::env(DESIGN).spef
}
source $::env(SCRIPTS_DIR)/budgets.tcl
budgets_on_wires trim

set failed 0
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  puts [format "trim: shift mode, %s corner, setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    set failed 1
  }
}
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(STAGE_OUT)/shift_hold.rpt
if {$failed} {
  error "trim: the shift mode fails, listed in $::env(STAGE_OUT)/shift_hold.rpt"
}
