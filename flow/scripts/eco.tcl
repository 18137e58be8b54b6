# ECO on the routed design: the last timing misses repaired on extracted wires and routed again

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/open_corners.tcl
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# Slack before
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(SCRIPTS_DIR)/budgets.tcl
if {[info exists ::env(PORT_REFERENCE_ON_WIRES)] && $::env(PORT_REFERENCE_ON_WIRES)} {
  write_spef $::env(STAGE_OUT)/before.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_OUT)/before.spef
  }
  budgets_on_wires eco
}
proc slack_line {when} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner, setup %.1f ps, hold %.1f ps" $when $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}
slack_line before

# Repair rounds, each routed and extracted again
source $::env(ECO_HOOK)

# Router markers
set block [ord::get_db_block]
drt::check_drc -output_file $::env(STAGE_OUT)/drc.rpt -marker_name eco
set markers [[$block findMarkerCategory eco] getMarkerCount]
puts "eco: $markers router violations"
if {$markers} {
  write_db $::env(STAGE_OUT)/eco.failed.odb
  error "eco: $markers router violations, listed in $::env(STAGE_OUT)/drc.rpt"
}

slack_line after
source $::env(SCRIPTS_DIR)/report.tcl
write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
