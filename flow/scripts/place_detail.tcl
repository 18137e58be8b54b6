# Port buffers, electrical repair, setup repair and legal placement

source $::env(SCRIPTS_DIR)/open.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# Reports at the slow corner, on wires estimated from the placement
estimate_parasitics -placement
set reports $::env(STAGE_OUT)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

# Figures, and the Vt mix held to its limit
set block [ord::get_db_block]
set cells 0
set fast 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isCore] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
}
set core [$block getCoreArea]
set slvt [expr {100.0 * $fast / $cells}]
set summary [open $reports/summary.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "slvt_pct [format %.1f $slvt]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]"
close $summary
if {$slvt > $::env(SLVT_MAX_PCT)} {
  error [format "place: SLVT share %.1f%% is over the limit of %s%%" $slvt $::env(SLVT_MAX_PCT)]
}

write_db $::env(STAGE_OUT)/place.odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
write_verilog $::env(STAGE_OUT)/$::env(DESIGN).v
