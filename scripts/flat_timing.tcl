# Flat timing of the top with every bank's own netlist and parasitics, for one mode and one corner

set started [clock milliseconds]

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

# Settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_TOP FLAT_BANK_CELL FLAT_BANK_COUNT FLAT_MEMORY_CELL
  FLAT_CLOCK FLAT_PHYSICAL_CELLS FLAT_HEADER FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_PATHS FLAT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is empty"
  }
}
set out $::env(FLAT_OUT)
set clock_name $::env(FLAT_CLOCK)
foreach file [concat $::env(FLAT_LIBS) [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF)]] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}

set figures {}
proc figure {key args} {
  lappend ::figures "$key [join $args]"
}

proc milliseconds {} {
  expr {[clock milliseconds] - $::started}
}

# Libraries and both netlists. The bank is linked from its netlist, so no view of it may be loaded.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
if {[llength [get_lib_cells -quiet */$::env(FLAT_BANK_CELL)]]} {
  fail "a Liberty view of $::env(FLAT_BANK_CELL) is loaded"
}

set banks [lsort -dictionary [lmap cell [get_cells -quiet * -filter "ref_name == $::env(FLAT_BANK_CELL)"] {
  get_full_name $cell
}]]
if {[llength $banks] != $::env(FLAT_BANK_COUNT)} {
  fail "[llength $banks] instances of $::env(FLAT_BANK_CELL) where $::env(FLAT_BANK_COUNT) are wanted"
}
foreach bank $banks {
  if {![get_property [get_cells $bank] is_hierarchical]} {
    fail "$bank is not linked as a module"
  }
  set count [llength [get_cells -quiet $bank/*]]
  if {$count == 0} {
    fail "$bank holds no cells"
  }
  figure ${bank}_cells $count
}
figure banks [llength $banks]

# Every leaf cell must be timed by a library, except the physical ones that the netlists keep.
set references {}
foreach cell [get_cells -hier * -filter "is_hierarchical == 0"] {
  dict incr references [get_property $cell ref_name]
}
set leaf_cells 0
set unknown {}
dict for {reference count} $references {
  if {[llength [get_lib_cells -quiet */$reference]]} {
    incr leaf_cells $count
    continue
  }
  set physical 0
  foreach pattern $::env(FLAT_PHYSICAL_CELLS) {
    if {[string match $pattern $reference]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend unknown "$reference ($count)"
  }
}
if {[llength $unknown]} {
  fail "cells in no library: [join $unknown {, }]"
}
if {$leaf_cells == 0} {
  fail "no cell of a library in $::env(FLAT_TOP)"
}
figure leaf_cells $leaf_cells
puts "flat: linked $leaf_cells cells in [milliseconds] ms"

# Parasitics. Each file must annotate drivers that were bare before it, and every copy of the
# bank the same number.
proc annotation {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "unreadable annotation report: $text"
  }
  return [list $bare $partial]
}

proc spef_nets {file} {
  if {[catch {exec grep -c {^\*D_NET} $file} count]} {
    fail "no nets in $file"
  }
  return $count
}

proc read_parasitics {banks} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
}

figure spef_top_nets [spef_nets $::env(FLAT_TOP_SPEF)]
figure spef_bank_nets [spef_nets $::env(FLAT_BANK_SPEF)]
lassign [annotation] bare
figure drivers $bare
read_spef $::env(FLAT_TOP_SPEF)
lassign [annotation] left
if {$left >= $bare} {
  fail "$::env(FLAT_TOP_SPEF) annotated no driver"
}
figure annotated_top_drivers [expr {$bare - $left}]
set bare $left
set bank_drivers {}
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
  lassign [annotation] left
  set annotated [expr {$bare - $left}]
  if {$annotated <= 0} {
    fail "$::env(FLAT_BANK_SPEF) annotated no driver in $bank"
  }
  lappend bank_drivers $annotated
  figure annotated_${bank}_drivers $annotated
  set bare $left
}
if {[llength [lsort -unique $bank_drivers]] != 1} {
  fail "the copies of the bank took different numbers of drivers from one file: $bank_drivers"
}
lassign [annotation] bare partial
if {$partial} {
  fail "$partial drivers are annotated only in part"
}

