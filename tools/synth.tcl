# Synthesis of one level at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(FLOW_THREADS)

# Libraries, the first Vt gives the flops and clock cells, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and polarity for the RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -include $::env(SYNTH_INCLUDE) $::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt

# The SLVT share is bounded by the Vt mix limit.
set total 0
set fast 0
foreach cell [get_cells *] {
  incr total
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr fast
  }
}
set share [expr {100.0 * $fast / $total}]
set report [open $out/vt.txt w]
puts $report [format "cells %d slvt %d share %.1f%% limit %s%%" $total $fast $share $::env(SYNTH_SLVT_MAX_PCT)]
close $report
if {$share > $::env(SYNTH_SLVT_MAX_PCT)} {
  error [format "SLVT share %.1f%% is over the limit of %s%%" $share $::env(SYNTH_SLVT_MAX_PCT)]
}

write_netlist -flat $out/$top.v
