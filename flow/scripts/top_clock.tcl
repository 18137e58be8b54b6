# Clock arrivals at the top's pins and inside the banks

source $::env(SCRIPTS_DIR)/clock_arrival.tcl

# Earliest and latest clock arrival inside the bank after its clock pin, from the clock tree
# paths of the corner's view at the given slew, or zeros where the view has none
proc bank_latency {corner slew} {
  set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  set view [lsearch -inline $libraries */$::env(BANK_CELL)_*.lib]
  if {$view eq ""} {
    error "clock: no view of $::env(BANK_CELL) among the $corner libraries"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set latencies {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> template values]} {
      return {0 0}
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend latencies [lindex $values 0]
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "clock: no index for $template in $view"
    }
    set slews [split $index ,]
    set entry 0
    while {$entry < [llength $slews] - 2 && [lindex $slews $entry+1] < $slew} {
      incr entry
    }
    lassign [lrange $slews $entry $entry+1] slew_0 slew_1
    lassign [lrange $values $entry $entry+1] value_0 value_1
    lappend latencies [expr {$value_0 + ($value_1 - $value_0) * ($slew - $slew_0) / ($slew_1 - $slew_0)}]
  }
  return $latencies
}
