# Top finish: fill, final checks, the final database, DEF and netlist, then extracted timing

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/open_corners.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The router's checker afresh, now with the fillers
set block [ord::get_db_block]
drt::check_drc -output_file $::env(STAGE_OUT)/drc.rpt -marker_name final
set markers [[$block findMarkerCategory final] getMarkerCount]
puts "finish: $markers router violations"
if {$markers} {
  error "finish: $markers router violations, listed in $::env(STAGE_OUT)/drc.rpt"
}
set antennas [check_antennas -report_file $::env(STAGE_OUT)/antenna.rpt]
if {$antennas} {
  error "finish: $antennas antenna violations"
}

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_OUT)/$::env(DESIGN).v

# Extracted timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT)/$::env(DESIGN).spef
read_spef $::env(STAGE_OUT)/$::env(DESIGN).spef
source $::env(SCRIPTS_DIR)/budgets.tcl
budgets_on_wires finish
source $::env(SCRIPTS_DIR)/report.tcl
source $::env(SCRIPTS_DIR)/top_report.tcl
