# Clock figures of the top over both levels, added to summary.txt

source $::env(SCRIPTS_DIR)/top_clock.tcl

set block [ord::get_db_block]
set bank_pins {}
set memory_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $::env(BANK_CELL)} {
    lappend bank_pins "[$inst getName]/$::env(CLOCK_PORT)"
  } elseif {$master_name eq $::env(MEMORY_CELL)} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend memory_pins [get_full_name $pin]
      }
    }
  }
}
if {[llength $bank_pins] != 8 || [llength $memory_pins] == 0} {
  error "report: [llength $bank_pins] bank and [llength $memory_pins] memory clock pins found"
}

# A bank's registers lie between its pin's arrival plus the earliest and the latest path inside.
# Every figure is at the midpoint of early and late, without the derates.
set summary [open $::env(STAGE_OUT)/summary.txt a]
set clocks [open $::env(STAGE_OUT)/clock_pins.txt w]
foreach corner {slow fast} {
  lassign [bank_latency $corner $::env(CTS_MAX_SLEW)] bank_earliest bank_latest
  set banks [lmap pin $bank_pins {rise_arrival $pin $corner}]
  set memories [lmap pin $memory_pins {rise_arrival $pin $corner}]
  set registers [register_arrivals $corner]
  foreach pin [concat $bank_pins $memory_pins] arrival [concat $banks $memories] {
    puts $clocks [format "%s %s %.1f" $corner $pin $arrival]
  }
  set earliest [expr {min([tcl::mathfunc::min {*}$banks] + $bank_earliest, [tcl::mathfunc::min {*}$registers], \
    [tcl::mathfunc::min {*}$memories])}]
  set latest [expr {max([tcl::mathfunc::max {*}$banks] + $bank_latest, [tcl::mathfunc::max {*}$registers], \
    [tcl::mathfunc::max {*}$memories])}]
  puts $summary [format "%s_bank_pin_ps %.1f %.1f" $corner [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]]
  puts $summary [format "%s_bank_inside_ps %.1f %.1f" $corner $bank_earliest $bank_latest]
  puts $summary [format "%s_top_register_ps %.1f %.1f" $corner [tcl::mathfunc::min {*}$registers] \
    [tcl::mathfunc::max {*}$registers]]
  puts $summary [format "%s_top_memory_ps %.1f %.1f" $corner [tcl::mathfunc::min {*}$memories] \
    [tcl::mathfunc::max {*}$memories]]
  puts $summary [format "%s_both_levels_insertion_ps %.1f" $corner $latest]
  puts $summary [format "%s_both_levels_skew_ps %.1f" $corner [expr {$latest - $earliest}]]
}
close $clocks
close $summary