# What stays bare may only drive nothing, such as a full adder's unused carry or a memory's
# unread bit.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set dangling 0
set loaded {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name is neither pin nor port"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  if {$loads} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
if {$dangling + [llength $loaded] != $bare} {
  fail "the list of unannotated drivers has [expr {$dangling + [llength $loaded]}] names for $bare"
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 4]"
}
figure unannotated_loaded_drivers 0
figure unannotated_dangling_drivers $dangling
puts "flat: parasitics read in [milliseconds] ms"

# Constraints of the mode, against the built tree. The flow's own switch would free the test
# controls, so it is dropped here.
unset -nocomplain ::env(FLOW_FREE_TEST_CONTROLS)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  fail "no clock $clock_name in $::env(FLAT_SDC)"
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  fail "$::env(FLAT_SDC) does not set times in ps"
}
set_propagated_clock [all_clocks]
if {[info exists outside] && [lsearch -exact $outside -reference_pin] >= 0} {
  figure port_reference_pin [get_full_name [lindex $outside [lsearch -exact $outside -reference_pin]+1]]
}

# The SDC sets port loads after the parasitics, and a load set so late is timed wrongly until
# the parasitics are read again.
read_parasitics $banks
lassign [annotation] left partial
if {$left != $bare || $partial} {
  fail "reading the parasitics again left $left bare and $partial partial drivers, not $bare and 0"
}

# Slack over all paths
foreach {kind side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {$worst > 1e20} {
    fail "no $kind paths"
  }
  figure ${kind}_wns_ps [format %.1f $worst]
  figure ${kind}_tns_ps [format %.1f [sta::total_negative_slack -$side]]
  with_output_to_variable failing($kind) {
    report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end
  }
  figure ${kind}_failing_endpoints [regexp -all {VIOLATED} $failing($kind)]
}

