# Reports of a stage at both corners, and its figures in summary.txt

set reports $::env(STAGE_OUT)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_latency -digits 1 > $reports/clock.rpt
report_clock_skew -digits 1 >> $reports/clock.rpt
report_clock_skew -hold -digits 1 >> $reports/clock.rpt

# Clock arrival at each register's clock pin, midway between early and late, so that the skew
# is that of the tree and not of the derates. Memories and clock gates are no registers here.
proc register_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "report: no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  return $arrivals
}

set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary "${corner}_wns_ps [format %.1f [sta::worst_slack -max -scene $corner]]"
  puts $summary "${corner}_tns_ps [format %.1f [sta::total_negative_slack -max -scene $corner]]"
  puts $summary "${corner}_hold_wns_ps [format %.1f [sta::worst_slack -min -scene $corner]]"
  puts $summary "${corner}_hold_tns_ps [format %.1f [sta::total_negative_slack -min -scene $corner]]"
  if {[info exists ::clock_tree_built]} {
    set arrivals [register_arrivals $corner]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $summary "${corner}_insertion_ps [format %.1f $mean]"
    puts $summary "${corner}_skew_ps [format %.1f $skew]"
  }
}

# Area of all cells but fillers, and their share of the core
set block [ord::get_db_block]
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isCore] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts $summary "cells $cells"
puts $summary "area_um2 [format %.1f [expr {$area / $units / $units}]]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]"
close $summary
