# Constraint coverage of the routed top in one mode at one corner, with the banks and register files
# by their Liberty views: what the SDC's names match, what the timer leaves unconstrained, and how far
# the clock arrives at the registers on port paths from the mean arrival at the top's registers.
# Figures go to CC_OUT/figures.txt, written whole or not at all; scripts/constraints_check.py judges.

proc fail {message} {
  puts "constraints: FAIL $message"
  exit 1
}

foreach name {CC_MODE CC_CORNER CC_LIBS CC_SDC CC_TOP CC_NETLIST CC_SPEF CC_CLOCK CC_MACRO_CELLS CC_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is empty"
  }
}
foreach file [concat $::env(CC_LIBS) [list $::env(CC_SDC) $::env(CC_NETLIST) $::env(CC_SPEF)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
set out $::env(CC_OUT)
set clock_name $::env(CC_CLOCK)
set figures {}
proc figure {key args} {
  lappend ::figures "$key [join $args]"
}

foreach library $::env(CC_LIBS) {
  read_liberty $library
}
read_verilog $::env(CC_NETLIST)
link_design $::env(CC_TOP)
read_spef $::env(CC_SPEF)

# The SDC of the mode as sign-off reads it, with the flow's switch for the test controls dropped. The
# judge counts the timer's warnings between the two markers: a name that matches nothing is one.
unset -nocomplain ::env(FLOW_FREE_TEST_CONTROLS)
set ::clock_tree_built 1
puts "constraints: sdc begin"
read_sdc $::env(CC_SDC)
puts "constraints: sdc end"
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  fail "no clock $clock_name in $::env(CC_SDC)"
}
set_propagated_clock [all_clocks]
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(CC_SPEF)
set period [get_property [get_clocks $clock_name] period]
figure period_ps $period

# The timer's own setup checks, one kind at a time. A finding on a pin that the mode holds constant
# is counted apart, since nothing there switches.
proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}
set findings [open $out/findings.txt w]
foreach {kind flag} {no_input_delay -no_input_delay no_output_delay -no_output_delay multiple_clock -multiple_clock
                     no_clock -no_clock unconstrained_endpoints -unconstrained_endpoints loops -loops
                     generated_clocks -generated_clocks} {
  with_output_to_variable text {check_setup -verbose $flag}
  set counted 0
  set held 0
  set announced 0
  set listed 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
      incr announced $count
      continue
    }
    if {![regexp {^\s+(\S+)\s*$} $line -> label]} {
      fail "$kind: unread line '$line' from check_setup"
    }
    incr listed
    # A port's name finds its pin at the top instance.
    set pin [sta::find_pin $label]
    if {$pin ne "NULL" && $pin ne "" && [constant $pin]} {
      incr held
      puts $findings "$kind held $label"
    } else {
      incr counted
      puts $findings "$kind open $label"
    }
  }
  # A loop is listed as its pins, so only the other kinds must list as many names as they count.
  if {$kind ne "loops" && $listed != $announced} {
    fail "$kind: check_setup counted $announced and listed $listed"
  }
  if {$kind eq "loops" && $announced && !$listed} {
    fail "loops: check_setup counted $announced and listed none"
  }
  figure check_$kind [expr {$kind eq "loops" ? $announced : $counted}]
  figure held_$kind $held
}
close $findings

# Clock arrival at a register's clock pin, midway between early and late, from the clock's rise.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($::clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# The top's registers: edge-triggered cells of the kit, without the macros and the clock gates.
set macros $::env(CC_MACRO_CELLS)
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] in $macros} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  dict set registers [get_full_name $cell] [list [get_full_name $pin] $arrival]
}
if {![dict size $registers]} {
  fail "no register of the top has a clock arrival"
}

# Slew at every clock pin of a register or macro, the worst of rise and fall.
set worst_slew ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew > 1e6} {
    fail "no slew at [get_full_name $pin]"
  }
  if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [get_full_name $pin]]
  }
}
figure clock_pin_slew_ps [format %.1f [lindex $worst_slew 0]] [lindex $worst_slew 1]
set total 0.0
dict for {cell entry} $registers {
  set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / [dict size $registers]}]
figure registers [dict size $registers]
figure mean_arrival_ps [format %.1f $mean]

# Registers on port paths: those that an input reaches and those that reach an output. A path that
# ends at a macro's pin counts apart.
set on_ports {}
set macro_ends 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {[get_full_name $port] eq $clock_name || $direction ni {input output}} {
    continue
  }
  if {$direction eq "input"} {
    set cells {}
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      if {[$end is_top_level_port]} {
        continue
      }
      lappend cells [get_full_name [$end instance]]
    }
  } else {
    set cells [lmap start [get_fanin -to $port -startpoints_only -flat] {
      expr {[$start is_top_level_port] ? [continue] : [get_full_name [$start instance]]}
    }]
  }
  foreach cell [lsort -unique $cells] {
    if {[dict exists $registers $cell]} {
      dict lappend on_ports $cell [get_full_name $port]
    } else {
      incr macro_ends
    }
  }
}
if {![dict size $on_ports]} {
  fail "no register on a port path"
}
set worst ""
set list [open $out/port_registers.txt w]
dict for {cell ports} $on_ports {
  lassign [dict get $registers $cell] pin arrival
  set offset [expr {$arrival - $mean}]
  puts $list "$pin [format %.1f $offset] [lindex $ports 0]"
  if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
    set worst [list $offset $pin [lindex $ports 0]]
  }
}
close $list
figure port_registers [dict size $on_ports]
figure port_ends_off_registers $macro_ends
figure port_register_offset_ps [format %.1f [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]

set file [open $out/figures.txt w]
puts $file "mode $::env(CC_MODE)"
puts $file "corner $::env(CC_CORNER)"
puts $file [join $figures \n]
puts $file "complete 1"
close $file
puts "constraints: $::env(CC_MODE) $::env(CC_CORNER) done"