# Slack by level, top (with its ports) and each bank, which together must hold the worst path
proc region_slack {side endpoints} {
  with_output_to_variable text {report_checks -path_delay $side -to $endpoints -format slack_only}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

set top_endpoints [concat [get_cells * -filter "is_hierarchical == 0"] [all_outputs]]
foreach {kind side} {setup max hold min} {
  set worst [region_slack $side $top_endpoints]
  if {$worst eq ""} {
    fail "no $kind paths end at the top"
  }
  figure ${kind}_top_wns_ps [format %.1f $worst]
  set least $worst
  foreach bank $banks {
    set worst [region_slack $side [get_cells $bank/*]]
    if {$worst eq ""} {
      fail "no $kind paths end in $bank"
    }
    figure ${kind}_${bank}_wns_ps [format %.1f $worst]
    set least [expr {min($least, $worst)}]
  }
  if {abs($least - [sta::worst_slack -$side]) > 0.01} {
    fail "the levels' worst $kind slack $least misses the design's [sta::worst_slack -$side]"
  }
}
puts "flat: slack in [milliseconds] ms"

# Worst paths
set paths $out/paths.rpt
set file [open $paths w]
puts $file "# Worst paths over both levels, mode $::env(FLAT_MODE), $::env(FLAT_CORNER) corner"
puts $file "# $::env(FLAT_HEADER)"
foreach kind {setup hold} {
  puts $file "\n# Endpoints that fail $kind\n$failing($kind)"
}
close $file
report_checks -path_delay max -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -digits 1 \
  -fields {slew cap fanout} >> $paths
report_checks -path_delay min -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -digits 1 \
  -fields {slew cap fanout} >> $paths
foreach bank $banks {
  report_checks -path_delay max -to [get_cells $bank/*] -digits 1 >> $paths
  report_checks -path_delay min -to [get_cells $bank/*] -digits 1 >> $paths
}

# Clock arrival at each clock pin, early and late, and their midpoint, which leaves out the
# derates. Flops are taken at the pin's rise from the clock's rise.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($::clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late [expr {($early + $late) / 2}]]
}

proc region_of {name} {
  if {[regexp {^([^/]+)/} $name -> head] && $head in $::banks} {
    return $head
  }
  return top
}

set arrivals {}
set gates 0
set pin_list [open $out/clock_pins.txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] eq $::env(FLAT_MEMORY_CELL)} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
    incr gates
    continue
  }
  set name [get_full_name $pin]
  set arrival [rise_arrival $pin]
  dict lappend arrivals "[region_of $name] register" $arrival
  puts $pin_list "register $name [join $arrival]"
}
foreach cell [get_cells -hier * -filter "ref_name == $::env(FLAT_MEMORY_CELL)"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [rise_arrival $pin]
    dict lappend arrivals "[region_of $name] memory" $arrival
    puts $pin_list "memory $name [join $arrival]"
  }
}
close $pin_list
figure clock_gates_left_out $gates

# The SDC's driving cell on the clock port is counted in every arrival, as in the flow.
figure clock_port_ps [format %.1f [lindex [rise_arrival [get_ports $clock_name]] 2]]

# Each bank's tree starts at the cells that its clock port feeds inside it.
foreach bank $banks {
  set entry [get_pins -quiet -of_objects [get_nets $bank/$clock_name] -filter "direction == input"]
  set entry [lsearch -all -inline -not [lmap pin $entry {
    expr {[get_property $pin is_hierarchical] ? "" : $pin}
  }] ""]
  if {![llength $entry]} {
    fail "no cell takes the clock inside $bank"
  }
  set middles [lmap pin $entry {lindex [rise_arrival $pin] 2}]
  figure ${bank}_clock_entry_ps [format %.1f [tcl::mathfunc::min {*}$middles]] \
    [format %.1f [tcl::mathfunc::max {*}$middles]]
  dict set entries $bank [tcl::mathfunc::min {*}$middles]
}

# Figures by level and kind, then over all clock pins
set all {}
foreach region [concat top $banks] {
  foreach kind {register memory} {
    if {![dict exists $arrivals "$region $kind"]} {
      fail "no $kind clock pins found in $region"
    }
    set list [dict get $arrivals "$region $kind"]
    set middles [lmap arrival $list {lindex $arrival 2}]
    figure ${region}_${kind}_pins [llength $list]
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    figure ${region}_${kind}_ps [format %.1f $low] [format %.1f $high]
    if {$region ne "top"} {
      set entry [dict get $entries $region]
      figure ${region}_${kind}_inside_ps [format %.1f [expr {$low - $entry}]] [format %.1f [expr {$high - $entry}]]
    }
    lappend all {*}$list
  }
}
set earliest [tcl::mathfunc::min {*}[lmap arrival $all {lindex $arrival 0}]]
set latest [tcl::mathfunc::max {*}[lmap arrival $all {lindex $arrival 1}]]
set middles [lmap arrival $all {lindex $arrival 2}]
set low [tcl::mathfunc::min {*}$middles]
set high [tcl::mathfunc::max {*}$middles]
figure clock_pins [llength $all]
figure insertion_min_ps [format %.1f $low]
figure insertion_max_ps [format %.1f $high]
figure skew_ps [format %.1f [expr {$high - $low}]]
figure derated_insertion_early_min_ps [format %.1f $earliest]
figure derated_insertion_late_max_ps [format %.1f $latest]
figure derated_skew_ps [format %.1f [expr {$latest - $earliest}]]

# Bank pin budgets. Each bank's budgets count from the mean clock arrival at its own registers,
# midway between early and late, as its SDC does. An input's offset is the earliest data arrival
# at the cells that the pin feeds inside the bank, from any clock rise, less that mean. An
# output's offset is the hold slack at the top's cells on its net, less the data's earliest
# arrival at the bank's driver after the mean: the least minimum output delay that the bank
# could be given.
proc data_arrivals {pin side} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach {match early late} [regexp -all -inline "\\($::clock_name \\^\\) \[rf\] (-?\[0-9.\]+):(-?\[0-9.\]+)" $text] {
    lappend found [expr {$side eq "early" ? $early : $late}]
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$found]
}

set budget_file [open $out/bank_pins.txt w]
set input_least ""
set output_least ""
foreach bank $banks {
  set middles [lmap arrival [dict get $arrivals "$bank register"] {lindex $arrival 2}]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  figure ${bank}_register_mean_ps [format %.1f $mean]
  foreach pin [get_pins $bank/* -filter "direction == input"] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq $clock_name} {
      continue
    }
    set earliest ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $bank/$port] -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        continue
      }
      set time [data_arrivals $load early]
      if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
        set earliest $time
      }
    }
    if {$earliest eq ""} {
      continue
    }
    set offset [expr {$earliest - $mean}]
    puts $budget_file "input [get_full_name $pin] [format %.1f $offset]"
    if {$input_least eq "" || $offset < [lindex $input_least 0]} {
      set input_least [list $offset [get_full_name $pin]]
    }
  }
  foreach pin [get_pins $bank/* -filter "direction == output"] {
    set port [lindex [split [get_full_name $pin] /] end]
    set driver [lsearch -all -inline -not [lmap candidate \
      [get_pins -quiet -of_objects [get_nets -quiet $bank/$port] -filter "direction == output"] {
        expr {[get_property $candidate is_hierarchical] ? "" : $candidate}
      }] ""]
    if {[llength $driver] != 1} {
      continue
    }
    set launch [data_arrivals $driver early]
    if {$launch eq ""} {
      continue
    }
    set slack ""
    foreach load [get_fanout -from $driver -flat -pin_levels 1] {
      if {[$load is_top_level_port] || [string match $bank/* [get_full_name $load]]
          || [get_property $load direction] ne "input"} {
        continue
      }
      set value [get_property $load slack_min]
      if {$value ne "" && $value < 1e20 && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
    if {$slack eq ""} {
      continue
    }
    set offset [expr {$slack - ($launch - $mean)}]
    puts $budget_file "output [get_full_name $pin] [format %.1f $offset]"
    if {$output_least eq "" || $offset < [lindex $output_least 0]} {
      set output_least [list $offset [get_full_name $pin]]
    }
  }
}
close $budget_file
if {$input_least eq "" || $output_least eq ""} {
  fail "no timed data pins at the banks"
}
figure bank_input_offset_min_ps [format %.1f [lindex $input_least 0]] [lindex $input_least 1]
figure bank_output_offset_min_ps [format %.1f [lindex $output_least 0]] [lindex $output_least 1]

# Registers at each engine's pins, for the insertion report: those that an engine input reaches
# and those that reach an engine output. Only a session that asks for them lists them.
if {[info exists ::env(FLAT_ENGINES)]} {
  set engines $::env(FLAT_ENGINES)
  set widths {}
  foreach port [get_ports eng_*] {
    if {![regexp {^(eng_[a-z_]+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
      fail "engine port [get_full_name $port] has no bit index"
    }
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
      dict set widths $bus [expr {$bit + 1}]
    }
  }
  if {![dict size $widths]} {
    fail "no engine ports"
  }
  set engine_list [open $out/engine_pins.txt w]
  set listed 0
  foreach port [get_ports eng_*] {
    set name [get_full_name $port]
    regexp {^(eng_[a-z_]+)\[(\d+)\]$} $name -> bus bit
    set engine [expr {$bit / ([dict get $widths $bus] / $engines)}]
    if {[get_property $port direction] eq "input"} {
      set clock_pins {}
      foreach end [get_fanout -from $port -endpoints_only -flat] {
        if {[$end is_top_level_port]} {
          continue
        }
        foreach pin [get_pins -of_objects [$end instance] -filter "direction == input"] {
          if {[sta::is_clock $pin]} {
            lappend clock_pins $pin
          }
        }
      }
      set side input
    } else {
      set clock_pins [lmap start [get_fanin -to $port -startpoints_only -flat] {
        expr {[$start is_top_level_port] ? [continue] : $start}
      }]
      set side output
    }
    if {![llength $clock_pins]} {
      fail "no register at engine port $name"
    }
    foreach pin $clock_pins {
      puts $engine_list "$engine $side $name [get_full_name $pin]"
      incr listed
    }
  }
  close $engine_list
  figure engine_pin_registers $listed
}

# Cost of the session, then the figures, written whole or not at all
set status [open /proc/self/status]
set peak 0
foreach line [split [read $status] \n] {
  regexp {^VmHWM:\s+(\d+) kB} $line -> peak
}
close $status
figure run_s [format %.1f [expr {[milliseconds] / 1000.0}]]
figure peak_mb [expr {$peak / 1024}]
figure complete 1

set file [open $out/figures.txt.new w]
puts $file "mode $::env(FLAT_MODE)"
puts $file "corner $::env(FLAT_CORNER)"
puts $file [join $figures \n]
close $file
file rename -force $out/figures.txt.new $out/figures.txt
puts [join $figures \n]
